{
  "top": "daphne_me",
  "files": [
    "rtl/daphne_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/secded_encode.sv",
    "rtl/secded_decode.sv",
    "rtl/sram_256x128.sv",
    "rtl/bank_input_queue.sv",
    "rtl/bank_carry_save.sv",
    "rtl/bank_multiplier.sv",
    "rtl/bank_read_path.sv",
    "rtl/bank_sram_column.sv",
    "rtl/bank_check.sv",
    "rtl/bank_write_buffer.sv",
    "rtl/bank_counters.sv",
    "rtl/credit_bank.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/skid_register.sv",
    "rtl/round_robin_arbiter.sv",
    "rtl/order_intake.sv",
    "rtl/walk_context.sv",
    "rtl/book_port.sv",
    "rtl/screen_xbar.sv",
    "rtl/fill_port.sv",
    "rtl/cfg_ahb.sv",
    "rtl/cfg_sync.sv",
    "rtl/cfg_engine.sv",
    "rtl/daphne_me.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "daphne_me_tb",
    "files": [
      "tb/daphne_tb_pkg.sv",
      "tb/daphne_ahb_pkg.sv",
      "tb/daphne_bench_pkg.sv",
      "tb/daphne_me_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=same_pair +stream_writes=6",
      "+test=config",
      "+test=ecc",
      "+test=walks",
      "+test=backpressure",
      "+test=core_reset",
      "+test=bus_reset",
      "+test=both_resets",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=banks +hclk_ns=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/daphne_model.py",
  "macros": [
    "credit_bank",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/daphne_me/config.mk",
    "sdc": [
      "constraints/daphne_me.sdc"
    ]
  },
  "goal": {
    "figure": "screens_per_kcycle_scaled",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
