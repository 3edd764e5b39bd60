{
  "top": "nbic_top",
  "files": [
    "rtl/common/*.sv",
    "rtl/tile/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.741,
      "target_ns": 0.741
    },
    {
      "port": "ahb_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nbic_tb",
    "files": [
      "tb/nbic_ahb_master.sv",
      "tb/nbic_jtag_driver.sv",
      "tb/nbic_sample_source.sv",
      "tb/nbic_sample_check.sv",
      "tb/nbic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=frontend",
      "+test=xprop",
      "+test=resets",
      "+test=spectrum",
      "+test=mbist",
      "+test=control",
      "+test=allocator",
      "+test=sweep",
      "+test=testlogic"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": [
    "model/notch.py",
    "model/tile.py",
    "model/monitor.py",
    "model/allocator.py"
  ],
  "macros": [
    "nbic_tile",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/nbic_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
