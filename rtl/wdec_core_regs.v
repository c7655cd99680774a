// ============================================================================
// wdec_core_regs.v  Event counters and register port, core side
// ============================================================================

module wdec_core_regs (
  input             clk,
  input             rst_n,
  input             core_request,
  input             core_write,
  input      [1:0]  core_select,
  output reg        core_acknowledge,
  output reg [31:0] core_read_data,
  input             group_event,
  input             load_event,
  input      [1:0]  drop_event,
  input             stall_event
);

  localparam [1:0] SELECT_GROUP = 2'd0;
  localparam [1:0] SELECT_LOAD  = 2'd1;
  localparam [1:0] SELECT_DROP  = 2'd2;
  localparam [1:0] SELECT_STALL = 2'd3;

  reg rst_q;

  always @(posedge clk) begin
    rst_q <= rst_n;
  end

  // ==========================================================================
  // Handshake
  // ==========================================================================
  // core_write and core_select are held on the configuration side from one
  // cycle before the request level rises until it falls, so they are stable
  // whenever access is high.

  wire request_sync;

  wdec_sync u_request_sync (
    .clk (clk),
    .d   (core_request),
    .q   (request_sync)
  );

  wire access = request_sync & ~core_acknowledge;

  // A write clears its counter at the next edge, so that the counters' enables
  // start from a register. The acknowledge takes longer than that to return.
  reg [3:0] clear;

  always @(posedge clk) begin
    if (!rst_q) begin
      clear <= 4'd0;
    end else begin
      clear[0] <= access & core_write & (core_select == SELECT_GROUP);
      clear[1] <= access & core_write & (core_select == SELECT_LOAD);
      clear[2] <= access & core_write & (core_select == SELECT_DROP);
      clear[3] <= access & core_write & (core_select == SELECT_STALL);
    end
  end

  always @(posedge clk) begin
    if (!rst_q) begin
      core_acknowledge <= 1'b0;
    end else begin
      core_acknowledge <= request_sync;
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  reg [31:0] group_count;
  reg [31:0] load_count;
  reg [31:0] drop_count;
  reg [31:0] stall_count;

  always @(posedge clk) begin
    if (!rst_q) begin
      group_count <= 32'd0;
    end else if (clear[0]) begin
      group_count <= 32'd0;
    end else if (group_event) begin
      group_count <= group_count + 32'd1;
    end
  end

  always @(posedge clk) begin
    if (!rst_q) begin
      load_count <= 32'd0;
    end else if (clear[1]) begin
      load_count <= 32'd0;
    end else if (load_event) begin
      load_count <= load_count + 32'd1;
    end
  end

  always @(posedge clk) begin
    if (!rst_q) begin
      drop_count <= 32'd0;
    end else if (clear[2]) begin
      drop_count <= 32'd0;
    end else if (drop_event != 2'd0) begin
      drop_count <= drop_count + {30'd0, drop_event};
    end
  end

  always @(posedge clk) begin
    if (!rst_q) begin
      stall_count <= 32'd0;
    end else if (clear[3]) begin
      stall_count <= 32'd0;
    end else if (stall_event) begin
      stall_count <= stall_count + 32'd1;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  reg [31:0] selected_count;

  always @(*) begin
    case (core_select)
      SELECT_GROUP: selected_count = group_count;
      SELECT_LOAD:  selected_count = load_count;
      SELECT_DROP:  selected_count = drop_count;
      default:      selected_count = stall_count;
    endcase
  end

  always @(posedge clk) begin
    if (rst_q & access & ~core_write) begin
      core_read_data <= selected_count;
    end
  end

endmodule
