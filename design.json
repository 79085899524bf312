{
  "top": "sgt_top",
  "files": [
    "rtl/sgt_pkg.sv",
    "rtl/sgt_sync.sv",
    "rtl/sgt_reset_sync.sv",
    "rtl/sgt_clock_gate.sv",
    "rtl/sgt_sram_256x128.sv",
    "rtl/sgt_sram_256x256.sv",
    "rtl/sgt_field_in.sv",
    "rtl/sgt_projector.sv",
    "rtl/sgt_window.sv",
    "rtl/sgt_candidates.sv",
    "rtl/sgt_product.sv",
    "rtl/sgt_lane.sv",
    "rtl/sgt_select.sv",
    "rtl/sgt_neighbor.sv",
    "rtl/sgt_new_models.sv",
    "rtl/sgt_moments.sv",
    "rtl/sgt_sequencer.sv",
    "rtl/sgt_field_out.sv",
    "rtl/sgt_apb_regs.sv",
    "rtl/sgt_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sgt_tb",
    "files": [
      "tb/sgt_tb.sv",
      "tb/sgt_checks.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=objects",
      "+test=labels",
      "+test=range",
      "+test=splitmerge",
      "+test=mosaic",
      "+test=window",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sgt_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/sgt_func.sdc"
    ]
  },
  "goal": {
    "figure": "eight_lane_blocks_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
