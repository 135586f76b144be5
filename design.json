{
  "top": "ofe",
  "files": [
    "rtl/ofe_sync.sv",
    "rtl/ofe_icg.sv",
    "rtl/ofe_sram_256x128.sv",
    "rtl/ofe_sram_256x64.sv",
    "rtl/ofe_axis_in.sv",
    "rtl/ofe_census.sv",
    "rtl/ofe_seed.sv",
    "rtl/ofe_cost_lane.sv",
    "rtl/ofe_cost_array.sv",
    "rtl/ofe_warp.sv",
    "rtl/ofe_hs_lane.sv",
    "rtl/ofe_refine.sv",
    "rtl/ofe_out_pack.sv",
    "rtl/ofe_ctrl.sv",
    "rtl/ofe_regs.sv",
    "rtl/ofe_reg_port.sv",
    "rtl/ofe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ofe_tb",
    "files": [
      "tb/ofe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=stall",
      "+test=stall +seed=2 +hold_tile=4",
      "+test=gaps",
      "+test=malformed",
      "+test=core_reset",
      "+test=port_reset",
      "+test=registers",
      "+test=translate",
      "+test=test_mode",
      "+test=resync",
      "+test=settings"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ofe_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ofe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "FPGA Acceleration of the Horn and Schunck Hierarchical Algorithm (Bournias, Chotin, Lacassagne, ISCAS 2021)"
    ]
  }
}
