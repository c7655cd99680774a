// ============================================================================
// fp16_units_top.v  Test wrapper around the adder and multiplier
// ============================================================================

module fp16_units_top (
  input         clk,
  input         add_mid_enable,
  input         add_out_enable,
  input  [15:0] add_a,
  input  [15:0] add_b,
  output [15:0] add_sum,
  input         mul_product_enable,
  input         mul_round_enable,
  input  [15:0] mul_x,
  input  [7:0]  mul_scale,
  output [15:0] mul_y
);

  wdec_fp16_add u_add (
    .clk        (clk),
    .mid_enable (add_mid_enable),
    .out_enable (add_out_enable),
    .a          (add_a),
    .b          (add_b),
    .sum        (add_sum)
  );

  wdec_fp16_scale_mul u_mul (
    .clk            (clk),
    .product_enable (mul_product_enable),
    .round_enable   (mul_round_enable),
    .x              (mul_x),
    .scale          (mul_scale),
    .y              (mul_y)
  );

endmodule
