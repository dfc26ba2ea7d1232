{
  "top": "lane",
  "files": [
    "rtl/common/carnarvon_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_64x28.sv",
    "rtl/common/sync_cell.sv",
    "rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ck_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "rck",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "carnarvon_tb",
    "files": [
      "rtl/top/*.sv",
      "model/carnarvon_model_pkg.sv",
      "tb/carnarvon_bench_pkg.sv",
      "tb/dimm_phy_model.sv",
      "tb/emulator_agent.sv",
      "tb/carnarvon_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_lane0",
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2 +dbi",
      "+test=latency",
      "+test=hazards",
      "+test=storm",
      "+test=resets",
      "+test=core_reset",
      "+test=cases"
    ],
    "data": [
      "tests/cases",
      "tb/directed_cases.txt"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "constraints/lane/func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design of DDR3 protocol parsing logic based on FPGA"
    ]
  }
}
