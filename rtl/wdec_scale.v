// ============================================================================
// wdec_scale.v  Scale partition and matrix-engine output
// ============================================================================

module wdec_scale #(
  parameter LANES = 4
) (
  input                   clk,
  input                   rst_n,
  input                   stall,
  input                   sum_valid,
  input  [128*LANES-1:0]  sum_in,
  input  [7:0]            scale,
  output                  stall_req,
  output                  me_valid,
  input                   me_ready,
  output [128*LANES-1:0]  me_data,
  input                   scan_en,
  input  [1:0]            scan_in,
  output [1:0]            scan_out
);

  localparam WIDTH  = 128 * LANES;
  localparam VALUES = 8 * LANES;

  // ==========================================================================
  // Input register (edge 16)
  // ==========================================================================

  reg             rst_q;
  reg             stall_q;
  reg             in_valid;
  reg [WIDTH-1:0] in_sum;
  reg [7:0]       in_scale;

  always @(posedge clk) begin
    rst_q <= rst_n;
  end

  always @(posedge clk) begin
    if (!rst_q)
      stall_q <= 1'b0;
    else
      stall_q <= stall;
  end

  always @(posedge clk) begin
    if (!rst_q)
      in_valid <= 1'b0;
    else if (!stall_q)
      in_valid <= sum_valid;
  end

  always @(posedge clk) begin
    if (!stall_q && sum_valid) begin
      in_sum   <= sum_in;
      in_scale <= scale;
    end
  end

  // ==========================================================================
  // Multipliers: product (edge 17) and rounded result (edge 18)
  // ==========================================================================

  reg product_valid;
  reg round_valid;

  always @(posedge clk) begin
    if (!rst_q)
      product_valid <= 1'b0;
    else if (!stall_q)
      product_valid <= in_valid;
  end

  always @(posedge clk) begin
    if (!rst_q)
      round_valid <= 1'b0;
    else if (!stall_q)
      round_valid <= product_valid;
  end

  wire             product_enable = !stall_q && in_valid;
  wire             round_enable   = !stall_q && product_valid;
  wire [WIDTH-1:0] rounded;

  genvar value;
  generate
    for (value = 0; value < VALUES; value = value + 1) begin : g_multiplier
      wdec_fp16_scale_mul u_multiplier (
        .clk            (clk),
        .product_enable (product_enable),
        .round_enable   (round_enable),
        .x              (in_sum[16*value+15:16*value]),
        .scale          (in_scale),
        .y              (rounded[16*value+15:16*value])
      );
    end
  endgenerate

  // A rounded result leaves its register, and is handed to the output stage,
  // only at an edge at which the pipeline advances.
  wire handover = round_valid && !stall_q;

  // ==========================================================================
  // Output FIFO
  // ==========================================================================

  reg  [2:0]       fifo_head;
  reg  [3:0]       fifo_count;
  wire             fifo_empty = (fifo_count == 4'd0);
  wire [2:0]       fifo_tail  = fifo_head + fifo_count[2:0];
  wire [WIDTH-1:0] fifo_data;

  // The storage row at the tail is written at every handover, whether or not
  // the output register takes the result, so that me_ready reaches only the
  // pointers. The occupancy never exceeds four, so the tail row is free.
  wdec_out_fifo #(
    .WIDTH (WIDTH)
  ) u_fifo (
    .clk        (clk),
    .write      (handover),
    .write_row  (fifo_tail),
    .write_data (rounded),
    .read_row   (fifo_head),
    .read_data  (fifo_data)
  );

  // ==========================================================================
  // Output stage control
  // ==========================================================================

  reg me_valid_reg;

  wire have_beat = !fifo_empty || handover;

  // Pointer, count and stall request for each value of me_ready
  // me_ready is the last input to arrive, so both outcomes are formed from
  // registers first and me_ready only selects between them.
  wire       push_if_ready     = handover && !fifo_empty;
  wire       pop_if_ready      = !fifo_empty;
  wire       push_if_not_ready = handover && (me_valid_reg || !fifo_empty);
  wire       pop_if_not_ready  = !me_valid_reg && !fifo_empty;

  wire [2:0] head_if_ready      = fifo_head + {2'd0, pop_if_ready};
  wire [2:0] head_if_not_ready  = fifo_head + {2'd0, pop_if_not_ready};
  wire [3:0] count_if_ready     = fifo_count + {3'd0, push_if_ready} - {3'd0, pop_if_ready};
  wire [3:0] count_if_not_ready = fifo_count + {3'd0, push_if_not_ready} - {3'd0, pop_if_not_ready};

  // A beat held against me_ready, or any FIFO entry, raises the request
  wire stall_if_ready     = (count_if_ready != 4'd0);
  wire stall_if_not_ready = (count_if_not_ready != 4'd0) || me_valid_reg;

  reg stall_req_reg;

  always @(posedge clk) begin
    if (!rst_q) begin
      fifo_head     <= 3'd0;
      fifo_count    <= 4'd0;
      stall_req_reg <= 1'b0;
    end
    else if (me_ready) begin
      fifo_head     <= head_if_ready;
      fifo_count    <= count_if_ready;
      stall_req_reg <= stall_if_ready;
    end
    else begin
      fifo_head     <= head_if_not_ready;
      fifo_count    <= count_if_not_ready;
      stall_req_reg <= stall_if_not_ready;
    end
  end

  // ==========================================================================
  // Output register (edge 19)
  // ==========================================================================

  // The output register takes a beat when it is empty or the beat it holds
  // is taken, from the FIFO head first.
  wire             advance      = !me_valid_reg || me_ready;
  wire             data_enable  = advance && have_beat;
  wire             valid_enable = advance || !rst_q;
  wire [WIDTH-1:0] out_next     = fifo_empty ? rounded : fifo_data;

  // Valid bit behind its own gate, which the reset opens
  wire valid_clk;

  wdec_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (valid_enable),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  always @(posedge valid_clk) begin
    if (!rst_q)
      me_valid_reg <= 1'b0;
    else
      me_valid_reg <= have_beat;
  end

  // Data in groups of 16 flip-flops, one gate each
  genvar group;
  generate
    for (group = 0; group < VALUES; group = group + 1) begin : g_out_group
      wire       group_clk;
      reg [15:0] data_reg;

      wdec_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (data_enable),
        .test_enable (scan_en),
        .gated_clk   (group_clk)
      );

      always @(posedge group_clk) begin
        data_reg <= out_next[16*group+15:16*group];
      end

      assign me_data[16*group+15:16*group] = data_reg;
    end
  endgenerate

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign me_valid  = me_valid_reg;
  assign stall_req = stall_req_reg;

  // Scan chains are stitched in the layout
  assign scan_out = 2'b00;

endmodule
