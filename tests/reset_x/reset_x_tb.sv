// ============================================================================
// reset_x_tb.sv  Four-state reset check of the placed and routed netlists
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  // ==========================================================================
  // Clocks and stimulus
  // ==========================================================================

  localparam real CLK_HALF_NS = 0.4545;
  localparam real CFG_HALF_NS = 2.0;
  localparam int  CORE_RESET  = 32;
  localparam int  SETTLE      = 40;

  logic         clk       = 1'b0;
  logic         cfg_clk   = 1'b0;
  logic         rst_n     = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         in_valid  = 1'b0;
  logic         in_first  = 1'b0;
  logic [255:0] in_data   = '0;
  logic         me_ready  = 1'b1;
  logic         reg_req   = 1'b0;
  logic         reg_we    = 1'b0;
  logic [3:0]   reg_addr  = '0;
  logic [31:0]  reg_wdata = '0;
  logic         scan_en   = 1'b0;
  logic [12:0]  scan_in   = '0;

  wire          in_ready;
  wire          me_valid;
  wire [511:0]  me_data;
  wire          reg_ack;
  wire [31:0]   reg_rdata;
  wire [12:0]   scan_out;

  always #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #1.37;
    forever #(CFG_HALF_NS) cfg_clk = ~cfg_clk;
  end

  wdec dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_first  (in_first),
    .in_data   (in_data),
    .me_valid  (me_valid),
    .me_ready  (me_ready),
    .me_data   (me_data),
    .reg_req   (reg_req),
    .reg_ack   (reg_ack),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Control outputs after both resets
  // ==========================================================================

  int unknown = 0;

  task automatic check_known(input string when);
    if ($isunknown(in_ready)) begin
      $display("X: in_ready unknown %s", when);
      unknown++;
    end
    if ($isunknown(me_valid)) begin
      $display("X: me_valid unknown %s", when);
      unknown++;
    end
    if ($isunknown(reg_ack)) begin
      $display("X: reg_ack unknown %s", when);
      unknown++;
    end
    if ($isunknown(scan_out)) begin
      $display("X: scan_out %b %s", scan_out, when);
      unknown++;
    end
  endtask

  initial begin
    // Both resets held at their minimum lengths from an unknown start
    repeat (CORE_RESET) @(posedge clk);
    @(posedge cfg_clk);
    repeat (8) @(posedge cfg_clk);
    @(negedge clk);
    check_known("during both resets");
    rst_n = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;

    // Every cycle after the resets, and one register read
    repeat (SETTLE) begin
      @(negedge clk);
      check_known("after the resets");
    end
    @(negedge cfg_clk);
    reg_req = 1'b1;
    repeat (20) begin
      @(negedge cfg_clk);
      check_known("during a register read");
    end
    reg_req = 1'b0;
    repeat (8) @(negedge cfg_clk);
    check_known("after a register read");

    if (unknown == 0) begin
      $display("in_ready %b me_valid %b reg_ack %b scan_out %h", in_ready, me_valid, reg_ack, scan_out);
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL: %0d unknown control outputs", unknown);
      $fatal(1, "unknown control outputs after reset");
    end
    $finish;
  end

endmodule
