// ============================================================================
// top_smoke_tb.sv  Smoke test of the top level, end to end
// ============================================================================

`timescale 1ns/1ps

module top_smoke_tb;

  // ==========================================================================
  // Clocks and device
  // ==========================================================================

  localparam real CLK_HALF = 0.4545;
  localparam real CFG_HALF = 2.0;

  reg clk     = 1'b0;
  reg cfg_clk = 1'b0;

  always #(CLK_HALF) clk = ~clk;

  initial begin
    #1.3;
    forever #(CFG_HALF) cfg_clk = ~cfg_clk;
  end

  reg          rst_n     = 1'b0;
  reg          cfg_rst_n = 1'b0;
  reg          in_valid  = 1'b0;
  reg          in_first  = 1'b0;
  reg  [255:0] in_data   = '0;
  reg          me_ready  = 1'b1;
  reg          reg_req   = 1'b0;
  reg          reg_we    = 1'b0;
  reg  [3:0]   reg_addr  = '0;
  reg  [31:0]  reg_wdata = '0;
  wire         in_ready;
  wire         me_valid;
  wire [511:0] me_data;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire [12:0]  scan_out;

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
    .scan_en   (1'b0),
    .scan_in   (13'd0),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $error("FAIL %s", what);
    end
  endtask

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    #2000000;
    $error("FAIL watchdog");
    $finish;
  end

  // ==========================================================================
  // Number formats
  // ==========================================================================

  // Fixed point with exact values only: centroids are small integers and the
  // scales are 0.5, 1, 1.5 and 2, so every sum and product is exact
  function automatic longint e4m3_fixed(input logic [7:0] s);
    longint v;
    if (s[6:3] == 4'd0) v = longint'(s[2:0]);
    else v = longint'({1'b1, s[2:0]}) << (s[6:3] - 1);
    if (s[7]) v = -v;
    return v;
  endfunction

  function automatic logic [15:0] fixed_fp16(input longint value, input int frac_bits);
    longint unsigned mag;
    int              msb;
    int              expo;
    logic [15:0]     r;
    r = 16'h0000;
    if (value != 0) begin
      mag = (value < 0) ? longint'(-value) : longint'(value);
      msb = 63;
      while (!mag[msb]) msb--;
      expo = msb - frac_bits;
      r = {value < 0, 5'(expo + 15), 10'((mag << (63 - msb)) >> 53)};
    end
    return r;
  endfunction

  // ==========================================================================
  // Codebook model, in stream order
  // ==========================================================================

  int codebook [4][256][8];

  function automatic int centroid_value(int set, int stage, int entry, int w);
    int unsigned h;
    h = (set * 7919 + stage * 104729 + entry * 2654435 + w * 40503) * 2246822519;
    h = h ^ (h >> 15);
    return int'(h % 128) - 64;
  endfunction

  function automatic [127:0] centroid_bits(int set, int stage, int entry);
    logic [127:0] bits;
    for (int w = 0; w < 8; w++) begin
      bits[16*w +: 16] = fixed_fp16(longint'(centroid_value(set, stage, entry, w)), 0);
    end
    return bits;
  endfunction

  // ==========================================================================
  // Ingress driver
  // ==========================================================================

  typedef struct {
    bit           first;
    logic [255:0] data;
    int           group;
  } beat_t;

  beat_t  tx_q [$];
  int     current_group = -1;
  longint accept_cycle [int];
  int     beats_accepted = 0;

  // Inputs change 0.1 ns after a clk edge, so that no input moves on the
  // edge at which the device or its gated clocks sample it
  task automatic load_next_beat();
    beat_t b;
    if (tx_q.size() > 0) begin
      b = tx_q.pop_front();
      in_valid      = 1'b1;
      in_first      = b.first;
      in_data       = b.data;
      current_group = b.group;
    end else begin
      in_valid = 1'b0;
      in_first = 1'b0;
    end
  endtask

  always @(posedge clk) begin
    bit accepted;
    accepted = in_valid && in_ready;
    if (accepted) begin
      beats_accepted++;
      if (current_group >= 0) begin
        accept_cycle[current_group] = cycle;
      end
    end
    #0.1;
    if (accepted || !in_valid) begin
      load_next_beat();
    end
  end

  // ==========================================================================
  // Output monitor
  // ==========================================================================

  typedef struct {
    logic [511:0] data;
    int           group;
    int           beat;
  } expect_t;

  expect_t expect_q [$];
  longint  out_cycle [int];
  int      latency [int];
  int      beats_seen = 0;
  int      mismatches = 0;

  // Sampled at the falling edge: a beat seen here is taken at the next rising
  // edge, whose number is still in cycle
  always @(negedge clk) begin
    if (rst_n && me_valid && me_ready) begin
      expect_t e;
      beats_seen++;
      if (expect_q.size() == 0) begin
        check(1'b0, "output beat with nothing expected");
      end else begin
        e = expect_q.pop_front();
        if (me_data !== e.data) begin
          mismatches++;
          if (mismatches <= 5) begin
            $display("mismatch group %0d beat %0d\n  got  %h\n  want %h", e.group, e.beat, me_data, e.data);
          end
        end
        out_cycle[4*e.group+e.beat] = cycle;
        if (e.beat == 0) begin
          latency[e.group] = int'(cycle - accept_cycle[e.group]);
        end
      end
    end
  end

  // ==========================================================================
  // Packet builders
  // ==========================================================================

  int next_group = 0;

  localparam logic [7:0] SCALES [4] = '{8'h38, 8'h40, 8'h30, 8'h3C};

  function automatic logic [255:0] decode_header(int groups, logic [7:0] scale [16]);
    logic [255:0] h = '0;
    h[255:252] = 4'd1;
    h[251:248] = 4'(groups - 1);
    for (int g = 0; g < 16; g++) begin
      h[8*g +: 8] = scale[g];
    end
    return h;
  endfunction

  // Decode packet; `cut` leaves out the second beat of the last group
  function automatic int send_decode(int groups, bit cut = 1'b0);
    logic [7:0]   scale [16];
    logic [7:0]   code [4][16];
    logic [255:0] b0;
    logic [255:0] b1;
    int           first_group = next_group;
    for (int g = 0; g < 16; g++) begin
      scale[g] = SCALES[$urandom_range(0, 3)];
    end
    tx_q.push_back('{1'b1, decode_header(groups, scale), -1});
    for (int g = 0; g < groups; g++) begin
      for (int k = 0; k < 4; k++) begin
        for (int v = 0; v < 16; v++) begin
          code[k][v] = 8'($urandom);
        end
      end
      for (int v = 0; v < 16; v++) begin
        b0[8*v +: 8]       = code[0][v];
        b0[128+8*v +: 8]   = code[1][v];
        b1[8*v +: 8]       = code[2][v];
        b1[128+8*v +: 8]   = code[3][v];
      end
      tx_q.push_back('{1'b0, b0, -1});
      if (cut && g == groups - 1) begin
        break;
      end
      tx_q.push_back('{1'b0, b1, next_group});
      for (int b = 0; b < 4; b++) begin
        expect_t e;
        e.group = next_group;
        e.beat  = b;
        for (int l = 0; l < 4; l++) begin
          for (int w = 0; w < 8; w++) begin
            int sum = 0;
            for (int k = 0; k < 4; k++) begin
              sum += codebook[k][code[k][4*b+l]][w];
            end
            e.data[128*l+16*w +: 16] = fixed_fp16(longint'(sum) * e4m3_fixed(scale[g]), 9);
          end
        end
        expect_q.push_back(e);
      end
      next_group++;
    end
    return first_group;
  endfunction

  function automatic void send_load(int set, bit pair, int first, int beats, bit enabled = 1'b1);
    logic [255:0] h = '0;
    h[255:252] = 4'd2;
    h[251]     = pair;
    h[247:240] = 8'(first);
    h[232:224] = 9'(beats - 1);
    tx_q.push_back('{1'b1, h, -1});
    for (int i = 0; i < beats; i++) begin
      int entry = 256 * pair + first + i;
      int lower = 2 * (entry / 256);
      tx_q.push_back('{1'b0, {centroid_bits(set, lower + 1, entry % 256), centroid_bits(set, lower, entry % 256)}, -1});
      if (enabled) begin
        for (int w = 0; w < 8; w++) begin
          codebook[lower][entry % 256][w]     = centroid_value(set, lower, entry % 256, w);
          codebook[lower + 1][entry % 256][w] = centroid_value(set, lower + 1, entry % 256, w);
        end
      end
    end
  endfunction

  function automatic void send_raw(bit first, logic [255:0] data);
    tx_q.push_back('{first, data, -1});
  endfunction

  task automatic wait_idle();
    while (tx_q.size() > 0 || in_valid || expect_q.size() > 0) begin
      @(posedge clk);
    end
    repeat (30) @(posedge clk);
  endtask

  // ==========================================================================
  // Register port
  // ==========================================================================

  // Inputs change and outputs are read 0.1 ns after a cfg_clk edge, so
  // ack_edges is the edge at which reg_ack rose, counted from the edge before
  // reg_req rose; reg_req is first seen high at edge 1
  task automatic reg_access(input bit we, input [3:0] addr, input [31:0] wdata,
                            output [31:0] rdata, output int ack_edges);
    @(posedge cfg_clk);
    #0.1;
    reg_we    = we;
    reg_addr  = addr;
    reg_wdata = wdata;
    reg_req   = 1'b1;
    ack_edges = 0;
    do begin
      @(posedge cfg_clk);
      #0.1;
      ack_edges++;
    end while (!reg_ack && ack_edges < 40 && cfg_rst_n);
    rdata   = reg_rdata;
    reg_req = 1'b0;
    if (!cfg_rst_n) begin
      ack_edges = -1;
      wait_cfg_reset_done();
    end else begin
      do begin
        @(posedge cfg_clk);
        #0.1;
      end while (reg_ack);
    end
  endtask

  task automatic reg_read(input [3:0] addr, output [31:0] rdata, input int limit);
    int edges;
    reg_access(1'b0, addr, 32'd0, rdata, edges);
    check(edges >= 3, $sformatf("read 0x%0h: reg_ack rose at edge %0d, before the second after reg_req was seen", addr, edges));
    check(edges <= limit, $sformatf("read 0x%0h: reg_ack rose at edge %0d, limit %0d", addr, edges, limit));
  endtask

  task automatic reg_write(input [3:0] addr, input [31:0] wdata, input int limit);
    int edges;
    logic [31:0] unused;
    reg_access(1'b1, addr, wdata, unused, edges);
    check(edges >= 3 && edges <= limit, $sformatf("write 0x%0h: reg_ack rose at edge %0d, limit %0d", addr, edges, limit));
  endtask

  // ==========================================================================
  // Backpressure pattern
  // ==========================================================================

  bit backpressure = 1'b0;

  initial begin
    wait (backpressure);
    repeat (30) @(posedge clk);
    #0.1;
    me_ready = 1'b0;
    repeat (25) @(posedge clk);
    #0.1;
    me_ready = 1'b1;
    repeat (20) begin
      @(posedge clk);
      #0.1;
      me_ready = 1'($urandom);
    end
    @(posedge clk);
    #0.1;
    me_ready = 1'b1;
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  event   core_reset_go;
  event   cfg_reset_go;
  real    core_reset_delay  = 0.0;
  real    cfg_reset_delay   = 0.0;
  int     core_reset_cycles = 32;
  int     cfg_reset_cycles  = 8;
  longint core_fall         = -1;
  longint core_rise         = -1;
  longint cfg_fall          = -1;
  longint cfg_rise          = -1;
  longint cfg_edges         = 0;
  int     group_base        = 0;
  int     core_window_bad   = 0;
  int     cfg_window_bad    = 0;

  always @(posedge cfg_clk) begin
    cfg_edges <= cfg_edges + 1;
  end

  // In-flight beats are dropped together with the sender's queue
  initial begin
    forever begin
      @(core_reset_go);
      #(core_reset_delay);
      rst_n = 1'b0;
      core_fall = cycle;
      tx_q.delete();
      expect_q.delete();
      in_valid   = 1'b0;
      in_first   = 1'b0;
      group_base = next_group;
      repeat (core_reset_cycles) @(posedge clk);
      #0.1;
      rst_n = 1'b1;
      core_rise = cycle;
    end
  end

  initial begin
    forever begin
      @(cfg_reset_go);
      #(cfg_reset_delay);
      cfg_rst_n = 1'b0;
      cfg_fall  = cfg_edges;
      repeat (cfg_reset_cycles) @(posedge cfg_clk);
      #0.1;
      cfg_rst_n = 1'b1;
      cfg_rise  = cfg_edges;
    end
  end

  // in_ready and me_valid low from the fourth clk edge after rst_n falls
  // until the third after it rises
  always @(negedge clk) begin
    if (core_fall >= 0) begin
      if (cycle - core_fall >= 4 && (core_rise < 0 || cycle - core_rise <= 2)) begin
        if (in_ready !== 1'b0 || me_valid !== 1'b0) begin
          core_window_bad++;
        end
      end
      if (core_rise >= 0 && cycle - core_rise > 2) begin
        core_fall = -1;
        core_rise = -1;
      end
    end
  end

  // reg_ack low from the third cfg_clk edge after cfg_rst_n falls until it rises
  always @(negedge cfg_clk) begin
    if (cfg_fall >= 0) begin
      if (cfg_edges - cfg_fall >= 3 && cfg_rise < 0) begin
        if (reg_ack !== 1'b0) begin
          cfg_window_bad++;
        end
      end
      if (cfg_rise >= 0) begin
        cfg_fall = -1;
        cfg_rise = -1;
      end
    end
  end

  task automatic wait_core_reset_done();
    while (rst_n !== 1'b1 || core_fall >= 0) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic wait_cfg_reset_done();
    while (cfg_rst_n !== 1'b1 || cfg_fall >= 0) begin
      @(posedge cfg_clk);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [31:0] value;
  int          groups_decoded;
  int          first;
  int          stream_first;
  int          stream_last;
  int          gaps;
  int          worst;
  int          before_last;
  int          after_first;
  int          idle;
  int          drops;

  initial begin
    // Both resets, longer than their minimum lengths
    repeat (40) @(posedge clk);
    @(posedge cfg_clk);
    #0.1;
    cfg_rst_n = 1'b1;
    @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    repeat (10) @(posedge clk);
    check(!$isunknown({in_ready, me_valid, reg_ack, scan_out}), "control outputs known after reset");

    // Register file
    reg_read(4'h0, value, 4);
    check(value == 32'h57444543, $sformatf("ID reads %h", value));
    reg_read(4'h1, value, 4);
    check(value == 32'd0, $sformatf("CTRL after reset reads %h", value));
    reg_write(4'h1, 32'hFFFF_FFFF, 4);
    reg_read(4'h1, value, 4);
    check(value == 32'd1, $sformatf("CTRL reads %h after writing ones", value));
    reg_read(4'h3, value, 4);
    check(value == 32'd0, $sformatf("unlisted address reads %h", value));
    reg_read(4'h4, value, 12);
    check(value == 32'd0, $sformatf("GROUP_COUNT after reset reads %h", value));
    repeat (8) @(posedge clk);

    // Codebook set 0, full reload
    send_load(0, 1'b0, 0, 512);
    wait_idle();

    // One group on an idle pipeline
    first = send_decode(1);
    wait_idle();
    check(latency[first] == 19, $sformatf("first-beat latency on idle pipeline %0d, expected 19", latency[first]));

    // Back-to-back packets of 2, 1, 3, 16, 1, 1 groups
    stream_first = send_decode(2);
    void'(send_decode(1));
    void'(send_decode(3));
    void'(send_decode(16));
    void'(send_decode(1));
    stream_last = send_decode(1);
    wait_idle();
    gaps  = 0;
    worst = 0;
    for (int g = stream_first; g <= stream_last; g++) begin
      if (latency[g] > worst) worst = latency[g];
    end
    for (int n = 4 * stream_first + 1; n <= 4 * stream_last + 3; n++) begin
      if (out_cycle[n] != out_cycle[n-1] + 1) gaps++;
    end
    check(latency[stream_first] == 19, $sformatf("first-beat latency of stream %0d, expected 19", latency[stream_first]));
    check(worst <= 26, $sformatf("worst first-beat latency in stream %0d", worst));
    check(gaps == 0, $sformatf("%0d bubbles between output beats of a back-to-back stream", gaps));
    $display("stream of %0d groups: %0d output cycles, worst first-beat latency %0d",
             stream_last - stream_first + 1, int'(out_cycle[4*stream_last+3] - out_cycle[4*stream_first]) + 1, worst);

    // Full reload between decode packets, without gaps
    void'(send_decode(4));
    before_last = next_group - 1;
    send_load(1, 1'b0, 0, 512);
    after_first = send_decode(4);
    wait_idle();
    idle = int'(out_cycle[4*after_first] - out_cycle[4*before_last+3]) - 1;
    $display("full reload: output idle for %0d cycles", idle);
    check(idle <= 516, $sformatf("full reload left the output idle %0d cycles", idle));

    // Pair 1 reload between decode packets, then a partial load
    void'(send_decode(4));
    send_load(2, 1'b1, 0, 256);
    void'(send_decode(4));
    wait_idle();
    send_load(3, 1'b1, 200, 40);
    void'(send_decode(2));
    wait_idle();

    // Pair 0 load between decode packets
    void'(send_decode(4));
    send_load(5, 1'b0, 0, 64);
    void'(send_decode(4));
    wait_idle();

    // Backpressure during a stream
    backpressure = 1'b1;
    void'(send_decode(8));
    void'(send_decode(8));
    wait_idle();

    // Framing errors: unknown kind, cut packet, surplus payload beat
    send_raw(1'b1, {4'd5, 252'd0});
    send_raw(1'b0, '1);
    send_raw(1'b0, '1);
    void'(send_decode(2, 1'b1));
    void'(send_decode(1));
    send_raw(1'b0, '1);
    void'(send_decode(1));
    wait_idle();

    // Load past the last entry, dropped whole
    send_load(7, 1'b1, 200, 57, 1'b0);
    void'(send_decode(2));
    wait_idle();

    // Load refused while LOAD_EN is 0
    reg_write(4'h1, 32'd0, 4);
    repeat (8) @(posedge clk);
    send_load(6, 1'b0, 0, 16, 1'b0);
    void'(send_decode(2));
    wait_idle();

    groups_decoded = next_group;
    check(mismatches == 0, $sformatf("%0d output beats differ from the model", mismatches));
    check(beats_seen == 4 * groups_decoded, $sformatf("%0d output beats for %0d groups", beats_seen, groups_decoded));

    // Core registers
    reg_read(4'h4, value, 12);
    check(value == groups_decoded, $sformatf("GROUP_COUNT %0d, expected %0d", value, groups_decoded));
    reg_read(4'h5, value, 12);
    check(value == 5, $sformatf("LOAD_COUNT %0d, expected 5", value));
    drops = 4;
    reg_read(4'h6, value, 12);
    check(value == drops, $sformatf("DROP_COUNT %0d, expected %0d", value, drops));
    reg_read(4'h7, value, 12);
    check(value > 0, $sformatf("STALL_COUNT %0d after backpressure", value));
    $display("STALL_COUNT %0d", value);
    reg_write(4'h4, 32'd0, 12);
    reg_read(4'h4, value, 12);
    check(value == 0, $sformatf("GROUP_COUNT %0d after clear", value));
    check(scan_out == 13'd0, "scan outputs low in functional mode");

    // Core reset in mid-packet, the sender then goes on with payload beats
    // that look like a load header
    // while the engine refuses a beat
    void'(send_decode(8));
    repeat (22) @(posedge clk);
    #0.1;
    me_ready = 1'b0;
    repeat (8) @(posedge clk);
    #0.1;
    check(me_valid === 1'b1, "a beat is held against me_ready before the core reset");
    core_reset_delay = 0.0;
    -> core_reset_go;
    #1;
    wait_core_reset_done();
    me_ready = 1'b1;
    send_raw(1'b0, {4'd2, 252'd0});
    send_raw(1'b0, {4'd2, 252'd0});
    first = send_decode(2);
    wait_idle();
    reg_read(4'h4, value, 12);
    check(value == next_group - group_base, $sformatf("GROUP_COUNT %0d after core reset, expected %0d", value, next_group - group_base));
    reg_read(4'h6, value, 12);
    check(value == 0, $sformatf("DROP_COUNT %0d after core reset and stray beats", value));
    reg_read(4'h5, value, 12);
    check(value == 0, $sformatf("LOAD_COUNT %0d after core reset", value));

    // Core reset in each phase of a core register read
    for (int i = 0; i < 16; i++) begin
      int edges;
      int earlier;
      void'(send_decode(1));
      wait_idle();
      earlier = next_group - group_base;
      core_reset_delay = 1.0 + i * 2.3;
      -> core_reset_go;
      reg_access(1'b0, 4'h4, 32'd0, value, edges);
      check(edges > 0, $sformatf("core reset after %0.1f ns: read not acknowledged", core_reset_delay));
      check(value == earlier || value == 0, $sformatf("core reset after %0.1f ns: read %0d, expected %0d or 0", core_reset_delay, value, earlier));
      $display("core reset %4.1f ns after reg_req: read %0d (%s), reg_ack at edge %0d",
               core_reset_delay, value, value == 0 ? "after reset" : "before reset", edges);
      wait_core_reset_done();
    end

    // Configuration reset in each phase of a core register read
    for (int i = 0; i < 12; i++) begin
      int edges;
      cfg_reset_delay = 1.0 + i * 2.9;
      -> cfg_reset_go;
      reg_access(1'b0, 4'h4, 32'd0, value, edges);
      wait_cfg_reset_done();
      $display("cfg reset %4.1f ns after reg_req: %s", cfg_reset_delay, edges < 0 ? "abandoned" : "completed");
      reg_read(4'h0, value, 4);
      check(value == 32'h57444543, $sformatf("ID reads %h after configuration reset", value));
      reg_read(4'h4, value, 12);
      check(value == next_group - group_base, $sformatf("GROUP_COUNT %0d after configuration reset, expected %0d", value, next_group - group_base));
    end
    reg_read(4'h1, value, 4);
    check(value == 0, $sformatf("CTRL %0d after configuration reset", value));

    // Both resets at their minimum lengths, then an access and a header at
    // the first opportunity
    reg_write(4'h1, 32'd1, 4);
    core_reset_delay = 0.0;
    cfg_reset_delay  = 0.0;
    -> core_reset_go;
    -> cfg_reset_go;
    repeat (6) @(posedge clk);
    void'(send_decode(2));
    wait_cfg_reset_done();
    reg_read(4'h4, value, 12);
    wait_core_reset_done();
    wait_idle();
    reg_read(4'h4, value, 12);
    check(value == 2, $sformatf("GROUP_COUNT %0d after both resets, expected 2", value));
    reg_read(4'h1, value, 4);
    check(value == 0, $sformatf("CTRL %0d after both resets", value));

    check(core_window_bad == 0, $sformatf("in_ready or me_valid high in %0d core reset cycles", core_window_bad));
    check(cfg_window_bad == 0, $sformatf("reg_ack high in %0d configuration reset cycles", cfg_window_bad));
    check(mismatches == 0, $sformatf("%0d output beats differ from the model after the resets", mismatches));

    $display("top_smoke: %0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL");
    end
    $finish;
  end

endmodule
