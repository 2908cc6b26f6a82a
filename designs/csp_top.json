{
  "top": "csp_top",
  "files": [
    "rtl/csp_clock_gate.sv",
    "rtl/csp_booth_mul.sv",
    "rtl/csp_secded_enc.sv",
    "rtl/csp_secded_dec.sv",
    "rtl/csp_bank.sv",
    "rtl/csp_ant_sincos_rom.sv",
    "rtl/csp_ant_framer.sv",
    "rtl/csp_ant_rotator.sv",
    "rtl/csp_ant_grouper.sv",
    "rtl/csp_ant_update_lane.sv",
    "rtl/csp_ant_update.sv",
    "rtl/csp_ant_store.sv",
    "rtl/csp_ant_readout.sv",
    "rtl/csp_ant_report.sv",
    "rtl/csp_ant.sv",
    "rtl/csp_sync.sv",
    "rtl/csp_reset_ctrl.sv",
    "rtl/csp_ingress_fifo.sv",
    "rtl/csp_dispatch.sv",
    "rtl/csp_config_decoder.sv",
    "rtl/csp_cordic_rom.sv",
    "rtl/csp_cordic.sv",
    "rtl/csp_tracker.sv",
    "rtl/csp_entry_table.sv",
    "rtl/csp_readout.sv",
    "rtl/csp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_phy",
      "period_ns": 1.5625,
      "target_ns": 1.5625
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_phy_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "csp_top_tb",
    "files": [
      "model/csp_model_pkg.sv",
      "tb/csp_top_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=configuration",
      "+test=table_gap,close_reopen",
      "+test=reset_traffic",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+7",
      "+test=short_lane,missed_rounds",
      "+test=egress_edges",
      "+test=second_reply,inject",
      "+test=framing",
      "+test=tick_round",
      "+test=open_behind_tick",
      "+test=packet_spacing,early_tick"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/csp_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "csp_ant"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/csp_top.vars.tcl",
    "sdc": [
      "constraints/csp_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_stall_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
