{
  "top": "bas",
  "files": [
    "rtl/bas_pkg.sv",
    "rtl/bas_sync.sv",
    "rtl/bas_reset_sync.sv",
    "rtl/bas_clock_gate.sv",
    "rtl/bas_clock_mux.sv",
    "rtl/bas_sram_256x64.sv",
    "rtl/bas_sram_256x128.sv",
    "rtl/bas_bf16_mul.sv",
    "rtl/bas_fp32_add.sv",
    "rtl/bas_fp32_mul.sv",
    "rtl/bas_fp32_rcp.sv",
    "rtl/bas_fp32_rsqrt.sv",
    "rtl/bas_weight_exp.sv",
    "rtl/bas_lane.sv",
    "rtl/bas_term_table.sv",
    "rtl/bas_ingress.sv",
    "rtl/bas_lane_sched.sv",
    "rtl/bas_schur.sv",
    "rtl/bas_pixbuf.sv",
    "rtl/bas_backsub.sv",
    "rtl/bas_pose_acc.sv",
    "rtl/bas_pose_store.sv",
    "rtl/bas_cholesky.sv",
    "rtl/bas_egress.sv",
    "rtl/bas_ctrl.sv",
    "rtl/bas_apb.sv",
    "rtl/bas_bist_ctrl.sv",
    "rtl/bas.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bas_tb",
    "files": [
      "tb/models/fakeram_256x64.v",
      "tb/models/fakeram_256x128.v",
      "tb/bas_tb_apb.sv",
      "tb/bas_tb_source.sv",
      "tb/bas_tb_sink.sv",
      "tb/bas_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=bist_fault +stuck_macro=u_bank1_col3.u_macro +stuck_bit=17 +stuck_value=1",
      "+test=bist_fault +stuck_macro=u_store1.u_macro +stuck_bit=100 +stuck_value=0 +bridge_macro=u_store0.u_macro,u_bank2_col4.u_macro +bridge_bit=40",
      "+test=limits",
      "+test=degenerate",
      "+test=malformed",
      "+test=overflow",
      "+test=backpressure +seed=3",
      "+test=iterations",
      "+test=resets_core",
      "+test=resets_apb"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/bas_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/bas_flow.sdc"
    ]
  },
  "goal": {
    "figure": "iteration_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "FPGA Fixed-Point Technology of Exponential Function Achieved by CORDIC Algorithm"
    ]
  }
}
