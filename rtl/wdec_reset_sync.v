// ============================================================================
// wdec_reset_sync.v  Two-flop reset synchronizer
// ============================================================================

module wdec_reset_sync (
  input  clk,
  input  rst_n_in,
  output rst_n_out
);

  // The scan flops of the library have no asynchronous reset, so the reset
  // input is sampled like data and both assertion and release take two edges.
  reg sync_stage1;
  reg sync_stage2;

  always @(posedge clk) begin
    sync_stage1 <= rst_n_in;
    sync_stage2 <= sync_stage1;
  end

  assign rst_n_out = sync_stage2;

endmodule
