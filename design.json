{
  "top": "lsu",
  "files": [
    "build/lsu_base_status/rtl/lsu_sync.v",
    "build/lsu_base_status/rtl/lsu_reset_sync.v",
    "build/lsu_base_status/rtl/lsu_secded_enc72.v",
    "build/lsu_base_status/rtl/lsu_secded_dec72.v",
    "build/lsu_base_status/rtl/lsu_secded_enc88.v",
    "build/lsu_base_status/rtl/lsu_secded_dec88.v",
    "build/lsu_base_status/rtl/lsu_sram_2p_256x32.v",
    "build/lsu_base_status/rtl/lsu_sram_2p_256x16.v",
    "build/lsu_base_status/rtl/lsu_ahb_slave.v",
    "build/lsu_base_status/rtl/lsu_cfg_cdc.v",
    "build/lsu_base_status/rtl/lsu_cfg_regs.v",
    "build/lsu_base_status/rtl/lsu_region_table.v",
    "build/lsu_base_status/rtl/lsu_req_port.v",
    "build/lsu_base_status/rtl/lsu_sb_tags.v",
    "build/lsu_base_status/rtl/lsu_sb_data.v",
    "build/lsu_base_status/rtl/lsu_tracker.v",
    "build/lsu_base_status/rtl/lsu_issue.v",
    "build/lsu_base_status/rtl/lsu_sb_drain.v",
    "build/lsu_base_status/rtl/lsu_fwd_path.v",
    "build/lsu_base_status/rtl/lsu_rob.v",
    "build/lsu_base_status/rtl/lsu_wb_port.v",
    "build/lsu_base_status/rtl/lsu_axi_port.v",
    "build/lsu_base_status/rtl/lsu.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.3,
      "target_ns": 7.3
    },
    {
      "port": "clk_fabric",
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
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lsu_tb",
    "files": [
      "model/lsu_ref.sv",
      "tb/lsu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload,full_reads",
      "+test=latency,id_choice",
      "+test=forward",
      "+test=ordering",
      "+test=regions,apply_cases",
      "+test=ecc,strobes",
      "+test=pushpop",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lsu_ref.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/lsu_func.sdc",
      "constraints/lsu_shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
