// ============================================================================
// wdec_core_regs_props.sv  Event counter saturation properties
// ============================================================================

module wdec_counter_props (
  input        clk,
  input        rst_q,
  input        clear,
  input [1:0]  increment,
  input [31:0] count
);

  localparam [31:0] FULL = 32'hFFFF_FFFF;

  // Previous cycle
  reg        previous_valid = 1'b0;
  reg        previous_reset;
  reg        previous_clear;
  reg [1:0]  previous_increment;
  reg [31:0] previous_count;

  always @(posedge clk) begin
    previous_valid     <= 1'b1;
    previous_reset     <= ~rst_q;
    previous_clear     <= clear;
    previous_increment <= increment;
    previous_count     <= count;
  end

  wire        counting = previous_valid & ~previous_reset & ~previous_clear;
  wire [32:0] sum      = {1'b0, previous_count} + {31'd0, previous_increment};
  wire [31:0] expected = sum[32] ? FULL : sum[31:0];

  always @(*) begin
    if (previous_valid & previous_reset) begin
      reset_to_zero: assert (count == 32'd0);
    end
    if (previous_valid & ~previous_reset & previous_clear & (previous_increment != 2'd0)) begin
      clear_over_event: assert (count == 32'd0);
    end
    if (counting & (previous_count == FULL)) begin
      saturation: assert (count == FULL);
    end
    if (counting & (previous_count != 32'd0)) begin
      no_wrap: assert (count >= previous_count);
    end
    if (counting) begin
      next_value: assert (count == expected);
    end
  end

endmodule

module wdec_core_regs_props (
  input        clk,
  input        rst_q,
  input [3:0]  clear,
  input        group_event,
  input        load_event,
  input [1:0]  drop_event,
  input        stall_event,
  input        load_write_event,
  input [31:0] group_count,
  input [31:0] load_count,
  input [31:0] drop_count,
  input [31:0] stall_count
);

  // A cycle that both stalls and writes a payload beat counts once
  wire stall_cycle = stall_event | load_write_event;

  wdec_counter_props u_group (
    .clk       (clk),
    .rst_q     (rst_q),
    .clear     (clear[0]),
    .increment ({1'b0, group_event}),
    .count     (group_count)
  );

  wdec_counter_props u_load (
    .clk       (clk),
    .rst_q     (rst_q),
    .clear     (clear[1]),
    .increment ({1'b0, load_event}),
    .count     (load_count)
  );

  wdec_counter_props u_drop (
    .clk       (clk),
    .rst_q     (rst_q),
    .clear     (clear[2]),
    .increment (drop_event),
    .count     (drop_count)
  );

  wdec_counter_props u_stall (
    .clk       (clk),
    .rst_q     (rst_q),
    .clear     (clear[3]),
    .increment ({1'b0, stall_cycle}),
    .count     (stall_count)
  );

endmodule

// The frozen module has no load_write_event, so its bind ties the input low
bind wdec_core_regs wdec_core_regs_props u_props (
  .clk              (clk),
  .rst_q            (rst_q),
  .clear            (clear),
  .group_event      (group_event),
  .load_event       (load_event),
  .drop_event       (drop_event),
  .stall_event      (stall_event),
`ifdef FROZEN_COUNTERS
  .load_write_event (1'b0),
`else
  .load_write_event (load_write_event),
`endif
  .group_count      (group_count),
  .load_count       (load_count),
  .drop_count       (drop_count),
  .stall_count      (stall_count)
);
