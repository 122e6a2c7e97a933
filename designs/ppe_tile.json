{
  "top": "ppe_tile",
  "files": [
    "rtl/ppe_pkg.sv",
    "rtl/ppe_clock_gate.sv",
    "rtl/ppe_extract.sv",
    "rtl/ppe_alu.sv",
    "rtl/ppe_insert.sv",
    "rtl/ppe_microcode_store.sv",
    "rtl/ppe_stage.sv",
    "rtl/ppe_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ppe_tb",
    "files": [
      "rtl/ppe_reset_sync.sv",
      "rtl/ppe_reset_pipe.sv",
      "rtl/ppe_lookup_ram.sv",
      "rtl/ppe_lookup.sv",
      "rtl/ppe_ingress.sv",
      "rtl/ppe_egress.sv",
      "rtl/ppe_top.sv",
      "tb/ppe_interface_pkg.sv",
      "tb/ppe_model.sv",
      "tb/ppe_tb.sv"
    ],
    "inc": [],
    "instance": "dut.g_column[0].u_tile",
    "plusargs": [
      "+test=smoke",
      "+test=config_all",
      "+test=hazards",
      "+test=gaps",
      "+test=reset_idle",
      "+test=reset_traffic",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=readback",
      "+test=workload"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/ppe_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ppe_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "IP Router for Next-Generation Network"
    ]
  }
}
