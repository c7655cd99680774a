{
  "top": "wdec",
  "files": [
    "build/fold_a1/src/rtl/wdec_clock_gate.v",
    "build/fold_a1/src/rtl/wdec_sync.v",
    "build/fold_a1/src/rtl/wdec_reset_sync.v",
    "build/fold_a1/src/rtl/wdec_sram.v",
    "build/fold_a1/src/rtl/wdec_fp16_add.v",
    "build/fold_a1/src/rtl/wdec_stage_lane.v",
    "build/fold_a1/src/rtl/wdec_stage.v",
    "build/fold_a1/src/rtl/wdec_fp16_scale_mul.v",
    "build/fold_a1/src/rtl/wdec_out_fifo.v",
    "build/fold_a1/src/rtl/wdec_scale.v",
    "build/fold_a1/src/rtl/wdec_code_skew.v",
    "build/fold_a1/src/rtl/wdec_ingress.v",
    "build/fold_a1/src/rtl/wdec_regfile.v",
    "build/fold_a1/src/rtl/wdec_core_regs.v",
    "build/fold_a1/src/rtl/wdec_turn.v",
    "build/fold_a1/src/rtl/wdec.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "cfg_clk",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wdec_tb",
    "files": [
      "build/fold_a1/src/tb/wdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=refusals",
      "+test=gaps +seed=2",
      "+test=loads +then=load_stalls",
      "+test=malformed +then=upper_load",
      "+test=special +then=stepping",
      "+test=sweep",
      "+test=registers +seed=3",
      "+test=core_reset +seed=4",
      "+test=reg_reset +seed=5",
      "+test=reset_sweep +seed=6"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/fold_a1/src/model/wdec_model.py",
  "macros": [
    "fakeram_256x128",
    "wdec_stage",
    "wdec_scale"
  ],
  "platform": "asap7",
  "goal": {
    "figure": "bench_weights_per_cycle",
    "claimed": 32.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/wdec.func.sdc"
    ]
  }
}
