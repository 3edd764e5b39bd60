{
  "top": "nbic_tile",
  "files": [
    "rtl/common/nbic_clock_gate.sv",
    "rtl/tile/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.741,
      "target_ns": 0.741
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "nbic_tb",
    "instance": "dut.g_tile[0].u_tile",
    "files": [
      "rtl/common/nbic_clock_mux.sv",
      "rtl/common/nbic_reset_sync.sv",
      "rtl/common/nbic_sync.sv",
      "rtl/top/*.sv",
      "rtl/macros/*.sv",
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
      "+test=sweep"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/tile.rst",
  "model": [
    "model/notch.py",
    "model/tile.py"
  ],
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/nbic_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
