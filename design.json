{
  "top": "savannah_ser",
  "files": [
    "rtl/ser_sync.sv",
    "rtl/ser_clock_gate.sv",
    "rtl/ser_gated_register.sv",
    "rtl/ser_ingress.sv",
    "rtl/ser_bucket_table.sv",
    "rtl/ser_match.sv",
    "rtl/ser_assign.sv",
    "rtl/ser_crossbar.sv",
    "rtl/ser_bank.sv",
    "rtl/ser_flush.sv",
    "rtl/ser_egress.sv",
    "rtl/ser_regs.sv",
    "rtl/ser_ahb.sv",
    "rtl/savannah_ser.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "savannah_ser_tb",
    "files": [
      "tb/savannah_ser_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=one_key",
      "+test=collide",
      "+test=evict",
      "+test=drain",
      "+test=timeout",
      "+test=backpressure",
      "+test=registers",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=random"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ser_model.py",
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
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
