{
  "top": "carnarvon",
  "files": [
    "rtl/common/carnarvon_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_64x28.sv",
    "rtl/common/sync_cell.sv",
    "rtl/lane/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ck_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "rck0",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "rck1",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "rck2",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "rck3",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "rck4",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "rck5",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "rck6",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "rck7",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ck_emu",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "ck_ring",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_emu_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "carnarvon_tb",
    "files": [
      "model/carnarvon_model_pkg.sv",
      "tb/carnarvon_bench_pkg.sv",
      "tb/dimm_phy_model.sv",
      "tb/emulator_agent.sv",
      "tb/carnarvon_tb.sv"
    ],
    "inc": [],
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
      "+test=cases",
      "+test=write_batch"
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
    "fakeram7_64x28",
    "lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/carnarvon/config.mk",
    "sdc": [
      "constraints/carnarvon/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fill_cycles_per_line",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design of DDR3 protocol parsing logic based on FPGA",
      "Design and implementation of DDR3 SDRAM controller based on FPGA"
    ]
  }
}
