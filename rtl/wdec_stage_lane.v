// ============================================================================
// wdec_stage_lane.v  One codebook replica and its vector adder
// ============================================================================

module wdec_stage_lane (
  input          clk,
  input          code_load,
  input  [7:0]   code,
  input          ram_enable,
  input          write,
  input  [7:0]   write_addr,
  input  [127:0] write_data,
  input          data_load,
  input  [127:0] sum_in,
  input          middle_load,
  input          result_load,
  output [127:0] sum_out,
  input          test_enable
);

  // ==========================================================================
  // Code register and codebook read
  // ==========================================================================

  reg [7:0] code_q;

  always @(posedge clk) begin
    if (code_load)
      code_q <= code;
  end

  wire [7:0]   ram_addr = write ? write_addr : code_q;
  wire [127:0] ram_data;

  wdec_sram u_ram (
    .clk         (clk),
    .enable      (ram_enable),
    .write       (write),
    .addr        (ram_addr),
    .wdata       (write_data),
    .rdata       (ram_data),
    .test_enable (test_enable)
  );

  // ==========================================================================
  // Centroid and partial-sum registers
  // ==========================================================================

  reg [127:0] centroid_q;
  reg [127:0] partial_q;

  always @(posedge clk) begin
    if (data_load) begin
      centroid_q <= ram_data;
      partial_q  <= sum_in;
    end
  end

  // ==========================================================================
  // Adders, value w at [16w+15:16w]
  // ==========================================================================

  genvar w;
  generate
    for (w = 0; w < 8; w = w + 1) begin : value
      wdec_fp16_add u_add (
        .clk        (clk),
        .mid_enable (middle_load),
        .out_enable (result_load),
        .a          (partial_q[16*w+15:16*w]),
        .b          (centroid_q[16*w+15:16*w]),
        .sum        (sum_out[16*w+15:16*w])
      );
    end
  endgenerate

endmodule
