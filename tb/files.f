// ============================================================================
// files.f  Design, memory model and testbench sources
// ============================================================================

rtl/wdec_clock_gate.v
rtl/wdec_sync.v
rtl/wdec_reset_sync.v
rtl/wdec_sram.v
rtl/wdec_fp16_add.v
rtl/wdec_stage_lane.v
rtl/wdec_stage.v
rtl/wdec_fp16_scale_mul.v
rtl/wdec_out_fifo.v
rtl/wdec_scale.v
rtl/wdec_code_skew.v
rtl/wdec_ingress.v
rtl/wdec_regfile.v
rtl/wdec_core_regs.v
rtl/wdec.v
sim/fakeram_256x128.v
// Kit models of the clock-gate cell and its latch primitive
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
tb/wdec_tb.sv
