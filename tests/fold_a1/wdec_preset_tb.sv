// ============================================================================
// wdec_preset_tb.sv  Testbench wrapper that presets DROP_COUNT
// ============================================================================

`timescale 1ns/1ps

module wdec_preset_tb;

  wdec_tb bench ();

  // The counter is forced for one clk cycle with the ingress quiet, then
  // released, and keeps the value until its next event or clear.
  always @(bench.preset_request) begin
    @(negedge bench.clk);
    force bench.dut.u_core_regs.drop_count = bench.preset_value;
    @(negedge bench.clk);
    release bench.dut.u_core_regs.drop_count;
    @(negedge bench.clk);
    bench.preset_done = bench.preset_request;
  end

endmodule
