{
  "top": "ppe_top",
  "files": [
    "build/eco/source/rtl/ppe_pkg.sv",
    "build/eco/source/rtl/ppe_clock_gate.sv",
    "build/eco/source/rtl/ppe_extract.sv",
    "build/eco/source/rtl/ppe_alu.sv",
    "build/eco/source/rtl/ppe_insert.sv",
    "build/eco/source/rtl/ppe_microcode_store.sv",
    "build/eco/source/rtl/ppe_stage.sv",
    "build/eco/source/rtl/ppe_tile.sv",
    "build/eco/source/rtl/ppe_reset_sync.sv",
    "build/eco/source/rtl/ppe_reset_pipe.sv",
    "build/eco/source/rtl/ppe_lookup_ram.sv",
    "build/eco/source/rtl/ppe_lookup.sv",
    "build/eco/source/rtl/ppe_ingress.sv",
    "build/eco/source/rtl/ppe_egress.sv",
    "build/eco/source/rtl/ppe_top.sv"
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
    "sync": false
  },
  "bench": {
    "top": "ppe_tb",
    "files": [
      "build/eco/source/tb/ppe_interface_pkg.sv",
      "build/eco/source/tb/ppe_model.sv",
      "build/eco/source/tb/ppe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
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
      "+test=workload",
      "+test=network",
      "+test=network_stream"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/source/tb/ppe_model.sv",
  "macros": [
    "fakeram_256x128",
    "ppe_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ppe_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_headers_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "IP Router for Next-Generation Network"
    ]
  }
}
