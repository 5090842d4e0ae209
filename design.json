{
  "top": "cqm",
  "files": [
    "rtl/cqm.sv",
    "rtl/cqm_axi_slave.sv",
    "rtl/cqm_cfg_clock.sv",
    "rtl/cqm_clock_gate.sv",
    "rtl/cqm_completion.sv",
    "rtl/cqm_counter_bank.sv",
    "rtl/cqm_credit_pools.sv",
    "rtl/cqm_csr.sv",
    "rtl/cqm_grant_ingress.sv",
    "rtl/cqm_hist_ram.sv",
    "rtl/cqm_history.sv",
    "rtl/cqm_limit_counter.sv",
    "rtl/cqm_reset_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cqm_tb",
    "files": [
      "tb/cqm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=grant_errors",
      "+test=ecc_errors",
      "+test=limits",
      "+test=back_to_back",
      "+test=bypass",
      "+test=stalls",
      "+test=axi_race",
      "+test=registers",
      "+test=queue_sweep"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cqm_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_grant_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
