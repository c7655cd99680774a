// ============================================================================
// wdec_stage.v  Residual stage partition
// ============================================================================

module wdec_stage #(
  parameter LANES = 4
) (
  input                    clk,
  input                    rst_n,
  input                    stall,
  input                    code_valid,
  input  [8*LANES-1:0]     code,
  input                    wr_en,
  input  [7:0]             wr_addr,
  input  [127:0]           wr_data,
  input  [128*LANES-1:0]   sum_in,
  output [128*LANES-1:0]   sum_out,
  output                   sum_valid,
  input                    scan_en,
  input  [1:0]             scan_in,
  output [1:0]             scan_out
);

  // ==========================================================================
  // Entry registers for reset and stall
  // ==========================================================================

  reg rst_n_q;
  reg stall_q;

  always @(posedge clk) begin
    rst_n_q <= rst_n;
    stall_q <= stall;
  end

  wire advance = !stall_q;

  // ==========================================================================
  // Valid pipeline
  // ==========================================================================

  reg code_valid_q;
  reg read_valid_q;
  reg data_valid_q;
  reg middle_valid_q;
  reg sum_valid_q;

  always @(posedge clk) begin
    if (!rst_n_q) begin
      code_valid_q   <= 1'b0;
      read_valid_q   <= 1'b0;
      data_valid_q   <= 1'b0;
      middle_valid_q <= 1'b0;
      sum_valid_q    <= 1'b0;
    end
    else if (advance) begin
      code_valid_q   <= code_valid;
      read_valid_q   <= code_valid_q;
      data_valid_q   <= read_valid_q;
      middle_valid_q <= data_valid_q;
      sum_valid_q    <= middle_valid_q;
    end
  end

  // ==========================================================================
  // Write register
  // ==========================================================================

  reg         write_pending_q;
  reg [7:0]   write_addr_q;
  reg [127:0] write_data_q;

  always @(posedge clk) begin
    if (!rst_n_q)
      write_pending_q <= 1'b0;
    else if (advance)
      write_pending_q <= wr_en;
  end

  always @(posedge clk) begin
    if (wr_en && advance) begin
      write_addr_q <= wr_addr;
      write_data_q <= wr_data;
    end
  end

  // ==========================================================================
  // Lane enables
  // ==========================================================================

  // The top never issues a write into a cycle in which this stage reads, so
  // the SRAM port needs no arbitration beyond the address select in the lane.
  wire code_load   = code_valid && advance;
  wire ram_enable  = (code_valid_q || write_pending_q) && advance;
  wire data_load   = read_valid_q && advance;
  wire middle_load = data_valid_q && advance;
  wire result_load = middle_valid_q && advance;

  // ==========================================================================
  // Lanes
  // ==========================================================================

  genvar l;
  generate
    for (l = 0; l < LANES; l = l + 1) begin : lane
      wdec_stage_lane u_lane (
        .clk          (clk),
        .code_load    (code_load),
        .code         (code[8*l+7:8*l]),
        .ram_enable   (ram_enable),
        .write        (write_pending_q),
        .write_addr   (write_addr_q),
        .write_data   (write_data_q),
        .data_load    (data_load),
        .sum_in       (sum_in[128*l+127:128*l]),
        .middle_load  (middle_load),
        .result_load  (result_load),
        .sum_out      (sum_out[128*l+127:128*l]),
        .test_enable  (scan_en)
      );
    end
  endgenerate

  assign sum_valid = sum_valid_q;

  // Scan chains are stitched in the layout
  assign scan_out = 2'b00;

endmodule
