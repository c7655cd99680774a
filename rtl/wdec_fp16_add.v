// ============================================================================
// wdec_fp16_add.v  Two-cycle binary16 adder
// ============================================================================

module wdec_fp16_add (
  input         clk,
  input         mid_enable,
  input         out_enable,
  input  [15:0] a,
  input  [15:0] b,
  output [15:0] sum
);

  // ==========================================================================
  // First half: align, order and add
  // ==========================================================================

  // Operand classes
  wire a_exp_zero = (a[14:10] == 5'd0);
  wire b_exp_zero = (b[14:10] == 5'd0);
  wire a_exp_max  = (a[14:10] == 5'd31);
  wire b_exp_max  = (b[14:10] == 5'd31);
  wire a_nan      = a_exp_max & (a[9:0] != 10'd0);
  wire b_nan      = b_exp_max & (b[9:0] != 10'd0);
  wire a_inf      = a_exp_max & (a[9:0] == 10'd0);
  wire b_inf      = b_exp_max & (b[9:0] == 10'd0);

  wire subtract   = a[15] ^ b[15];
  wire nan_result = a_nan | b_nan | (a_inf & b_inf & subtract);
  wire inf_result = a_inf | b_inf;

  // Effective exponents and significands
  wire [4:0]  a_exp = {a[14:11], a[10] | a_exp_zero};
  wire [4:0]  b_exp = {b[14:11], b[10] | b_exp_zero};
  wire [10:0] a_sig = {~a_exp_zero, a[9:0]};
  wire [10:0] b_sig = {~b_exp_zero, b[9:0]};

  // Alignment
  // Each operand is shifted by its own exponent distance before the order is
  // known, so the magnitude compare runs beside the shifters. The shifter
  // stages take the distance bits from the least significant one up, in the
  // order in which the subtractor delivers them.
  wire [4:0] a_distance = b_exp - a_exp;
  wire [4:0] b_distance = a_exp - b_exp;

  wire [12:0] a_shift0 = {a_sig, 2'd0};
  wire [12:0] a_shift1 = a_distance[0] ? {1'd0, a_shift0[12:1]} : a_shift0;
  wire [12:0] a_shift2 = a_distance[1] ? {2'd0, a_shift1[12:2]} : a_shift1;
  wire [12:0] a_shift3 = a_distance[2] ? {4'd0, a_shift2[12:4]} : a_shift2;
  wire [12:0] a_shift4 = a_distance[3] ? {8'd0, a_shift3[12:8]} : a_shift3;
  wire [12:0] a_aligned = a_distance[4] ? 13'd0 : a_shift4;

  wire [12:0] b_shift0 = {b_sig, 2'd0};
  wire [12:0] b_shift1 = b_distance[0] ? {1'd0, b_shift0[12:1]} : b_shift0;
  wire [12:0] b_shift2 = b_distance[1] ? {2'd0, b_shift1[12:2]} : b_shift1;
  wire [12:0] b_shift3 = b_distance[2] ? {4'd0, b_shift2[12:4]} : b_shift2;
  wire [12:0] b_shift4 = b_distance[3] ? {8'd0, b_shift3[12:8]} : b_shift3;
  wire [12:0] b_aligned = b_distance[4] ? 13'd0 : b_shift4;

  // Sticky bits from masks on the unshifted significands
  wire [10:0] a_mask;
  wire [10:0] b_mask;
  genvar      i;
  generate
    for (i = 0; i < 11; i = i + 1) begin : g_sticky_mask
      localparam [4:0] LIMIT = i + 3;
      assign a_mask[i] = (a_distance >= LIMIT);
      assign b_mask[i] = (b_distance >= LIMIT);
    end
  endgenerate
  wire a_sticky = |(a_sig & a_mask);
  wire b_sticky = |(b_sig & b_mask);

  // Order by magnitude
  wire swap      = (b[14:0] > a[14:0]);
  wire same_size = (a[14:0] == b[14:0]);

  wire [10:0] large_sig  = swap ? b_sig : a_sig;
  wire [13:0] small_sig  = swap ? {a_aligned, a_sticky} : {b_aligned, b_sticky};
  wire [4:0]  large_exp  = swap ? b_exp : a_exp;
  wire        large_sign = swap ? b[15] : a[15];

  // Add or subtract, with the larger magnitude first so no negation follows
  wire [14:0] large_ext = {1'b0, large_sig, 3'd0};
  wire [14:0] small_ext = {1'b0, small_sig} ^ {15{subtract}};
  wire [14:0] total     = large_ext + small_ext + {14'd0, subtract};

  // An exact zero from operands of opposite sign is +0
  wire result_sign = large_sign & ~(subtract & same_size);

  // Exponent field codes: 0 is NaN, 31 is infinity, 1 to 30 carry the sum
  wire [4:0] exp_code = nan_result ? 5'd0 : (inf_result ? 5'd31 : large_exp);

  // ==========================================================================
  // Middle register
  // ==========================================================================

  reg        mid_sign;
  reg [4:0]  mid_exp;
  reg [14:0] mid_total;

  always @(posedge clk) begin
    if (mid_enable) begin
      mid_sign  <= result_sign;
      mid_exp   <= exp_code;
      mid_total <= total;
    end
  end

  // ==========================================================================
  // Second half: normalize and round
  // ==========================================================================

  // The sum is shifted left by t = min(leading zeros, mid_exp), and the
  // result is {mid_exp - t, 10'd0} + total[14-t:4-t] + round, where the
  // significand's leading one carries into the exponent field. A shift of 3
  // or more only follows the cancellation of operands at most one binade
  // apart, which is exact, so rounding is built for shifts 0 to 2 alone and
  // runs beside the leading-zero count.
  wire mid_nan      = (mid_exp == 5'd0);
  wire mid_overflow = (mid_exp == 5'd31) | ((mid_exp == 5'd30) & mid_total[14]);

  // Clamp marker
  // A one at bit 14 - mid_exp stops the leading-zero count there, so the
  // exponent field never drops below 1 and subnormals take the same path.
  wire [14:0] clamp_marker;
  genvar      j;
  generate
    for (j = 0; j < 15; j = j + 1) begin : g_clamp_marker
      localparam [4:0] POSITION = 14 - j;
      assign clamp_marker[j] = (mid_exp == POSITION);
    end
  endgenerate
  wire [14:0] count_input = mid_total | clamp_marker;

  // Rounded candidates for shifts 0, 1 and 2
  wire [10:0] sig_shift0 = mid_total[14:4];
  wire [10:0] sig_shift1 = mid_total[13:3];
  wire [10:0] sig_shift2 = mid_total[12:2];
  wire        up_shift0  = mid_total[3] & ((|mid_total[2:0]) | mid_total[4]);
  wire        up_shift1  = mid_total[2] & ((|mid_total[1:0]) | mid_total[3]);
  wire        up_shift2  = mid_total[1] & (mid_total[0] | mid_total[2]);

  wire [4:0]  exp_shift0 = mid_exp;
  wire [4:0]  exp_shift1 = mid_exp - 5'd1;
  wire [4:0]  exp_shift2 = mid_exp - 5'd2;

  wire [14:0] round_shift0 = {exp_shift0, 10'd0} + {4'd0, sig_shift0} + {14'd0, up_shift0};
  wire [14:0] round_shift1 = {exp_shift1, 10'd0} + {4'd0, sig_shift1} + {14'd0, up_shift1};
  wire [14:0] round_shift2 = {exp_shift2, 10'd0} + {4'd0, sig_shift2} + {14'd0, up_shift2};

  // Exact result for shifts of 3 or more
  reg [3:0] norm_shift;
  integer   k;
  always @(*) begin
    norm_shift = 4'd15;
    for (k = 0; k < 15; k = k + 1)
      if (count_input[k])
        norm_shift = 4'd14 - k[3:0];
  end

  wire [25:0] padded_total = {mid_total, 11'd0};
  wire [10:0] exact_sig    = padded_total[5'd25 - {1'b0, norm_shift} -: 11];
  wire        total_zero   = (mid_total == 15'd0);
  wire [4:0]  exp_exact    = total_zero ? 5'd0 : (mid_exp - {1'b0, norm_shift});
  wire [14:0] exact        = {exp_exact, 10'd0} + {4'd0, exact_sig};

  wire [14:0] magnitude = count_input[14] ? round_shift0 :
                          count_input[13] ? round_shift1 :
                          count_input[12] ? round_shift2 :
                                            exact;

  wire [15:0] result = mid_nan      ? 16'h7E00 :
                       mid_overflow ? {mid_sign, 15'h7C00} :
                                      {mid_sign, magnitude};

  // ==========================================================================
  // Result register
  // ==========================================================================

  reg [15:0] sum_reg;

  always @(posedge clk) begin
    if (out_enable)
      sum_reg <= result;
  end

  assign sum = sum_reg;

endmodule
