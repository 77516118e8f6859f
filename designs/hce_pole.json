{
  "top": "hce_pole",
  "files": [
    "rtl/hce_pkg.sv",
    "rtl/pole_pkg.sv",
    "rtl/hce_clkgate.sv",
    "rtl/hce_check_arm.sv",
    "rtl/pole_delay.sv",
    "rtl/pole_mult.sv",
    "rtl/pole_wrap.sv",
    "rtl/pole_addr.sv",
    "rtl/pole_collar.sv",
    "rtl/pole_mem.sv",
    "rtl/pole_reread.sv",
    "rtl/pole_merge.sv",
    "rtl/pole_decay.sv",
    "rtl/pole_interp.sv",
    "rtl/pole_weights.sv",
    "rtl/pole_deposit.sv",
    "rtl/pole_tables.sv",
    "rtl/pole_ctrl.sv",
    "rtl/hce_pole.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hce_tb",
    "instance": "dut.u_pole0",
    "files": [
      "rtl/hce_sync.sv",
      "rtl/hce_tbuf.sv",
      "rtl/hce_fifo.sv",
      "rtl/hce_rst.sv",
      "rtl/hce_shotq.sv",
      "rtl/hce_sched.sv",
      "rtl/hce_sum.sv",
      "rtl/hce_pwl.sv",
      "rtl/hce_outq.sv",
      "rtl/hce_axi.sv",
      "rtl/hce_regs.sv",
      "rtl/hce_mbist.sv",
      "rtl/hce_tap.sv",
      "rtl/hce_testctl.sv",
      "rtl/hce_top.sv",
      "tb/hce_tb_pkg.sv",
      "tb/hce_tb_src.sv",
      "tb/hce_tb_sink.sv",
      "tb/hce_tb_axi.sv",
      "tb/hce_tb_tap.sv",
      "tb/hce_tb_timing.sv",
      "tb/hce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=dense",
      "+test=wordgap",
      "+test=edges",
      "+test=saturate",
      "+test=subfield",
      "+test=stalls",
      "+test=resets",
      "+test=regs",
      "+test=tap",
      "+test=bist +ram_fault=u_pole0/gen_bank_3 +ram_fault_addr=42 +ram_fault_bit=29 +ram_fault_value=1",
      "+test=wordshare"
    ]
  },
  "spec": "spec/hce.rst",
  "model": "model/hce_model.py",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pole/config.mk",
    "sdc": [
      "constraints/hce_pole_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sparse_cycles_per_shot",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
