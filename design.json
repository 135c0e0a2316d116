{
  "top": "channel_estimator",
  "files": [
    "rtl/channel_estimator_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_1024x24.sv",
    "rtl/word_fifo.sv",
    "rtl/complex_multiplier.sv",
    "rtl/reciprocal_divider.sv",
    "rtl/gain_solver.sv",
    "rtl/correlator_lane.sv",
    "rtl/header_correlator.sv",
    "rtl/delay_tracker.sv",
    "rtl/sample_input.sv",
    "rtl/header_canceller.sv",
    "rtl/response_generator.sv",
    "rtl/packet_decoder.sv",
    "rtl/channel_estimator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 13.227,
      "target_ns": 13.227
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "channel_estimator_tb",
    "files": [
      "tb/channel_estimator_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+case=echoes",
      "+case=full_table,direct_path",
      "+case=gain_scale",
      "+case=late_solve",
      "+case=backpressure,long_stall",
      "+case=config",
      "+case=reset_mid,reset_burst",
      "+case=replacement",
      "+case=exclusion,exclusion_more",
      "+test=framing_errors",
      "+test=reset_alone,status_stream"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/block.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/channel_estimator.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_response_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}