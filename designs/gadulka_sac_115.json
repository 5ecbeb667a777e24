{
  "top": "gadulka_sac",
  "files": [
    "rtl/gsac_clock_gate.sv",
    "rtl/gsac_sync.sv",
    "rtl/gsac_reset_sync.sv",
    "rtl/gsac_sram_2p.sv",
    "rtl/gsac_ingress.sv",
    "rtl/gsac_convert.sv",
    "rtl/gsac_split.sv",
    "rtl/gsac_bank.sv",
    "rtl/gsac_anode.sv",
    "rtl/gsac_byte_register.sv",
    "rtl/gsac_event_counter.sv",
    "rtl/gsac_multiplier.sv",
    "rtl/gsac_divider.sv",
    "rtl/gsac_sqrt.sv",
    "rtl/gsac_landing.sv",
    "rtl/gsac_lock_tracker.sv",
    "rtl/gsac_lock_update.sv",
    "rtl/gsac_readout.sv",
    "rtl/gsac_stream_fifo.sv",
    "rtl/gsac_axil_regs.sv",
    "rtl/gadulka_sac.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "clk_axi",
      "period_ns": 17.39,
      "target_ns": 17.39
    },
    {
      "port": "clk_host",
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
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_host_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_gadulka_sac",
    "files": [
      "tb/tb_gadulka_sac_pkg.sv",
      "tb/tb_gadulka_sac_if.sv",
      "tb/tb_frontend_pkg.sv",
      "tb/tb_axil_master_pkg.sv",
      "tb/tb_environment_pkg.sv",
      "tb/tb_scenario_player_pkg.sv",
      "tb/tb_directed_tests_pkg.sv",
      "tb/tb_clocks.sv",
      "tb/tb_axis_sink.sv",
      "tb/tb_watchdog.sv",
      "tb/tb_gadulka_sac.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload +case=tests/cases/workload.scn",
      "+case=tests/cases/hazards.scn",
      "+case=tests/cases/coef_sets.scn",
      "+case=tests/cases/prepush.scn",
      "+case=tests/cases/lock_drift.scn",
      "+case=tests/cases/lock_reject.scn",
      "+case=tests/cases/axi_map.scn",
      "+test=readout_traffic,stream_stall,stream_random,prepush_drops,push_fifo,lock_ratio",
      "+test=pointer_resets,domain_resets,axi_reset_commit,host_reset_tail,command_core_reset",
      "+test=min_resets +verilator+rand+reset+2",
      "+test=anode_dis_legacy,anode_dis_writes,anode_dis_push,anode_dis_readout,anode_dis_all,status_dis_applied,status_dis_readout",
      "+test=anode_dis_lock,anode_dis_core_reset,anode_dis_resets,anode_dis_changes,status_dis_resets,revision_reg"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gsac_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "gsac_anode"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/gadulka_sac/settings.tcl",
    "sdc": [
      "constraints/gadulka_sac/func.sdc"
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
