// ============================================================================
// wdec_regfile.v  Register port, configuration clock side
// ============================================================================

module wdec_regfile (
  input             cfg_clk,
  input             rst_n,
  input             reg_req,
  output reg        reg_ack,
  input             reg_we,
  input      [3:0]  reg_addr,
  input      [31:0] reg_wdata,
  output reg [31:0] reg_rdata,
  output reg        load_enable,
  output reg        core_request,
  output reg        core_write,
  output reg [1:0]  core_select,
  input             core_acknowledge,
  input      [31:0] core_read_data
);

  localparam [31:0] ID_VALUE   = 32'h57444543;
  localparam [3:0]  ADDR_ID    = 4'h0;
  localparam [3:0]  ADDR_CTRL  = 4'h1;
  localparam [1:0]  PAGE_CORE  = 2'b01;

  // ==========================================================================
  // Handshake
  // ==========================================================================
  // A transfer is taken one cycle after reg_req is registered, and its
  // address and data are held from then on. Core registers see the request
  // level one cycle after the held registers settle.

  reg       request_q;
  reg       setup;
  reg [1:0] held_page;
  reg       held_data;

  wire acknowledge_sync;

  wdec_sync u_acknowledge_sync (
    .clk (cfg_clk),
    .d   (core_acknowledge),
    .q   (acknowledge_sync)
  );

  wire start      = request_q & ~reg_ack & ~setup & ~core_request & ~acknowledge_sync;
  wire held_core  = (held_page == PAGE_CORE);
  wire local_done = setup & ~held_core;
  wire core_done  = core_request & acknowledge_sync;

  wire [3:0] held_address = {held_page, core_select};

  always @(posedge cfg_clk) begin
    if (start) begin
      held_page   <= reg_addr[3:2];
      core_select <= reg_addr[1:0];
      core_write  <= reg_we;
      held_data   <= reg_wdata[0];
    end
  end

  always @(posedge cfg_clk) begin
    if (!rst_n) begin
      request_q    <= 1'b0;
      setup        <= 1'b0;
      core_request <= 1'b0;
      reg_ack      <= 1'b0;
    end else begin
      request_q <= reg_req;
      setup     <= start;
      if (setup & held_core) begin
        core_request <= 1'b1;
      end else if (core_done) begin
        core_request <= 1'b0;
      end
      if (local_done | core_done) begin
        reg_ack <= 1'b1;
      end else if (~request_q & ~acknowledge_sync) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  always @(posedge cfg_clk) begin
    if (!rst_n) begin
      load_enable <= 1'b0;
    end else if (local_done & core_write & (held_address == ADDR_CTRL)) begin
      load_enable <= held_data;
    end
  end

  reg [31:0] local_read_data;

  always @(*) begin
    case (held_address)
      ADDR_ID:   local_read_data = ID_VALUE;
      ADDR_CTRL: local_read_data = {31'd0, load_enable};
      default:   local_read_data = 32'd0;
    endcase
  end

  always @(posedge cfg_clk) begin
    if (local_done & ~core_write) begin
      reg_rdata <= local_read_data;
    end else if (core_done & ~core_write) begin
      reg_rdata <= core_read_data;
    end
  end

  wire wdata_unused = &{1'b0, reg_wdata[31:1]};

endmodule
