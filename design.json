{
  "top": "trq",
  "files": [
    "rtl/trq_pkg.sv",
    "rtl/trq.sv",
    "rtl/trq_clock_gate.sv",
    "rtl/trq_ctrl.sv",
    "rtl/trq_fwd_xform.sv",
    "rtl/trq_in_fifo.sv",
    "rtl/trq_inv_xform.sv",
    "rtl/trq_nbr.sv",
    "rtl/trq_pack.sv",
    "rtl/trq_pred.sv",
    "rtl/trq_recon.sv",
    "rtl/trq_requant.sv",
    "rtl/trq_reset_sync.sv",
    "rtl/trq_sram_256x128.sv",
    "rtl/trq_sram_256x64.sv",
    "rtl/trq_sync.sv",
    "rtl/trq_unpack.sv",
    "rtl/trq_xform_coef.sv",
    "rtl/trq_xform_engine.sv",
    "rtl/trq_xform_tpose.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "in_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "in_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "trq_tb",
    "files": [
      "model/trq_model_pkg.sv",
      "tb/trq_stim_pkg.sv",
      "tb/trq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=small",
      "+test=chain",
      "+test=r1_layout +seed=2",
      "+test=ctu_rows +seed=3",
      "+test=edges +seed=5",
      "+test=xform_rate",
      "+test=out_stall +seed=6",
      "+test=resets +seed=7",
      "+test=slices +seed=8",
      "+test=config,rounding +seed=9",
      "+test=malformed +seed=10 +test_mode=1"
    ]
  },
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "spec": "doc/spec.rst",
  "model": "model/trq_model_pkg.sv",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/trq_func.sdc",
      "constraints/trq_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mixed_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
