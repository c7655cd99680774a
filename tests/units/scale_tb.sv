// ============================================================================
// scale_tb.sv  Directed test of the scale partition
// ============================================================================

`timescale 1ns/1ps

module scale_tb;

  localparam LANES  = 4;
  localparam WIDTH  = 128 * LANES;
  localparam VALUES = 8 * LANES;

  // ==========================================================================
  // Clock, reset and settings
  // ==========================================================================

  reg clk = 1'b0;
  always #0.5 clk = ~clk;

  integer stall_registers;
  integer seed_arg;

  initial begin
    if (!$value$plusargs("stall_regs=%d", stall_registers))
      stall_registers = 2;
    if (!$value$plusargs("seed=%d", seed_arg))
      seed_arg = 1;
  end

  reg [31:0] rng_state = 32'h1234_5678;

  function [31:0] next_random(input [31:0] state);
    reg [31:0] s;
    begin
      s = state;
      s = s ^ (s << 13);
      s = s ^ (s >> 17);
      s = s ^ (s << 5);
      next_random = s;
    end
  endfunction

  // ==========================================================================
  // Device and stall loop
  // ==========================================================================

  reg              rst_n = 1'b0;
  wire             stall;
  reg              src_valid = 1'b0;
  reg  [WIDTH-1:0] src_data = {WIDTH{1'b0}};
  reg  [7:0]       src_scale = 8'd0;
  wire             stall_req;
  wire             me_valid;
  reg              me_ready = 1'b0;
  wire [WIDTH-1:0] me_data;
  wire [1:0]       scan_out;

  wdec_scale #(
    .LANES (LANES)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .stall     (stall),
    .sum_valid (src_valid),
    .sum_in    (src_data),
    .scale     (src_scale),
    .stall_req (stall_req),
    .me_valid  (me_valid),
    .me_ready  (me_ready),
    .me_data   (me_data),
    .scan_en   (1'b0),
    .scan_in   (2'b00),
    .scan_out  (scan_out)
  );

  // stall_req comes back through one or two registers, as the top's stall
  // register and any extra stage would return it
  reg stall_first  = 1'b0;
  reg stall_second = 1'b0;

  always @(posedge clk) begin
    stall_first  <= stall_req;
    stall_second <= stall_first;
  end

  assign stall = (stall_registers == 1) ? stall_first : stall_second;

  // The source stands for the last stage's result register, which registers
  // the same stall on entry and holds its beat while it is high
  reg src_rst_q   = 1'b0;
  reg src_stall_q = 1'b0;

  always @(posedge clk) begin
    src_rst_q <= rst_n;
    if (!src_rst_q)
      src_stall_q <= 1'b0;
    else
      src_stall_q <= stall;
  end

  // ==========================================================================
  // Beat generator and scoreboard
  // ==========================================================================

  // Values have exponent fields 2 to 28 and the scale is 0.5, 1 or 2, so every
  // product is exact and only the exponent field moves
  reg  [WIDTH-1:0] expected_q [$];
  reg  [31:0]      capture_q  [$];
  integer          edge_count = 0;
  integer          errors = 0;
  integer          beats_sent = 0;
  integer          beats_received = 0;
  integer          fifo_peak = 0;
  integer          latency_checks = 0;
  reg              check_latency = 1'b0;
  reg              source_on = 1'b0;
  integer          gap_percent = 0;

  task automatic make_beat(output [WIDTH-1:0] data, output [7:0] code, output [WIDTH-1:0] expected);
    integer v;
    reg [31:0] r;
    reg [4:0]  exponent;
    reg [4:0]  scaled;
    integer    pick;
    begin
      rng_state = next_random(rng_state);
      pick = rng_state % 3;
      code = (pick == 0) ? 8'h30 : ((pick == 1) ? 8'h38 : 8'h40);
      for (v = 0; v < VALUES; v = v + 1) begin
        rng_state = next_random(rng_state);
        r = rng_state;
        exponent = 5'd2 + (r[20:16] % 27);
        scaled = exponent + pick[4:0] - 5'd1;
        data[16*v +: 16] = {r[31], exponent, r[9:0]};
        expected[16*v +: 16] = {r[31], scaled, r[9:0]};
      end
    end
  endtask

  reg [WIDTH-1:0] next_data;
  reg [7:0]       next_code;
  reg [WIDTH-1:0] next_expected;
  reg [WIDTH-1:0] pending_expected;

  // Source: a new beat or a gap at every edge at which the stage advances
  always @(posedge clk) begin
    if (!src_rst_q) begin
      src_valid <= 1'b0;
    end
    else if (!src_stall_q) begin
      if (src_valid) begin
        expected_q.push_back(pending_expected);
        capture_q.push_back(edge_count);
        beats_sent = beats_sent + 1;
      end
      rng_state = next_random(rng_state);
      if (source_on && ((rng_state % 100) >= gap_percent)) begin
        make_beat(next_data, next_code, next_expected);
        src_valid <= 1'b1;
        src_data <= next_data;
        src_scale <= next_code;
        pending_expected = next_expected;
      end
      else begin
        src_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================

  reg             last_refused = 1'b0;
  reg [WIDTH-1:0] last_data;
  reg             last_stall_req = 1'b0;
  reg [WIDTH-1:0] want;
  integer         captured;
  integer         run_length = 0;
  integer         longest_run = 0;
  reg             checks_on = 1'b0;

  task automatic fail(input [8*64-1:0] what);
    begin
      errors = errors + 1;
      if (errors <= 20)
        $display("ERROR edge %0d: %0s", edge_count, what);
    end
  endtask

  always @(posedge clk) begin
    edge_count <= edge_count + 1;

    if (checks_on) begin
      // Control outputs are known once reset has acted
      if ((me_valid !== 1'b0) && (me_valid !== 1'b1))
        fail("me_valid unknown");
      if ((stall_req !== 1'b0) && (stall_req !== 1'b1))
        fail("stall_req unknown");

      // The pipeline and the source freeze on the same edges
      if (dut.stall_q !== src_stall_q)
        fail("stall of the device and of the source differ");

      // FIFO occupancy and the stall request
      if (dut.fifo_count > fifo_peak)
        fifo_peak = dut.fifo_count;
      if (dut.fifo_count > 8)
        fail("FIFO holds more than 8 entries");
      if (last_stall_req && !stall_req && (dut.fifo_count != 0))
        fail("stall_req cleared with entries in the FIFO");
      if (dut.rst_q && (dut.fifo_count != 0) && !stall_req)
        fail("stall_req low while the FIFO holds entries");
      if (dut.rst_q && last_refused && !stall_req)
        fail("stall_req low while a refused beat is held");
      last_stall_req <= stall_req;

      // A refused beat stays in place
      if (last_refused && rst_n && dut.rst_q) begin
        if (!me_valid)
          fail("me_valid fell while the beat was refused");
        if (me_data !== last_data)
          fail("me_data changed while the beat was refused");
      end
      last_refused <= me_valid && !me_ready;
      last_data <= me_data;

      // Transfers against the scoreboard
      if (me_valid && me_ready) begin
        if (expected_q.size() == 0) begin
          fail("beat delivered that was never sent");
        end
        else begin
          want = expected_q.pop_front();
          captured = capture_q.pop_front();
          if (me_data !== want)
            fail("me_data differs from the expected beat");
          if (check_latency) begin
            latency_checks = latency_checks + 1;
            if (edge_count - captured != 4)
              fail("latency from sum_in to me_valid is not 4 edges");
          end
          beats_received = beats_received + 1;
        end
        run_length = run_length + 1;
        if (run_length > longest_run)
          longest_run = run_length;
      end
      else begin
        run_length = 0;
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // The sequence drives rst_n and me_ready just after the falling edge, away
  // from the rising edge at which the device and the checks sample them.

  task automatic wait_edges(input integer count);
    integer n;
    begin
      for (n = 0; n < count; n = n + 1)
        @(negedge clk);
    end
  endtask

  task automatic drain;
    integer n;
    begin
      source_on = 1'b0;
      n = 0;
      while (((expected_q.size() != 0) || src_valid || (dut.fifo_count != 0) || me_valid) && (n < 2000)) begin
        @(negedge clk);
        n = n + 1;
      end
      wait_edges(8);
      if (expected_q.size() != 0)
        fail("beats lost: scoreboard not empty after drain");
      if (stall_req)
        fail("stall_req still high after drain");
    end
  endtask

  task automatic hold_ready_low(input integer cycles);
    begin
      @(negedge clk);
      me_ready = 1'b0;
      wait_edges(cycles);
      me_ready = 1'b1;
    end
  endtask

  integer n;
  integer reset_edge;
  integer first_after_reset;
  integer stream_start;

  initial begin
    wait_edges(1);
    rng_state = 32'h1234_5678 ^ seed_arg;

    // Reset
    rst_n = 1'b0;
    me_ready = 1'b1;
    wait_edges(12);
    checks_on = 1'b1;
    rst_n = 1'b1;
    wait_edges(6);

    // Streaming with me_ready high: one beat per cycle, latency 4
    check_latency = 1'b1;
    gap_percent = 0;
    source_on = 1'b1;
    stream_start = beats_received;
    wait_edges(200);
    source_on = 1'b0;
    wait_edges(10);
    check_latency = 1'b0;
    $display("stream: %0d beats, longest run of transfers %0d, %0d latency checks",
             beats_received - stream_start, longest_run, latency_checks);
    if (longest_run < 190)
      fail("no sustained transfer at one beat per cycle");
    drain();

    // me_ready low for 1, 2 and 10 cycles in a full-rate stream
    source_on = 1'b1;
    wait_edges(20);
    hold_ready_low(1);
    wait_edges(30);
    hold_ready_low(2);
    wait_edges(30);
    hold_ready_low(10);
    wait_edges(40);
    drain();
    $display("ready drops: %0d beats sent, %0d received, FIFO peak %0d",
             beats_sent, beats_received, fifo_peak);

    // Random me_ready and source gaps
    gap_percent = 20;
    source_on = 1'b1;
    for (n = 0; n < 4000; n = n + 1) begin
      @(negedge clk);
      rng_state = next_random(rng_state);
      me_ready = (rng_state % 100) < 65;
    end
    @(negedge clk);
    me_ready = 1'b1;
    drain();
    gap_percent = 0;
    $display("random: %0d beats sent, %0d received, FIFO peak %0d",
             beats_sent, beats_received, fifo_peak);

    // Reset while me_ready is low and beats are held
    source_on = 1'b1;
    wait_edges(20);
    @(negedge clk);
    me_ready = 1'b0;
    wait_edges(15);
    if (!me_valid || !stall_req)
      fail("no held beat ahead of the reset");
    @(negedge clk);
    rst_n = 1'b0;
    source_on = 1'b0;
    reset_edge = edge_count;
    wait_edges(2);
    for (n = 0; n < 10; n = n + 1) begin
      @(negedge clk);
      if (me_valid)
        fail("me_valid high during reset while me_ready is low");
    end
    first_after_reset = beats_sent;
    expected_q.delete();
    capture_q.delete();
    rst_n = 1'b1;
    for (n = 0; n < 10; n = n + 1) begin
      @(negedge clk);
      if (me_valid)
        fail("stale beat after reset");
      if (stall_req && (n > 2))
        fail("stall_req high after reset");
    end
    me_ready = 1'b1;
    source_on = 1'b1;
    wait_edges(100);
    drain();
    $display("reset with me_ready low: me_valid low through reset, %0d beats after it",
             beats_sent - first_after_reset);

    $display("scale_tb: stall registers %0d, %0d beats sent, %0d received, FIFO peak %0d, %0d errors",
             stall_registers, beats_sent, beats_received, fifo_peak, errors);
    if (errors != 0)
      $fatal(1, "SCALE TB FAIL");
    $display("SCALE TB PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $fatal(1, "SCALE TB FAIL: watchdog");
  end

endmodule
