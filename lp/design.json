{
  "top": "unzha_rake",
  "files": [
    "build/lp/source/rtl/async_fifo.v",
    "build/lp/source/rtl/axis_input.v",
    "build/lp/source/rtl/axis_output.v",
    "build/lp/source/rtl/channel_filter.v",
    "build/lp/source/rtl/chip_timer.v",
    "build/lp/source/rtl/cic_decimator.v",
    "build/lp/source/rtl/clock_gate.v",
    "build/lp/source/rtl/clock_switch.v",
    "build/lp/source/rtl/combiner.v",
    "build/lp/source/rtl/config_decoder.v",
    "build/lp/source/rtl/config_fifo.v",
    "build/lp/source/rtl/finger.v",
    "build/lp/source/rtl/finger_accumulator.v",
    "build/lp/source/rtl/finger_pilot.v",
    "build/lp/source/rtl/finger_weighting.v",
    "build/lp/source/rtl/fir_filter.v",
    "build/lp/source/rtl/front_decimator.v",
    "build/lp/source/rtl/gold_generator.v",
    "build/lp/source/rtl/halfband_filter.v",
    "build/lp/source/rtl/output_fifo.v",
    "build/lp/source/rtl/power_meter.v",
    "build/lp/source/rtl/reset_sync.v",
    "build/lp/source/rtl/sample_fifo.v",
    "build/lp/source/rtl/sram_256x32.v",
    "build/lp/source/rtl/sram_512x32.v",
    "build/lp/source/rtl/stream_arbiter.v",
    "build/lp/source/rtl/sync_2ff.v",
    "build/lp/source/rtl/unzha_rake.v"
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
      "build/lp/source/tb/unzha_rake_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/lp/source/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload +cases=build/lp/source/tests/cases",
      "+case=gsm_gain +cases=build/lp/source/tests/cases",
      "+case=aligned_fingers +cases=build/lp/source/tests/cases",
      "+case=gsm +cases=build/lp/source/tests/cases",
      "+case=resets +cases=build/lp/source/tests/cases",
      "+case=backpressure +cases=build/lp/source/tests/cases",
      "+case=delay_change +cases=build/lp/source/tests/cases",
      "+case=gain_levels +cases=build/lp/source/tests/cases",
      "+case=malformed +cases=build/lp/source/tests/cases",
      "+case=finger_restart +cases=build/lp/source/tests/cases",
      "+case=smoke +cases=build/lp/source/tests/cases",
      "+case=status_counters +cases=build/lp/source/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/lp/source/model/unzha_model.py",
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
