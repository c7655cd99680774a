// ============================================================================
// wdec_fp16_scale_mul.v  Binary16 by E4M3 multiply and round
// ============================================================================

module wdec_fp16_scale_mul (
  input         clk,
  input         product_enable,
  input         round_enable,
  input  [15:0] x,
  input  [7:0]  scale,
  output [15:0] y
);

  // ==========================================================================
  // First half: exact product
  // ==========================================================================

  // Operand classes
  wire x_exp_zero = (x[14:10] == 5'd0);
  wire x_exp_max  = (x[14:10] == 5'd31);
  wire x_nan      = x_exp_max & (x[9:0] != 10'd0);
  wire x_inf      = x_exp_max & (x[9:0] == 10'd0);
  wire x_zero     = x_exp_zero & (x[9:0] == 10'd0);

  wire scale_exp_zero = (scale[6:3] == 4'd0);
  wire scale_nan      = (scale[6:0] == 7'h7F);
  wire scale_zero     = (scale[6:0] == 7'h00);

  wire nan_result  = x_nan | scale_nan | (x_inf & scale_zero);
  wire inf_result  = x_inf;
  wire zero_result = x_zero | scale_zero;

  // Significand product, 11 by 4 bits
  wire [10:0] x_sig     = {~x_exp_zero, x[9:0]};
  wire [3:0]  scale_sig = {~scale_exp_zero, scale[2:0]};
  wire [14:0] product   = x_sig * scale_sig;

  // Exponent sum
  // The product is x_sig * scale_sig * 2^(exp_sum - 33). exp_sum runs from 0
  // to 43 for finite operands, so the whole rounding step in the second half
  // works on unsigned values.
  wire [4:0] x_exp     = {x[14:11], x[10] | x_exp_zero};
  wire [3:0] scale_exp = {scale[6:4], scale[3] | scale_exp_zero};
  wire [5:0] exp_sum   = {1'b0, x_exp} + {2'b0, scale_exp} - 6'd2;

  // Exponent codes: 62 is NaN, 63 is infinity, 0 is also taken by zeros
  wire [5:0] exp_code = nan_result  ? 6'd62 :
                        inf_result  ? 6'd63 :
                        zero_result ? 6'd0  :
                                      exp_sum;

  // ==========================================================================
  // Product register
  // ==========================================================================

  reg        product_sign;
  reg [5:0]  product_exp;
  reg [14:0] product_sig;

  always @(posedge clk) begin
    if (product_enable) begin
      product_sign <= x[15] ^ scale[7];
      product_exp  <= exp_code;
      product_sig  <= product;
    end
  end

  // ==========================================================================
  // Second half: normalize and round
  // ==========================================================================

  // The significand is shifted left by min(lz + 5, product_exp) into a
  // 20-bit window, where lz counts its leading zeros. Bits [19:9] of the
  // window are the result significand and the exponent field less one is
  // product_exp minus the shift.
  wire low_exp = (product_exp < 6'd5);

  // Clamp marker at bit 19 - product_exp for exponents 5 to 19
  wire [14:0] clamp_marker;
  genvar      j;
  generate
    for (j = 0; j < 15; j = j + 1) begin : g_clamp_marker
      localparam [5:0] POSITION = 19 - j;
      assign clamp_marker[j] = (product_exp == POSITION);
    end
  endgenerate
  wire [14:0] count_input = product_sig | clamp_marker;

  // Leading-zero count
  reg [3:0] norm_shift;
  integer   k;
  always @(*) begin
    norm_shift = 4'd15;
    for (k = 0; k < 15; k = k + 1)
      if (count_input[k])
        norm_shift = 4'd14 - k[3:0];
  end

  wire [14:0] normalized = product_sig << norm_shift;
  wire [19:0] low_window = {5'd0, product_sig} << product_exp[2:0];
  wire [19:0] window     = low_exp ? low_window : {normalized, 5'd0};

  // Exponent field less one, and overflow
  wire [5:0] exp_normal = product_exp - 6'd5 - {2'd0, norm_shift};
  wire [4:0] exp_base   = low_exp ? 5'd0 : exp_normal[4:0];
  wire       overflow   = ~low_exp & (exp_normal >= 6'd30);
  wire       nan_code   = (product_exp == 6'd62);

  // Round to nearest even
  wire [10:0] significand = window[19:9];
  wire        guard       = window[8];
  wire        round_bits  = |window[7:0];
  wire        round_up    = guard & (round_bits | significand[0]);

  wire [14:0] rounded = {exp_base, 10'd0} + {4'd0, significand} + {14'd0, round_up};

  wire [15:0] result = nan_code ? 16'h7E00 :
                       overflow ? {product_sign, 15'h7C00} :
                                  {product_sign, rounded};

  // ==========================================================================
  // Rounded-result register
  // ==========================================================================

  reg [15:0] y_reg;

  always @(posedge clk) begin
    if (round_enable)
      y_reg <= result;
  end

  assign y = y_reg;

endmodule
