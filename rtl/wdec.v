// ============================================================================
// wdec.v  Residual VQ weight decoder top level
// ============================================================================

module wdec #(
  parameter LANES = 4
) (
  input                  clk,
  input                  rst_n,
  input                  cfg_clk,
  input                  cfg_rst_n,
  input                  in_valid,
  output                 in_ready,
  input                  in_first,
  input  [255:0]         in_data,
  output                 me_valid,
  input                  me_ready,
  output [128*LANES-1:0] me_data,
  input                  reg_req,
  output                 reg_ack,
  input                  reg_we,
  input  [3:0]           reg_addr,
  input  [31:0]          reg_wdata,
  output [31:0]          reg_rdata,
  input                  scan_en,
  input  [12:0]          scan_in,
  output [12:0]          scan_out
);

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  wire core_rst_n;
  wire config_rst_n;

  wdec_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  wdec_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .rst_n_out (config_rst_n)
  );

  // ==========================================================================
  // Stall broadcast
  // ==========================================================================
  // stall_mid is placed near the middle of the die. It needs no reset because
  // stall_req is reset in the scale partition and every user registers it
  // again under its own reset.

  wire stall_req;
  reg  stall_mid;

  always @(posedge clk) begin
    stall_mid <= stall_req;
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  wire        load_enable;
  wire        core_request;
  wire        core_write;
  wire [1:0]  core_select;
  wire        core_acknowledge;
  wire [31:0] core_read_data;
  wire        group_event;
  wire        load_event;
  wire [1:0]  drop_event;
  wire        stall_event;

  wdec_regfile u_regfile (
    .cfg_clk          (cfg_clk),
    .rst_n            (config_rst_n),
    .reg_req          (reg_req),
    .reg_ack          (reg_ack),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .load_enable      (load_enable),
    .core_request     (core_request),
    .core_write       (core_write),
    .core_select      (core_select),
    .core_acknowledge (core_acknowledge),
    .core_read_data   (core_read_data)
  );

  wdec_core_regs u_core_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .core_request     (core_request),
    .core_write       (core_write),
    .core_select      (core_select),
    .core_acknowledge (core_acknowledge),
    .core_read_data   (core_read_data),
    .group_event      (group_event),
    .load_event       (load_event),
    .drop_event       (drop_event),
    .stall_event      (stall_event)
  );

  // ==========================================================================
  // Ingress
  // ==========================================================================

  wire         issue_valid;
  wire [127:0] issue_code;
  wire [7:0]   issue_scale;
  wire [3:0]   wr_en;
  wire [7:0]   wr_addr;
  wire [255:0] wr_data;

  wdec_ingress u_ingress (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .stall           (stall_mid),
    .load_enable_cfg (load_enable),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_first        (in_first),
    .in_data         (in_data),
    .issue_valid     (issue_valid),
    .issue_code      (issue_code),
    .issue_scale     (issue_scale),
    .wr_en           (wr_en),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .group_event     (group_event),
    .load_event      (load_event),
    .drop_event      (drop_event),
    .stall_event     (stall_event)
  );

  // ==========================================================================
  // Code skew
  // ==========================================================================

  wire [2:0]  skew_valid;
  wire [95:0] skew_code;
  wire [7:0]  skew_scale;

  wdec_code_skew u_code_skew (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .stall       (stall_mid),
    .issue_valid (issue_valid),
    .issue_code  (issue_code[127:32]),
    .issue_scale (issue_scale),
    .stage_valid (skew_valid),
    .stage_code  (skew_code),
    .scale       (skew_scale)
  );

  // ==========================================================================
  // Stage partitions
  // ==========================================================================

  // -0 is the additive identity of every lane. Stages 1 to 3 take their
  // valid from the code skew, so only stage 3's sum_valid is used.
  wire [128*LANES-1:0] sum_identity = {8*LANES{16'h8000}};

  wire [128*LANES-1:0] sum_0;
  wire [128*LANES-1:0] sum_1;
  wire [128*LANES-1:0] sum_2;
  wire [128*LANES-1:0] sum_3;
  wire [2:0]           sum_valid_unused;
  wire                 sum_valid_3;

  wdec_stage u_stage0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .stall      (stall_mid),
    .code_valid (issue_valid),
    .code       (issue_code[31:0]),
    .wr_en      (wr_en[0]),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data[127:0]),
    .sum_in     (sum_identity),
    .sum_out    (sum_0),
    .sum_valid  (sum_valid_unused[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[4:3]),
    .scan_out   (scan_out[4:3])
  );

  wdec_stage u_stage1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .stall      (stall_mid),
    .code_valid (skew_valid[0]),
    .code       (skew_code[31:0]),
    .wr_en      (wr_en[1]),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data[255:128]),
    .sum_in     (sum_0),
    .sum_out    (sum_1),
    .sum_valid  (sum_valid_unused[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[6:5]),
    .scan_out   (scan_out[6:5])
  );

  wdec_stage u_stage2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .stall      (stall_mid),
    .code_valid (skew_valid[1]),
    .code       (skew_code[63:32]),
    .wr_en      (wr_en[2]),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data[127:0]),
    .sum_in     (sum_1),
    .sum_out    (sum_2),
    .sum_valid  (sum_valid_unused[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[8:7]),
    .scan_out   (scan_out[8:7])
  );

  wdec_stage u_stage3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .stall      (stall_mid),
    .code_valid (skew_valid[2]),
    .code       (skew_code[95:64]),
    .wr_en      (wr_en[3]),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data[255:128]),
    .sum_in     (sum_2),
    .sum_out    (sum_3),
    .sum_valid  (sum_valid_3),
    .scan_en    (scan_en),
    .scan_in    (scan_in[10:9]),
    .scan_out   (scan_out[10:9])
  );

  // ==========================================================================
  // Scale partition
  // ==========================================================================

  wdec_scale u_scale (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .stall      (stall_mid),
    .sum_valid  (sum_valid_3),
    .sum_in     (sum_3),
    .scale      (skew_scale),
    .stall_req  (stall_req),
    .me_valid   (me_valid),
    .me_ready   (me_ready),
    .me_data    (me_data),
    .scan_en    (scan_en),
    .scan_in    (scan_in[12:11]),
    .scan_out   (scan_out[12:11])
  );

  // ==========================================================================
  // Scan
  // ==========================================================================
  // Chains 0 to 2 belong to the top's own registers and are stitched in the
  // layout, so the RTL ties their outputs low.

  assign scan_out[2:0] = 3'b000;

  wire scan_unused = &{1'b0, scan_in[2:0]};

endmodule
