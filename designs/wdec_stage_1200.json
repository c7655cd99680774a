{
  "top": "wdec_stage",
  "files": [
    "build/revc/src/rtl/wdec_clock_gate.v",
    "build/revc/src/rtl/wdec_sram.v",
    "build/revc/src/rtl/wdec_fp16_add.v",
    "build/revc/src/rtl/wdec_stage_lane.v",
    "build/revc/src/rtl/wdec_stage.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "wdec_tb",
    "files": [
      "build/revc/src/rtl/wdec_fp16_scale_mul.v",
      "build/revc/src/rtl/wdec_out_fifo.v",
      "build/revc/src/rtl/wdec_scale.v",
      "build/revc/src/rtl/wdec_sync.v",
      "build/revc/src/rtl/wdec_reset_sync.v",
      "build/revc/src/rtl/wdec_code_skew.v",
      "build/revc/src/rtl/wdec_ingress.v",
      "build/revc/src/rtl/wdec_regfile.v",
      "build/revc/src/rtl/wdec_core_regs.v",
      "build/revc/src/rtl/wdec.v",
      "build/revc/src/tb/wdec_tb.sv"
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
      "+test=malformed",
      "+test=special",
      "+test=sweep",
      "+test=registers +seed=3",
      "+test=core_reset +seed=4",
      "+test=reg_reset +seed=5",
      "+test=reset_sweep +seed=6"
    ],
    "instance": "dut.u_stage3"
  },
  "spec": "doc/spec.rst",
  "model": "model/wdec_model.py",
  "macros": [
    "fakeram_256x128"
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
    "config": "flow/wdec_stage_1200.cfg.tcl",
    "sdc": [
      "constraints/wdec_stage_1200.func.sdc"
    ]
  }
}
