{
  "top": "unzha_rake",
  "files": [
    "build/eco/source/rtl/async_fifo.v",
    "build/eco/source/rtl/axis_input.v",
    "build/eco/source/rtl/axis_output.v",
    "build/eco/source/rtl/channel_filter.v",
    "build/eco/source/rtl/chip_timer.v",
    "build/eco/source/rtl/cic_decimator.v",
    "build/eco/source/rtl/clock_gate.v",
    "build/eco/source/rtl/clock_switch.v",
    "build/eco/source/rtl/combiner.v",
    "build/eco/source/rtl/config_decoder.v",
    "build/eco/source/rtl/config_fifo.v",
    "build/eco/source/rtl/finger.v",
    "build/eco/source/rtl/finger_accumulator.v",
    "build/eco/source/rtl/finger_pilot.v",
    "build/eco/source/rtl/finger_weighting.v",
    "build/eco/source/rtl/fir_filter.v",
    "build/eco/source/rtl/front_decimator.v",
    "build/eco/source/rtl/gold_generator.v",
    "build/eco/source/rtl/halfband_filter.v",
    "build/eco/source/rtl/output_fifo.v",
    "build/eco/source/rtl/power_meter.v",
    "build/eco/source/rtl/reset_sync.v",
    "build/eco/source/rtl/sample_fifo.v",
    "build/eco/source/rtl/sram_256x32.v",
    "build/eco/source/rtl/sram_512x32.v",
    "build/eco/source/rtl/stream_arbiter.v",
    "build/eco/source/rtl/sync_2ff.v",
    "build/eco/source/rtl/unzha_rake.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 11.837,
      "target_ns": 11.837
    },
    {
      "port": "mod_clk",
      "period_ns": 16.276,
      "target_ns": 16.276
    },
    {
      "port": "fab_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mod_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "unzha_rake_tb",
    "files": [
      "build/eco/source/tb/unzha_rake_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/source/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload +cases=build/eco/source/tests/cases",
      "+case=gsm_gain +cases=build/eco/source/tests/cases",
      "+case=aligned_fingers +cases=build/eco/source/tests/cases",
      "+case=gsm +cases=build/eco/source/tests/cases",
      "+case=resets +cases=build/eco/source/tests/cases",
      "+case=backpressure +cases=build/eco/source/tests/cases",
      "+case=delay_change +cases=build/eco/source/tests/cases",
      "+case=gain_levels +cases=build/eco/source/tests/cases",
      "+case=malformed +cases=build/eco/source/tests/cases",
      "+case=finger_restart +cases=build/eco/source/tests/cases",
      "+case=smoke +cases=build/eco/source/tests/cases",
      "+case=status_counters +cases=build/eco/source/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/source/model/unzha_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_core_cycles_per_chip",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A 50mW HSDPA Baseband Receiver ASIC with Multimode Digital Front-End, ISSCC 2007, paper 14.4"
    ]
  }
}
