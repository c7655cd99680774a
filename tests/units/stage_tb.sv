// ============================================================================
// stage_tb.sv  Unit testbench of the stage partition
// ============================================================================

`timescale 1ns/1ps

module stage_tb;

  localparam LANES  = 4;
  localparam MAXTXN = 16384;

  // ==========================================================================
  // Clock and design
  // ==========================================================================

  reg clk = 1'b0;

  always #0.5 clk = ~clk;

  reg                   rst_n      = 1'b0;
  reg                   stall      = 1'b0;
  reg                   code_valid = 1'b0;
  reg  [8*LANES-1:0]    code       = '0;
  reg                   wr_en      = 1'b0;
  reg  [7:0]            wr_addr    = '0;
  reg  [127:0]          wr_data    = '0;
  reg  [128*LANES-1:0]  sum_in     = '0;
  reg                   scan_en    = 1'b0;
  reg  [1:0]            scan_in    = 2'b00;
  wire [128*LANES-1:0]  sum_out;
  wire                  sum_valid;
  wire [1:0]            scan_out;

  wdec_stage #(.LANES(LANES)) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .stall      (stall),
    .code_valid (code_valid),
    .code       (code),
    .wr_en      (wr_en),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .sum_in     (sum_in),
    .sum_out    (sum_out),
    .sum_valid  (sum_valid),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Binary16 reference addition
  // ==========================================================================

  // Every finite binary16 value is an integer multiple of 2^-24, so the sum
  // is formed exactly in a 64-bit integer and rounded once.
  function automatic longint fp16_units(input [15:0] x);
    longint magnitude;
    if (x[14:10] == 5'd0)
      magnitude = longint'(x[9:0]);
    else
      magnitude = longint'({1'b1, x[9:0]}) <<< (x[14:10] - 1);
    return x[15] ? -magnitude : magnitude;
  endfunction

  function automatic [15:0] fp16_add(input [15:0] a, input [15:0] b);
    logic   a_nan;
    logic   b_nan;
    logic   a_inf;
    logic   b_inf;
    longint total;
    longint magnitude;
    longint kept;
    longint rest;
    longint half;
    int     top;
    int     drop;
    int     exponent;
    logic   sign;
    a_nan = (a[14:10] == 5'd31) && (a[9:0] != 10'd0);
    b_nan = (b[14:10] == 5'd31) && (b[9:0] != 10'd0);
    a_inf = (a[14:10] == 5'd31) && (a[9:0] == 10'd0);
    b_inf = (b[14:10] == 5'd31) && (b[9:0] == 10'd0);
    if (a_nan || b_nan)
      return 16'h7E00;
    if (a_inf && b_inf)
      return (a[15] == b[15]) ? a : 16'h7E00;
    if (a_inf)
      return a;
    if (b_inf)
      return b;

    total = fp16_units(a) + fp16_units(b);
    if (total == 0)
      return (a[15] && b[15]) ? 16'h8000 : 16'h0000;
    sign      = (total < 0);
    magnitude = sign ? -total : total;

    top = 0;
    for (int i = 0; i < 63; i++)
      if (magnitude[i])
        top = i;
    if (top < 10)
      return {sign, 5'd0, magnitude[9:0]};

    drop     = top - 10;
    exponent = drop + 1;
    kept     = magnitude >>> drop;
    if (drop > 0) begin
      rest = magnitude & ((64'd1 <<< drop) - 1);
      half = 64'd1 <<< (drop - 1);
      if ((rest > half) || ((rest == half) && kept[0]))
        kept = kept + 1;
    end
    if (kept == 2048) begin
      kept     = 1024;
      exponent = exponent + 1;
    end
    if (exponent >= 31)
      return {sign, 15'h7C00};
    return {sign, exponent[4:0], kept[9:0]};
  endfunction

  // ==========================================================================
  // Stimulus values
  // ==========================================================================

  function automatic [15:0] special_value(input int pick);
    case (pick % 14)
      0:       return 16'h0000;
      1:       return 16'h8000;
      2:       return 16'h7C00;
      3:       return 16'hFC00;
      4:       return 16'h7E00;
      5:       return 16'h7D01;
      6:       return 16'h0001;
      7:       return 16'h8001;
      8:       return 16'h03FF;
      9:       return 16'h0400;
      10:      return 16'h7BFF;
      11:      return 16'hFBFF;
      12:      return 16'h3C00;
      default: return 16'hBC00;
    endcase
  endfunction

  function automatic [15:0] random_value();
    int   pick;
    logic [15:0] value;
    pick  = $urandom_range(0, 99);
    value = $urandom;
    if (pick < 70)
      value[14:10] = 5'($urandom_range(9, 21));
    else if (pick < 80)
      value = special_value($urandom);
    return value;
  endfunction

  function automatic [127:0] random_centroid();
    logic [127:0] value;
    for (int w = 0; w < 8; w++)
      value[16*w +: 16] = random_value();
    return value;
  endfunction

  // ==========================================================================
  // Reference state
  // ==========================================================================

  logic [127:0]         codebook [0:255];
  logic [128*LANES-1:0] txn_partial [0:MAXTXN-1];
  logic [128*LANES-1:0] txn_sum     [0:MAXTXN-1];
  int                   txn_cycle   [0:MAXTXN-1];
  int                   txn_stalls  [0:MAXTXN-1];
  logic                 txn_seen    [0:MAXTXN-1];

  // Pipeline slots: code, read, data, middle, result
  logic slot_valid [0:4];
  int   slot_txn   [0:4];

  logic model_rst_n_q    = 1'b0;
  logic model_stall_q    = 1'b0;
  logic model_write      = 1'b0;
  logic [7:0]   model_write_addr;
  logic [127:0] model_write_data;
  int   next_txn         = 0;
  int   cycle            = 0;
  int   stalled_edges    = 0;
  int   expected_access  = 0;
  int   checked          = 0;
  int   errors           = 0;
  int   writes_done      = 0;
  int   latency_checked  = 0;
  int   stall_with_write = 0;
  int   stall_with_read  = 0;
  int   stall_with_valid = 0;

  int   ram_access [0:LANES-1];

  initial begin
    for (int s = 0; s < 5; s++) begin
      slot_valid[s] = 1'b0;
      slot_txn[s]   = 0;
    end
    for (int l = 0; l < LANES; l++)
      ram_access[l] = 0;
  end

  // SRAM clock edges per lane
  genvar g;
  generate
    for (g = 0; g < LANES; g = g + 1) begin : count_lane
      always @(posedge dut.lane[g].u_lane.u_ram.u_sram.clk)
        ram_access[g] = ram_access[g] + 1;
    end
  endgenerate

  // ==========================================================================
  // Reference pipeline, advanced at every rising edge
  // ==========================================================================

  logic edge_advanced = 1'b0;
  logic edge_in_reset = 1'b1;

  always @(posedge clk) begin
    logic advance;
    advance       = !model_stall_q;
    edge_advanced = advance;
    edge_in_reset = !model_rst_n_q;
    cycle         = cycle + 1;

    if (!advance) begin
      stalled_edges = stalled_edges + 1;
      if (model_write)
        stall_with_write = stall_with_write + 1;
      if (slot_valid[0])
        stall_with_read = stall_with_read + 1;
      if (slot_valid[4])
        stall_with_valid = stall_with_valid + 1;
    end

    if ((slot_valid[0] || model_write) && advance)
      expected_access = expected_access + 1;

    // A write lands at the next advancing edge, or is lost to a reset first
    if (model_write && advance) begin
      codebook[model_write_addr] = model_write_data;
      writes_done                = writes_done + 1;
    end

    if (!model_rst_n_q) begin
      for (int s = 0; s < 5; s++)
        slot_valid[s] = 1'b0;
      model_write = 1'b0;
    end
    else if (advance) begin
      for (int s = 4; s > 0; s--) begin
        slot_valid[s] = slot_valid[s-1];
        slot_txn[s]   = slot_txn[s-1];
      end
      slot_valid[0] = code_valid;
      slot_txn[0]   = next_txn;
      if (code_valid) begin
        txn_cycle[next_txn]  = cycle;
        txn_stalls[next_txn] = stalled_edges;
        txn_seen[next_txn]   = 1'b0;
        next_txn = next_txn + 1;
      end
      model_write      = wr_en;
      model_write_addr = wr_addr;
      model_write_data = wr_data;
    end

    model_rst_n_q = rst_n;
    model_stall_q = stall;
  end

  // ==========================================================================
  // Output checks, before the next stimulus
  // ==========================================================================

  logic [128*LANES-1:0] last_sum_out;

  task automatic report_error(input string text);
    errors = errors + 1;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // The registered reset is unknown before the second edge, so checks start
  // at the third.
  always @(negedge clk) begin
    int id;
    if (cycle == 2)
      for (int l = 0; l < LANES; l++)
        ram_access[l] = expected_access;

    if (cycle > 2) begin
      if (sum_valid !== slot_valid[4])
        report_error($sformatf("sum_valid %b, expected %b", sum_valid, slot_valid[4]));

      if (slot_valid[4] && (sum_valid === 1'b1)) begin
        id = slot_txn[4];
        if (sum_out !== txn_sum[id])
          report_error($sformatf("txn %0d sum_out %h, expected %h", id, sum_out, txn_sum[id]));
        if (!txn_seen[id]) begin
          txn_seen[id] = 1'b1;
          checked      = checked + 1;
          if (txn_stalls[id] == stalled_edges) begin
            latency_checked = latency_checked + 1;
            if (cycle - txn_cycle[id] != 4)
              report_error($sformatf("txn %0d latency %0d edges", id, cycle - txn_cycle[id]));
          end
        end
      end

      // Result registers change only when a valid result advances
      if (!edge_in_reset && !(edge_advanced && sum_valid) && (sum_out !== last_sum_out))
        report_error("sum_out changed without a new result");

      for (int l = 0; l < LANES; l++)
        if (ram_access[l] != expected_access)
          report_error($sformatf("lane %0d SRAM clock edges %0d, expected %0d", l, ram_access[l], expected_access));

      if (scan_out !== 2'b00)
        report_error("scan_out not low");
    end

    last_sum_out = sum_out;
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Inputs that the next edge ignores (stall or reset) get random values, so
  // that a register which loads while frozen is seen in the results.
  task automatic drive_idle();
    code_valid = 1'($urandom);
    code       = $urandom;
    wr_en      = 1'($urandom);
    wr_addr    = $urandom;
    wr_data    = random_centroid();
  endtask

  // A code is driven only for an advancing edge outside reset, at which a
  // pending write lands. The code reads one edge later and sees it.
  function automatic [127:0] lookup(input [7:0] address);
    if (model_write && (model_write_addr == address))
      return model_write_data;
    return codebook[address];
  endfunction

  task automatic drive_code();
    logic [8*LANES-1:0] value;
    logic [127:0]       entry;
    logic [15:0]        centroid;
    logic [15:0]        partial;
    int                 pick;
    value = $urandom;
    for (int l = 0; l < LANES; l++)
      for (int w = 0; w < 8; w++) begin
        entry    = lookup(value[8*l +: 8]);
        centroid = entry[16*w +: 16];
        pick     = $urandom_range(0, 99);
        if (pick < 10)
          partial = 16'h8000;
        else if (pick < 15)
          partial = centroid ^ 16'h8000;
        else
          partial = random_value();
        txn_partial[next_txn][128*l+16*w +: 16] = partial;
        txn_sum[next_txn][128*l+16*w +: 16]     = fp16_add(partial, centroid);
      end
    code_valid = 1'b1;
    code       = value;
    wr_en      = 1'b0;
    wr_addr    = $urandom;
    wr_data    = random_centroid();
  endtask

  task automatic drive_write(input [7:0] address);
    code_valid = 1'b0;
    code       = $urandom;
    wr_en      = 1'b1;
    wr_addr    = address;
    wr_data    = random_centroid();
  endtask

  task automatic drive_none();
    code_valid = 1'b0;
    code       = $urandom;
    wr_en      = 1'b0;
    wr_addr    = $urandom;
    wr_data    = random_centroid();
  endtask

  // The partial sum of the vector in the read slot must be present in the
  // cycle before it is registered, and is random at every other time.
  task automatic drive_sum_in();
    logic [128*LANES-1:0] value;
    for (int v = 0; v < 8 * LANES; v++)
      value[16*v +: 16] = random_value();
    if (model_rst_n_q && !model_stall_q && slot_valid[1])
      value = txn_partial[slot_txn[1]];
    sum_in = value;
  endtask

  int phase_write_share;
  int phase_code_share;
  int phase_stall_share;
  int stall_left = 0;

  task automatic step(input int action, input [7:0] address);
    @(negedge clk);
    if (stall_left > 0) begin
      stall      = 1'b1;
      stall_left = stall_left - 1;
    end
    else if ($urandom_range(0, 99) < phase_stall_share) begin
      stall      = 1'b1;
      stall_left = $urandom_range(0, 5);
    end
    else
      stall = 1'b0;

    if (!model_rst_n_q || model_stall_q)
      drive_idle();
    else if (action == 1)
      drive_write(address);
    else if (action == 2)
      drive_code();
    else
      drive_none();
    drive_sum_in();
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================

  task automatic run_mixed(input int cycles);
    int pick;
    for (int c = 0; c < cycles; c++) begin
      pick = $urandom_range(0, 99);
      if (pick < phase_write_share)
        step(1, $urandom);
      else if (pick < phase_write_share + phase_code_share)
        step(2, 8'd0);
      else
        step(0, 8'd0);
    end
  endtask

  initial begin
    phase_write_share = 0;
    phase_code_share  = 0;
    phase_stall_share = 0;

    // Reset
    repeat (8)
      step(0, 8'd0);
    @(negedge clk);
    rst_n = 1'b1;

    // Codebook load, back to back
    for (int e = 0; e < 256; e++)
      step(1, e[7:0]);

    // Streaming without stall
    phase_code_share = 100;
    run_mixed(200);

    // Writes and reads back to back without stall
    phase_write_share = 30;
    phase_code_share  = 50;
    run_mixed(400);

    // Random stalls
    phase_stall_share = 15;
    run_mixed(4000);

    // Core reset in mid-stream
    @(negedge clk);
    rst_n = 1'b0;
    repeat (6)
      step(2, 8'd0);
    @(negedge clk);
    rst_n = 1'b1;
    run_mixed(1500);

    // Drain
    phase_stall_share = 0;
    stall_left        = 0;
    repeat (12)
      step(0, 8'd0);

    if (checked < 1500)
      report_error($sformatf("only %0d vectors checked", checked));
    if (latency_checked < 200)
      report_error($sformatf("only %0d latencies checked", latency_checked));
    if ((stall_with_write == 0) || (stall_with_read == 0) || (stall_with_valid == 0))
      report_error($sformatf("stall cases not reached: write %0d, read %0d, result %0d",
                             stall_with_write, stall_with_read, stall_with_valid));

    $display("vectors checked %0d, latencies %0d, writes %0d, SRAM accesses %0d, stalled edges %0d",
             checked, latency_checked, writes_done, expected_access, stalled_edges);
    $display("stalled edges with write pending %0d, with read pending %0d, with result valid %0d",
             stall_with_write, stall_with_read, stall_with_valid);
    if (errors != 0)
      $fatal(1, "STAGE TB FAIL: %0d errors", errors);
    $display("STAGE TB PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $fatal(1, "STAGE TB FAIL: watchdog");
  end

endmodule
