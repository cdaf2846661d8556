{
  "top": "astern_cms",
  "files": [
    "rtl/cms_pkg.sv",
    "rtl/cms_config_pkg.sv",
    "rtl/cms_clock_gate.sv",
    "rtl/cms_sync.sv",
    "rtl/cms_reset_sync.sv",
    "rtl/cms_bank.sv",
    "rtl/cms_row.sv",
    "rtl/cms_hash.sv",
    "rtl/cms_ingress.sv",
    "rtl/cms_regs.sv",
    "rtl/cms_tick.sv",
    "rtl/cms_epoch.sv",
    "rtl/cms_sweep.sv",
    "rtl/cms_min.sv",
    "rtl/cms_egress.sv",
    "rtl/astern_cms.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.888, "target_ns": 0.888},
    {"port": "ref_clk", "period_ns": 6.4, "target_ns": 6.4}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ref_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "astern_cms_tb",
    "files": ["tb/cms_tb_pkg.sv", "tb/astern_cms_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ps/1ps",
    "plusargs": [
      "+test=workload",
      "+test=collisions",
      "+test=epochs",
      "+test=saturation",
      "+test=sweep",
      "+test=registers",
      "+test=core_reset",
      "+test=ref_reset",
      "+test=both_resets",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cms_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/astern_cms.func.sdc"]},
  "goal": {"figure": "bench_pkts_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
