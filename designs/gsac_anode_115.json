{
  "top": "gsac_anode",
  "files": [
    "rtl/gsac_clock_gate.sv",
    "rtl/gsac_reset_sync.sv",
    "rtl/gsac_sram_2p.sv",
    "rtl/gsac_ingress.sv",
    "rtl/gsac_convert.sv",
    "rtl/gsac_split.sv",
    "rtl/gsac_bank.sv",
    "rtl/gsac_anode.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tb_gadulka_sac",
    "files": [
      "rtl/gsac_sync.sv",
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
      "rtl/gadulka_sac.sv",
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
    "instance": "dut.u_anode0",
    "plusargs": [
      "+test=workload +case=tests/cases/workload.scn",
      "+case=tests/cases/hazards.scn",
      "+case=tests/cases/coef_sets.scn",
      "+case=tests/cases/prepush.scn",
      "+case=tests/cases/lock_drift.scn",
      "+case=tests/cases/lock_reject.scn",
      "+case=tests/cases/axi_map.scn",
      "+test=readout_traffic,stream_stall,stream_random",
      "+test=prepush_drops,push_fifo,lock_ratio",
      "+test=pointer_resets",
      "+test=domain_resets",
      "+test=min_resets +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gsac_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/gsac_anode/settings.tcl",
    "sdc": [
      "constraints/gsac_anode/func.sdc"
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
