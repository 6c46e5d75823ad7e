{
  "top": "elnath_tmu",
  "files": [
    "build/eco/issue_rule/rtl/tmu_pkg.sv",
    "build/eco/issue_rule/rtl/elnath_tmu.sv",
    "build/eco/issue_rule/rtl/tmu_banks.sv",
    "build/eco/issue_rule/rtl/tmu_cache.sv",
    "build/eco/issue_rule/rtl/tmu_carry_save.sv",
    "build/eco/issue_rule/rtl/tmu_clock_gate.sv",
    "build/eco/issue_rule/rtl/tmu_coord.sv",
    "build/eco/issue_rule/rtl/tmu_fifo.sv",
    "build/eco/issue_rule/rtl/tmu_fill.sv",
    "build/eco/issue_rule/rtl/tmu_footprint.sv",
    "build/eco/issue_rule/rtl/tmu_lane.sv",
    "build/eco/issue_rule/rtl/tmu_missq.sv",
    "build/eco/issue_rule/rtl/tmu_output.sv",
    "build/eco/issue_rule/rtl/tmu_readout.sv",
    "build/eco/issue_rule/rtl/tmu_regs.sv",
    "build/eco/issue_rule/rtl/tmu_reset_sync.sv",
    "build/eco/issue_rule/rtl/tmu_ring.sv",
    "build/eco/issue_rule/rtl/tmu_sram_data.sv",
    "build/eco/issue_rule/rtl/tmu_sram_fifo.sv",
    "build/eco/issue_rule/rtl/tmu_sram_tag.sv",
    "build/eco/issue_rule/rtl/tmu_sync.sv",
    "build/eco/issue_rule/rtl/tmu_tag.sv",
    "build/eco/issue_rule/rtl/tmu_tag_bank.sv",
    "build/eco/issue_rule/rtl/tmu_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "elnath_tmu_tb",
    "files": [
      "build/eco/issue_rule/tb/tmu_l2_model.sv",
      "build/eco/issue_rule/tb/tmu_ring_master.sv",
      "build/eco/issue_rule/tb/elnath_tmu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=basic",
      "+test=random +seed=1",
      "+test=trilinear",
      "+test=workload",
      "+test=missstream",
      "+test=thrash",
      "+test=credits",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=errors",
      "+test=corner",
      "+test=ring"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tmu_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/elnath_tmu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "High Performance, Ultra-Low Power Streaming Systems",
      "Low-Power 3D Graphics Processors for Mobile Terminals"
    ]
  }
}
