{
  "top": "unzha_rake",
  "files": [
    "rtl/async_fifo.v",
    "rtl/axis_input.v",
    "rtl/axis_output.v",
    "rtl/channel_filter.v",
    "rtl/chip_timer.v",
    "rtl/cic_decimator.v",
    "rtl/clock_gate.v",
    "rtl/clock_switch.v",
    "rtl/combiner.v",
    "rtl/config_decoder.v",
    "rtl/config_fifo.v",
    "rtl/finger.v",
    "rtl/finger_accumulator.v",
    "rtl/finger_pilot.v",
    "rtl/finger_weighting.v",
    "rtl/fir_filter.v",
    "rtl/front_decimator.v",
    "rtl/gold_generator.v",
    "rtl/halfband_filter.v",
    "rtl/output_fifo.v",
    "rtl/power_meter.v",
    "rtl/reset_sync.v",
    "rtl/sample_fifo.v",
    "rtl/sram_256x32.v",
    "rtl/sram_512x32.v",
    "rtl/stream_arbiter.v",
    "rtl/sync_2ff.v",
    "rtl/unzha_rake.v"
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
      "tb/unzha_rake_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload",
      "+case=fast_modulator",
      "+case=aligned_fingers",
      "+case=gsm",
      "+case=resets",
      "+case=backpressure",
      "+case=gsm_gain",
      "+case=gain_levels",
      "+case=malformed",
      "+case=finger_restart",
      "+case=smoke",
      "+case=delay_change"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/unzha_model.py",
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
