// ============================================================================
// wdec_code_skew.v  Code and group scale delay lines
// ============================================================================

module wdec_code_skew (
  input          clk,
  input          rst_n,
  input          stall,
  input          issue_valid,
  input  [95:0]  issue_code,
  input  [7:0]   issue_scale,
  output [2:0]   stage_valid,
  output [95:0]  stage_code,
  output [7:0]   scale
);

  // One valid line serves every stage: stage k taps it after 3k registers,
  // and the group scale uses it up to the 14th register, where the scale
  // meets stage 3's sum_out at the scale partition.

  // ==========================================================================
  // Entry registers
  // ==========================================================================

  reg rst_q;
  reg stall_q;

  always @(posedge clk) begin
    rst_q   <= rst_n;
    stall_q <= stall;
  end

  // ==========================================================================
  // Valid line
  // ==========================================================================

  reg [12:0] valid;

  always @(posedge clk) begin
    if (!rst_q) begin
      valid <= 13'd0;
    end else if (!stall_q) begin
      valid <= {valid[11:0], issue_valid};
    end
  end

  // ==========================================================================
  // Data lines
  // ==========================================================================
  // Each register loads only when its input holds a valid vector set.

  reg [31:0] code_1     [0:2];
  reg [31:0] code_2     [0:5];
  reg [31:0] code_3     [0:8];
  reg [7:0]  scale_line [0:13];

  integer tap;

  // Stage 1
  always @(posedge clk) begin
    if (!stall_q & issue_valid) begin
      code_1[0] <= issue_code[31:0];
    end
    for (tap = 1; tap < 3; tap = tap + 1) begin
      if (!stall_q & valid[tap-1]) begin
        code_1[tap] <= code_1[tap-1];
      end
    end
  end

  // Stage 2
  always @(posedge clk) begin
    if (!stall_q & issue_valid) begin
      code_2[0] <= issue_code[63:32];
    end
    for (tap = 1; tap < 6; tap = tap + 1) begin
      if (!stall_q & valid[tap-1]) begin
        code_2[tap] <= code_2[tap-1];
      end
    end
  end

  // Stage 3
  always @(posedge clk) begin
    if (!stall_q & issue_valid) begin
      code_3[0] <= issue_code[95:64];
    end
    for (tap = 1; tap < 9; tap = tap + 1) begin
      if (!stall_q & valid[tap-1]) begin
        code_3[tap] <= code_3[tap-1];
      end
    end
  end

  // Group scale
  always @(posedge clk) begin
    if (!stall_q & issue_valid) begin
      scale_line[0] <= issue_scale;
    end
    for (tap = 1; tap < 14; tap = tap + 1) begin
      if (!stall_q & valid[tap-1]) begin
        scale_line[tap] <= scale_line[tap-1];
      end
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign stage_valid[0]     = valid[2];
  assign stage_valid[1]     = valid[5];
  assign stage_valid[2]     = valid[8];
  assign stage_code[31:0]   = code_1[2];
  assign stage_code[63:32]  = code_2[5];
  assign stage_code[95:64]  = code_3[8];
  assign scale              = scale_line[13];

endmodule
