// ============================================================================
// wdec_sram.v  Codebook SRAM with gated macro clock
// ============================================================================

module wdec_sram (
  input          clk,
  input          enable,
  input          write,
  input  [7:0]   addr,
  input  [127:0] wdata,
  output [127:0] rdata,
  input          test_enable
);

  wire sram_clk;

  wdec_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (sram_clk)
  );

  fakeram_256x128 u_sram (
    .clk     (sram_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
