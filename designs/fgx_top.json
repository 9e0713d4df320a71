{
  "top": "fgx_top",
  "files": [
    "rtl/fgx_top.v",
    "rtl/fgx_group_aligner.v",
    "rtl/fgx_cal_sequencer.v",
    "rtl/fgx_axi_regs.v",
    "rtl/fgx_core_status.v",
    "rtl/fgx_pcs_stage.v",
    "rtl/fgx_client_stage.v",
    "rtl/fgx_lane.v",
    "rtl/fgx_oh_locator.v",
    "rtl/fgx_deskew_buffer.v",
    "rtl/fgx_slot_tagger.v",
    "rtl/fgx_sram_64x64.v",
    "rtl/fgx_clock_gate.v",
    "rtl/fgx_reset_sync.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "axi_clk",
      "period_ns": 1.818,
      "target_ns": 1.818
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fgx_top_tb",
    "files": [
      "tb/fgx_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=phy_add_remove",
      "+test=valid_gaps",
      "+test=faults",
      "+test=skew_limit",
      "+test=calendar",
      "+test=resets",
      "+test=axi",
      "+test=protocol",
      "+test=group_restart",
      "+test=group_refused",
      "+test=group_no_mf_start"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fgx_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fgx_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fgx_top/setup.tcl",
    "sdc": [
      "constraints/fgx_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
