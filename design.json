{
  "top": "prach",
  "files": [
    "rtl/sync_bit.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/sram_256x256.v",
    "rtl/sram_256x128.v",
    "rtl/regfile_128x64.v",
    "rtl/regfile_64x64.v",
    "rtl/prach_registers_counter.v",
    "rtl/prach_registers_bus.v",
    "rtl/prach_registers_compute.v",
    "rtl/prach_registers.v",
    "rtl/prach_sequencer.v",
    "rtl/prach_ingress.v",
    "rtl/prach_spatial.v",
    "rtl/prach_accumulator.v",
    "rtl/prach_beam_store.v",
    "rtl/prach_root_store.v",
    "rtl/prach_correlator_dot.v",
    "rtl/prach_correlator_multiply.v",
    "rtl/prach_correlator_cosine.v",
    "rtl/prach_correlator_twiddle.v",
    "rtl/prach_correlator_stage.v",
    "rtl/prach_correlator_ifft.v",
    "rtl/prach_correlator.v",
    "rtl/prach_detector.v",
    "rtl/prach_merge_divider.v",
    "rtl/prach_merge.v",
    "rtl/prach_report.v",
    "rtl/prach.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.904,
      "target_ns": 0.904
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "prach_tb",
    "files": [
      "tests/tb/prach_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=compute_reset",
      "+test=fabric_reset",
      "+test=backpressure",
      "+test=fullscale",
      "+test=commit_race",
      "+test=errors",
      "+test=single",
      "+test=twelve",
      "+test=elevation"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/prach_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/prach_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_spatial_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
