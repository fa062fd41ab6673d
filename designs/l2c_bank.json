{
  "top": "l2c_bank",
  "files": [
    "rtl/lib/l2c_pkg.sv",
    "rtl/lib/sram_1p.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/sync_2ff.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/bank/bank_queue.sv",
    "rtl/bank/bank_pipe.sv",
    "rtl/bank/bank_miss.sv",
    "rtl/bank/bank_wbuf.sv",
    "rtl/bank/bank_walker.sv",
    "rtl/bank/bank_snoop.sv",
    "rtl/bank/bank_rsp.sv",
    "rtl/bank/l2c_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "l2c_tb",
    "files": [
      "rtl/top/round_robin.sv",
      "rtl/top/core_port.sv",
      "rtl/top/xbar_arb.sv",
      "rtl/top/mode_table.sv",
      "rtl/top/mem_arb.sv",
      "rtl/top/flush_seq.sv",
      "rtl/top/csr.sv",
      "rtl/top/reg_port.sv",
      "rtl/top/l2c.sv",
      "tb/tb_pkg.sv",
      "tb/tb_core.sv",
      "tb/tb_memory.sv",
      "tb/tb_register.sv",
      "tb/l2c_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/review_snoops.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=flush",
      "+test=latency",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=review",
      "+test=rules",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3 +memory=slow",
      "+test=random +seed=4 +memory=slow +depth=8",
      "+test=reset_reg +seed=2 +reg_period_ns=37.7"
    ],
    "instance": "dut.u_bank0"
  },
  "spec": "doc/plan.rst",
  "model": "model/l2c_ref.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/l2c_bank/setup.tcl",
    "sdc": [
      "constraints/l2c_bank.func.sdc"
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
