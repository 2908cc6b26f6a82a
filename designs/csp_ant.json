{
  "top": "csp_ant",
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
    "rtl/csp_ant.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "csp_ant_tb",
    "files": [
      "model/csp_model_pkg.sv",
      "tb/csp_ant_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=tracking",
      "+test=readout",
      "+test=commands",
      "+test=inject",
      "+test=framing",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/csp_model_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/csp_ant.vars.tcl",
    "sdc": [
      "constraints/csp_ant.sdc"
    ]
  },
  "goal": {
    "figure": "bench_reply_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
