{
  "top": "astern_cms",
  "files": [
    "build/eco/lp_ab/src/rtl/cms_pkg.sv",
    "build/eco/lp_ab/src/rtl/lp/cms_config_pkg.sv",
    "build/eco/lp_ab/src/rtl/cms_clock_gate.sv",
    "build/eco/lp_ab/src/rtl/cms_sync.sv",
    "build/eco/lp_ab/src/rtl/cms_reset_sync.sv",
    "build/eco/lp_ab/src/rtl/cms_bank.sv",
    "build/eco/lp_ab/src/rtl/cms_row.sv",
    "build/eco/lp_ab/src/rtl/cms_hash.sv",
    "build/eco/lp_ab/src/rtl/cms_ingress.sv",
    "build/eco/lp_ab/src/rtl/cms_regs.sv",
    "build/eco/lp_ab/src/rtl/cms_tick.sv",
    "build/eco/lp_ab/src/rtl/cms_epoch.sv",
    "build/eco/lp_ab/src/rtl/cms_sweep.sv",
    "build/eco/lp_ab/src/rtl/cms_min.sv",
    "build/eco/lp_ab/src/rtl/cms_egress.sv",
    "build/eco/lp_ab/src/rtl/astern_cms.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "ref_clk",
      "period_ns": 6.4,
      "target_ns": 6.4
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ref_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "astern_cms_tb",
    "files": [
      "build/eco/lp_ab/src/tb/cms_tb_pkg.sv",
      "build/eco/lp_ab/src/tb/astern_cms_tb.sv"
    ],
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
      "+test=overrun",
      "+test=mirror"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/lp_ab/src/model/cms_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lp/config.mk",
    "sdc": [
      "constraints/astern_cms.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pkts_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
