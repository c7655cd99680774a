// ============================================================================
// wdec_tb.sv  Self-checking top-level testbench of the decoder
// ============================================================================

`timescale 1ns/1ps

module wdec_tb;

  // ==========================================================================
  // Limits and register map
  // ==========================================================================

  localparam int          MAX_IN_BEATS       = 8192;
  localparam int          MAX_OUT_BEATS      = 8192;
  localparam string       CASE_DIR           = "tests/cases/";

  localparam logic [31:0] ID_VALUE           = 32'h5744_4543;
  localparam logic [3:0]  ADDR_ID            = 4'h0;
  localparam logic [3:0]  ADDR_CTRL          = 4'h1;
  localparam logic [3:0]  ADDR_GROUP_COUNT   = 4'h4;
  localparam logic [3:0]  ADDR_LOAD_COUNT    = 4'h5;
  localparam logic [3:0]  ADDR_DROP_COUNT    = 4'h6;
  localparam logic [3:0]  ADDR_STALL_COUNT   = 4'h7;

  localparam longint      FIRST_BEAT_LATENCY = 19;
  localparam int          WORST_LATENCY      = 26;
  localparam int          LATENCY_LIMIT      = 28;
  localparam int          RELOAD_IDLE_LIMIT  = 516;
  localparam longint      LOAD_SETTLE_CYCLES = 32;
  localparam longint      CALM_CYCLES        = 24;

  localparam longint      ACK_MIN_EDGES      = 2;
  localparam int          CFG_ACK_CYCLES     = 4;
  localparam int          CORE_ACK_CYCLES    = 12;
  localparam int          LOAD_EN_CYCLES     = 4;

  localparam longint      CORE_RESET_CLK     = 32;
  localparam longint      CORE_RESET_CFG     = 6;
  localparam longint      CFG_RESET_CFG      = 8;
  localparam longint      CFG_RESET_CLK      = 8;

  localparam longint      CLK_START_PS       = 500;
  localparam longint      CFG_START_PS       = 1370;
  localparam longint      CFG_HALF_PS        = 2000;
  localparam int          CFG_JITTER_PS      = 12;
  localparam longint      EDGE_GUARD_PS      = 8;

  localparam int          SINK_READY         = 0;
  localparam int          SINK_DROPS         = 1;
  localparam int          SINK_HOLD          = 2;

  localparam int          PREP_RESET         = 0;
  localparam int          PREP_CLEAR         = 1;
  localparam int          PREP_NONE          = 2;

  localparam int          RNG_MAIN           = 0;
  localparam int          RNG_INGRESS        = 1;
  localparam int          RNG_SINK           = 2;
  localparam int          RNG_REG            = 3;
  localparam int          RNG_CLOCK          = 4;
  localparam int          RNG_SCAN           = 5;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         cfg_clk;
  logic         cfg_rst_n;
  logic         in_valid;
  wire          in_ready;
  logic         in_first;
  logic [255:0] in_data;
  wire          me_valid;
  logic         me_ready;
  wire  [511:0] me_data;
  logic         reg_req;
  wire          reg_ack;
  logic         reg_we;
  logic [3:0]   reg_addr;
  logic [31:0]  reg_wdata;
  wire  [31:0]  reg_rdata;
  logic         scan_en;
  logic [12:0]  scan_in;
  wire  [12:0]  scan_out;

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
  // Reporting
  // ==========================================================================

  string test_name = "";
  string step_name = "start";
  int    error_count = 0;

  function automatic void check_fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("[%0.3f ns] ERROR %s: %s", $realtime, step_name, message);
    if (error_count == 200) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, error_count);
      $error("stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  task automatic bench_abort(string message);
    $display("[%0.3f ns] ERROR %s: %s", $realtime, step_name, message);
    $display("BENCH FAIL %s: %0d errors before this one", test_name, error_count);
    $error("%s", message);
    $finish;
  endtask

  task automatic set_step(string name);
    step_name = name;
    $display("[%0.3f ns] step %s", $realtime, name);
  endtask

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // One xorshift stream per process keeps each sequence independent of the
  // order in which the simulator wakes processes.
  int unsigned rng_state [6];
  bit          rng_ready = 1'b0;

  task automatic seed_random(int seed);
    for (int s = 0; s < 6; s++) begin
      rng_state[s] = 32'h9E37_79B9 * unsigned'(seed + 1) + 32'h7F4A_7C15 * unsigned'(s + 1);
      if (rng_state[s] == 0)
        rng_state[s] = 32'h2545_F491;
    end
    rng_ready = 1'b1;
  endtask

  function automatic int unsigned rnd(int stream);
    int unsigned x;
    x = rng_state[stream];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    rng_state[stream] = x;
    return x;
  endfunction

  function automatic int rnd_range(int stream, int low, int high);
    int unsigned span;
    span = unsigned'(high - low + 1);
    return low + int'(rnd(stream) % span);
  endfunction

  function automatic bit rnd_percent(int stream, int percent);
    return rnd_range(stream, 0, 99) < percent;
  endfunction

  function automatic logic [255:0] rnd_beat(int stream);
    logic [255:0] value;
    for (int k = 0; k < 8; k++)
      value[32*k +: 32] = rnd(stream);
    return value;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  longint clk_period_ps = 0;
  longint clk_high_ps   = 0;

  initial begin : core_clock
    real period_ns;
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_period_ps = longint'($rtoi(period_ns * 1000.0 + 0.5));
    clk_high_ps   = clk_period_ps / 2;
    clk = 1'b0;
    #(CLK_START_PS / 1000.0);
    forever begin
      clk = 1'b1;
      #(clk_high_ps / 1000.0);
      clk = 1'b0;
      #((clk_period_ps - clk_high_ps) / 1000.0);
    end
  end

  function automatic bit near_clk_edge(longint time_ps);
    longint offset;
    if (time_ps < CLK_START_PS - EDGE_GUARD_PS)
      return 1'b0;
    offset = (time_ps - CLK_START_PS + clk_period_ps) % clk_period_ps;
    return offset < EDGE_GUARD_PS ||
           clk_period_ps - offset < EDGE_GUARD_PS ||
           (offset > clk_high_ps - EDGE_GUARD_PS && offset < clk_high_ps + EDGE_GUARD_PS);
  endfunction

  // The configuration clock keeps every edge a few picoseconds away from a
  // core clock edge, so that a signal launched on one clock never changes on
  // an edge of the other and edge counts stay exact. Each half period varies
  // by up to 12 ps, so that no period is more than 0.6% off.
  initial begin : config_clock
    longint now_ps;
    longint half_ps;
    cfg_clk = 1'b0;
    wait (clk_period_ps > 0 && rng_ready);
    now_ps = CFG_START_PS;
    #(now_ps / 1000.0);
    forever begin
      cfg_clk = ~cfg_clk;
      do
        half_ps = CFG_HALF_PS + longint'(rnd_range(RNG_CLOCK, -CFG_JITTER_PS, CFG_JITTER_PS));
      while (near_clk_edge(now_ps + half_ps));
      now_ps += half_ps;
      #(half_ps / 1000.0);
    end
  end

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [259:0] case_in       [MAX_IN_BEATS];
  logic [527:0] case_out      [MAX_OUT_BEATS];
  logic [31:0]  case_counts   [3];
  string        case_name = "";
  int           case_in_count = 0;
  int           case_out_count = 0;
  int           case_groups = 0;
  int           out_upto      [MAX_IN_BEATS];
  bit           is_load_beat  [MAX_IN_BEATS];
  bit           is_first_code [MAX_IN_BEATS];
  longint       accept_cycle  [MAX_IN_BEATS];
  longint       present_cycle [MAX_OUT_BEATS];
  longint       out_cycle     [MAX_OUT_BEATS];
  int           full_reloads  [$];

  task automatic require_file(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      bench_abort($sformatf("case file %s cannot be read", path));
    $fclose(fd);
  endtask

  function automatic int expected_before(int index);
    return index <= 0 ? 0 : out_upto[index - 1];
  endfunction

  // A case is read once and may be repeated back to back in memory, so that
  // the same stream can follow itself without a gap (full reload between
  // decode packets).
  logic [259:0] one_in     [MAX_IN_BEATS];
  logic [527:0] one_out    [MAX_OUT_BEATS];
  logic [31:0]  one_counts [3];

  task automatic load_case(string name, int repeats = 1);
    int           in_count;
    int           out_count;
    int           kind;
    int           groups;
    int           code_beats;
    int           k;
    string        path;

    case_name = name;
    foreach (one_in[i])
      one_in[i] = '1;
    foreach (one_out[i])
      one_out[i] = '1;
    foreach (one_counts[i])
      one_counts[i] = '1;

    path = {CASE_DIR, name, ".in.hex"};
    require_file(path);
    $readmemh(path, one_in);
    path = {CASE_DIR, name, ".out.hex"};
    require_file(path);
    $readmemh(path, one_out);
    path = {CASE_DIR, name, ".counts.hex"};
    require_file(path);
    $readmemh(path, one_counts);

    in_count = 0;
    while (in_count < MAX_IN_BEATS && one_in[in_count][259:256] != 4'hF)
      in_count++;
    out_count = 0;
    while (out_count < MAX_OUT_BEATS && one_out[out_count][527:512] != 16'hFFFF)
      out_count++;
    if (in_count == 0 || in_count * repeats >= MAX_IN_BEATS || out_count * repeats >= MAX_OUT_BEATS)
      bench_abort($sformatf("case %s has %0d input and %0d output beats, outside the bench's range",
                            name, in_count, out_count));
    if (one_counts[2] === '1)
      bench_abort($sformatf("case %s: counts file has fewer than three lines", name));
    if (out_count % 4 != 0)
      bench_abort($sformatf("case %s: %0d output beats is not a whole number of groups", name, out_count));

    // Repeated stream
    case_in_count  = in_count * repeats;
    case_out_count = out_count * repeats;
    case_groups    = case_out_count / 4;
    for (int r = 0; r < repeats; r++) begin
      for (int i = 0; i < in_count; i++)
        case_in[r * in_count + i] = one_in[i];
      for (int i = 0; i < out_count; i++) begin
        case_out[r * out_count + i] = one_out[i];
        case_out[r * out_count + i][527:512] = one_out[i][527:512] + 16'(r * in_count);
      end
    end
    for (int c = 0; c < 3; c++)
      case_counts[c] = one_counts[c] * repeats;

    // Output order and completing beats
    for (int i = 0; i < case_out_count; i++) begin
      if (int'(case_out[i][527:512]) >= case_in_count)
        bench_abort($sformatf("case %s: output beat %0d names ingress beat %0d past the end",
                              name, i, case_out[i][527:512]));
      if (i > 0 && case_out[i][527:512] < case_out[i-1][527:512])
        bench_abort($sformatf("case %s: output beat %0d is out of order", name, i));
      if (i % 4 != 0 && case_out[i][527:512] != case_out[i-1][527:512])
        bench_abort($sformatf("case %s: group of output beat %0d is split", name, i));
    end
    k = 0;
    for (int i = 0; i < case_in_count; i++) begin
      while (k < case_out_count && int'(case_out[k][527:512]) <= i)
        k++;
      out_upto[i] = k;
    end

    // Packet framing seen by the bench
    kind = 0;
    groups = 0;
    code_beats = 0;
    full_reloads.delete();
    for (int i = 0; i < case_in_count; i++) begin
      is_load_beat[i]  = 1'b0;
      is_first_code[i] = 1'b0;
      accept_cycle[i]  = -1;
      if (case_in[i][256]) begin
        kind = int'(case_in[i][255:252]);
        groups = int'(case_in[i][251:248]) + 1;
        code_beats = 0;
        if (kind == 2) begin
          is_load_beat[i] = 1'b1;
          if (case_in[i][251] == 1'b0 && case_in[i][247:240] == 8'd0 && case_in[i][232:224] == 9'd511)
            full_reloads.push_back(i);
        end
      end else if (kind == 2) begin
        is_load_beat[i] = 1'b1;
      end else if (kind == 1 && code_beats < 2 * groups) begin
        is_first_code[i] = (code_beats % 2 == 0);
        code_beats++;
      end
    end
    for (int i = 0; i < case_out_count; i++) begin
      present_cycle[i] = -1;
      out_cycle[i]     = -1;
    end
    $display("[%0.3f ns] case %s x%0d: %0d ingress beats, %0d output beats, counts %0d %0d %0d",
             $realtime, name, repeats, case_in_count, case_out_count,
             case_counts[0], case_counts[1], case_counts[2]);
  endtask

  // ==========================================================================
  // Core clock monitor
  // ==========================================================================

  // Outputs are sampled at the falling edge, half a cycle after they change,
  // and judged at the next rising edge together with the bench's inputs.
  logic         s_in_ready;
  logic         s_me_valid;
  logic [511:0] s_me_data;
  logic [12:0]  s_scan_out;

  always @(negedge clk) begin
    s_in_ready = in_ready;
    s_me_valid = me_valid;
    s_me_data  = me_data;
    s_scan_out = scan_out;
  end

  longint cycle = 0;
  bit     core_checking = 1'b0;
  int     core_low_edges = 0;
  int     core_high_edges = 0;
  bit     core_reset_acting = 1'b0;
  bit     core_quiet = 1'b0;

  int     drv_index = -1;
  bit     drv_filler = 1'b0;
  longint in_accepts = 0;
  longint custom_cycles [$];
  longint last_load_cycle = -1000000;
  bit     skip_to_header = 1'b0;
  int     resume_from = 0;

  int     exp_ptr = 0;
  int     exp_avail = 0;
  bit     head_shown = 1'b0;
  longint out_beats = 0;
  longint first_out_cycle = -1;
  longint last_out_cycle = -1;
  longint refusals = 0;
  bit     refused_prev = 1'b0;
  logic [511:0] refused_data;
  longint refusal_start = -1;
  bit     capture_on = 1'b0;
  logic [511:0] captured [$];

  int     latency_max = 0;
  int     latency_max_calm = 0;
  longint latency_calm_beats = 0;
  longint ready_high_from = -1000000;
  longint calm_cycles = 1000000;
  bit     model_on = 1'b0;
  longint model_prev = -1000000;
  longint model_groups = 0;
  longint model_isolated = 0;

  function automatic string weight_diff(logic [511:0] seen, logic [511:0] expected);
    string text;
    int    shown;
    text = "";
    shown = 0;
    for (int w = 0; w < 32; w++) begin
      if (seen[16*w +: 16] !== expected[16*w +: 16] && shown < 4) begin
        text = {text, $sformatf(" lane %0d weight %0d: %04h expected %04h;", w / 8, w % 8,
                                seen[16*w +: 16], expected[16*w +: 16])};
        shown++;
      end
    end
    return text;
  endfunction

  function automatic void reset_case_stats();
    out_beats          = 0;
    first_out_cycle    = -1;
    last_out_cycle     = -1;
    refusals           = 0;
    latency_max        = 0;
    latency_max_calm   = 0;
    latency_calm_beats = 0;
    model_prev         = -1000000;
    model_groups       = 0;
    model_isolated     = 0;
    exp_ptr            = 0;
    exp_avail          = 0;
    head_shown         = 1'b0;
    resume_from        = 0;
  endfunction

  function automatic void take_beat();
    int     index;
    int     latency;
    longint expected_cycle;
    index = int'(case_out[exp_ptr][527:512]);
    if (s_me_data !== case_out[exp_ptr][511:0]) begin
      check_fail($sformatf("case %s output beat %0d (group %0d beat %0d, completed by ingress beat %0d) differs:%s",
                           case_name, exp_ptr, exp_ptr / 4, exp_ptr % 4, index,
                           weight_diff(s_me_data, case_out[exp_ptr][511:0])));
    end
    if (accept_cycle[index] < 0) begin
      check_fail($sformatf("case %s output beat %0d delivered before ingress beat %0d was taken",
                           case_name, exp_ptr, index));
    end else begin
      latency = int'(present_cycle[exp_ptr] - accept_cycle[index]);
      if (latency > latency_max)
        latency_max = latency;
      // Groups completed once the engine has been ready for a while
      if (accept_cycle[index] > ready_high_from + calm_cycles) begin
        latency_calm_beats++;
        if (latency > latency_max_calm)
          latency_max_calm = latency;
      end

      // Expected presentation with the engine always ready and no load in progress
      if (model_on && accept_cycle[index] > last_load_cycle + LOAD_SETTLE_CYCLES) begin
        if (exp_ptr % 4 == 0) begin
          expected_cycle = accept_cycle[index] + FIRST_BEAT_LATENCY;
          if (model_prev + 1 > expected_cycle)
            expected_cycle = model_prev + 1;
          else
            model_isolated++;
          model_groups++;
        end else begin
          expected_cycle = model_prev + 1;
        end
        if (present_cycle[exp_ptr] != expected_cycle)
          check_fail($sformatf("case %s output beat %0d (group %0d beat %0d) presented at cycle %0d, expected %0d (group completed at cycle %0d, latency %0d)",
                               case_name, exp_ptr, exp_ptr / 4, exp_ptr % 4, present_cycle[exp_ptr],
                               expected_cycle, accept_cycle[index], latency));
      end
    end
    model_prev = present_cycle[exp_ptr];
    out_cycle[exp_ptr] = cycle;
    if (first_out_cycle < 0)
      first_out_cycle = cycle;
    last_out_cycle = cycle;
    out_beats++;
    exp_ptr++;
    head_shown = 1'b0;
  endfunction

  always @(posedge clk) begin
    bit quiet_before;
    cycle++;
    quiet_before = core_quiet;

    // Core reset edges
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges == 1)
        skip_to_header = 1'b1;
      if (core_low_edges >= 4)
        core_reset_acting = 1'b1;
    end else begin
      if (core_high_edges < 1000000)
        core_high_edges++;
      core_low_edges = 0;
      if (core_high_edges > 2)
        core_reset_acting = 1'b0;
    end

    if (core_checking && quiet_before) begin
      if (s_in_ready !== 1'b0)
        check_fail("in_ready not low while the core reset is in effect");
      if (s_me_valid !== 1'b0)
        check_fail("me_valid not low while the core reset is in effect");
    end
    if (core_checking && ($isunknown(s_in_ready) || $isunknown(s_me_valid)))
      check_fail($sformatf("in_ready %b, me_valid %b after reset", s_in_ready, s_me_valid));

    // Ingress transfer at this edge
    if (in_valid && s_in_ready && core_checking) begin
      in_accepts++;
      if (drv_filler)
        check_fail("bench filler beat was transferred");
      if (drv_index >= 0) begin
        accept_cycle[drv_index] = cycle;
        if (is_load_beat[drv_index])
          last_load_cycle = cycle;
        if (!skip_to_header) begin
          exp_avail = out_upto[drv_index];
        end else if (in_first && rst_n) begin
          skip_to_header = 1'b0;
          exp_ptr        = expected_before(drv_index);
          exp_avail      = out_upto[drv_index];
          resume_from    = exp_ptr;
          head_shown     = 1'b0;
          model_prev     = -1000000;
        end
      end else begin
        custom_cycles.push_back(cycle);
        if (skip_to_header && in_first && rst_n)
          skip_to_header = 1'b0;
      end
    end

    // Output beat at this edge
    if (core_checking) begin
      if (s_me_valid) begin
        if (capture_on) begin
          if (me_ready)
            captured.push_back(s_me_data);
        end else if (exp_ptr >= exp_avail) begin
          check_fail($sformatf("me_valid high with no beat expected (case %s, %0d of %0d beats taken)",
                               case_name, exp_ptr, case_out_count));
        end else begin
          if (!head_shown) begin
            head_shown = 1'b1;
            present_cycle[exp_ptr] = cycle;
          end
          if (me_ready)
            take_beat();
        end
      end

      // A refused beat stays
      if (refused_prev && rst_n) begin
        if (!s_me_valid)
          check_fail("me_valid fell before the beat was taken");
        else if (s_me_data !== refused_data)
          check_fail("me_data changed while the beat was refused");
      end
      if (s_me_valid && !me_ready && rst_n && !refused_prev)
        refusal_start = cycle;
      refused_prev = s_me_valid && !me_ready && rst_n;
      refused_data = s_me_data;
      if (s_me_valid && !me_ready)
        refusals++;

      if (s_scan_out !== 13'd0)
        check_fail($sformatf("scan_out is %04h while scan_en is low", s_scan_out));
    end

    // The reset has taken hold: nothing accepted before it may appear
    if (!rst_n && core_low_edges == 4) begin
      exp_ptr      = exp_avail;
      head_shown   = 1'b0;
      refused_prev = 1'b0;
      model_prev   = -1000000;
    end
    if (!rst_n && core_low_edges >= 4)
      core_checking = 1'b1;

    core_quiet = (!rst_n && core_low_edges >= 4) || (rst_n && core_reset_acting && core_high_edges <= 2);
  end

  // ==========================================================================
  // Register port monitor
  // ==========================================================================

  logic        s_reg_ack;
  logic [31:0] s_reg_rdata;

  always @(negedge cfg_clk) begin
    s_reg_ack   = reg_ack;
    s_reg_rdata = reg_rdata;
  end

  longint      cfg_cycle = 0;
  bit          cfg_checking = 1'b0;
  int          cfg_low_edges = 0;
  int          cfg_high_edges = 0;
  bit          cfg_reset_acting = 1'b0;
  bit          cfg_quiet = 1'b0;
  bit          ack_prev = 1'b0;
  bit          req_prev = 1'b0;
  bit          req_read = 1'b0;
  longint      req_seen_edge = -1;
  longint      req_low_edge = -1;
  logic [31:0] held_rdata;
  int          ack_edges_min = 1000;

  always @(posedge cfg_clk) begin
    bit     quiet_before;
    bit     exempt;
    longint edge_before;
    cfg_cycle++;
    quiet_before = cfg_quiet;
    edge_before  = cfg_cycle - 1;

    if (!cfg_rst_n) begin
      cfg_low_edges++;
      cfg_high_edges = 0;
      if (cfg_low_edges >= 4)
        cfg_reset_acting = 1'b1;
    end else begin
      if (cfg_high_edges < 1000000)
        cfg_high_edges++;
      cfg_low_edges = 0;
      if (cfg_high_edges > 2)
        cfg_reset_acting = 1'b0;
    end
    exempt = !cfg_rst_n || cfg_reset_acting;

    if (cfg_checking) begin
      if (quiet_before && s_reg_ack !== 1'b0)
        check_fail("reg_ack not low while the configuration reset is in effect");
      if ($isunknown(s_reg_ack))
        check_fail("reg_ack unknown after reset");

      // s_reg_ack is the level after the previous edge
      if (s_reg_ack && !ack_prev && !exempt) begin
        if (req_seen_edge < 0 || (req_low_edge >= req_seen_edge && req_low_edge <= edge_before)) begin
          check_fail("reg_ack rose without a pending reg_req");
        end else begin
          if (edge_before - req_seen_edge < ACK_MIN_EDGES)
            check_fail($sformatf("reg_ack rose %0d cfg_clk edges after reg_req was seen high",
                                 edge_before - req_seen_edge));
          if (int'(edge_before - req_seen_edge) < ack_edges_min)
            ack_edges_min = int'(edge_before - req_seen_edge);
        end
      end
      if (!s_reg_ack && ack_prev && !exempt) begin
        if (req_low_edge < req_seen_edge || req_low_edge > edge_before)
          check_fail("reg_ack fell while reg_req was still high");
      end
      if (s_reg_ack && ack_prev && req_read && !exempt && s_reg_rdata !== held_rdata)
        check_fail($sformatf("reg_rdata changed from %08h to %08h while reg_ack was high",
                             held_rdata, s_reg_rdata));
    end
    held_rdata = s_reg_rdata;
    ack_prev   = s_reg_ack;

    // Request level seen at this edge
    if (reg_req && !req_prev) begin
      req_seen_edge = cfg_cycle;
      req_read      = !reg_we;
    end
    if (!reg_req && req_prev)
      req_low_edge = cfg_cycle;
    req_prev = reg_req;

    if (!cfg_rst_n && cfg_low_edges >= 4)
      cfg_checking = 1'b1;
    cfg_quiet = (!cfg_rst_n && cfg_low_edges >= 4) || (cfg_rst_n && cfg_reset_acting && cfg_high_edges <= 2);
  end

  // ==========================================================================
  // Output sink
  // ==========================================================================

  int sink_mode = SINK_READY;
  int sink_drop_percent = 12;
  int sink_drop_left = 0;

  initial begin : output_sink
    bit was_ready;
    me_ready = 1'b0;
    forever begin
      @(negedge clk);
      was_ready = me_ready;
      case (sink_mode)
        SINK_READY: me_ready = 1'b1;
        SINK_HOLD:  me_ready = 1'b0;
        default: begin
          if (sink_drop_left > 0) begin
            me_ready = 1'b0;
            sink_drop_left--;
          end else if (rnd_percent(RNG_SINK, sink_drop_percent)) begin
            me_ready = 1'b0;
            case (rnd_range(RNG_SINK, 0, 19))
              0:          sink_drop_left = rnd_range(RNG_SINK, 12, 40);
              1, 2, 3, 4: sink_drop_left = rnd_range(RNG_SINK, 3, 11);
              default:    sink_drop_left = rnd_range(RNG_SINK, 0, 2);
            endcase
          end else begin
            me_ready = 1'b1;
          end
        end
      endcase
      if (me_ready && !was_ready)
        ready_high_from = cycle + 1;
    end
  end

  // ==========================================================================
  // Ingress driver
  // ==========================================================================

  int     gap_percent = 0;
  int     gap_max = 1;
  bit     rude_sender = 1'b0;
  bit     ingress_stop = 1'b0;
  bit     ingress_busy = 1'b0;
  longint gaps_in_group = 0;
  longint gaps_total = 0;

  task automatic drive_filler(bit may_be_valid);
    in_valid   = may_be_valid ? rnd(RNG_INGRESS) % 2 == 1 : 1'b0;
    in_first   = rnd(RNG_INGRESS) % 2 == 1;
    in_data    = rnd_beat(RNG_INGRESS);
    drv_index  = -1;
    drv_filler = 1'b1;
  endtask

  task automatic wait_expected(int count, string what);
    int     last;
    longint still;
    last  = exp_ptr;
    still = 0;
    while (exp_ptr < count) begin
      @(negedge clk);
      if (exp_ptr != last) begin
        last  = exp_ptr;
        still = 0;
      end else if (++still > 6000) begin
        bench_abort($sformatf("%s: no output beat for %0d cycles, %0d of %0d beats of case %s taken",
                              what, still, exp_ptr, count, case_name));
      end
    end
  endtask

  task automatic barrier(int index);
    drive_filler(1'b0);
    wait_expected(expected_before(index), $sformatf("barrier before beat %0d", index));
    reg_write(ADDR_CTRL, {31'd0, case_in[index][258]});
    repeat (LOAD_EN_CYCLES + 2) @(negedge clk);
  endtask

  // Sends ingress beats first..last of the loaded case. The bus holds a beat
  // until it is taken, unless the rude sender withdraws it in cycles where
  // in_ready is low, which the design must tolerate.
  task automatic send_beats(int first, int last);
    int     i;
    int     gap_left;
    bit     barrier_done;
    longint seen;
    longint still;
    ingress_busy = 1'b1;
    i            = first;
    gap_left     = 0;
    barrier_done = 1'b0;
    still        = 0;
    @(negedge clk);
    seen = in_accepts;
    while (i <= last && !ingress_stop) begin
      if (!barrier_done) begin
        barrier_done = 1'b1;
        if (case_in[i][257])
          barrier(i);
      end
      if (gap_left > 0) begin
        gap_left--;
        drive_filler(1'b0);
      end else if (rude_sender && !in_ready) begin
        drive_filler(1'b1);
      end else begin
        in_valid   = 1'b1;
        in_first   = case_in[i][256];
        in_data    = case_in[i][255:0];
        drv_index  = i;
        drv_filler = 1'b0;
      end
      @(negedge clk);
      if (in_accepts != seen) begin
        seen = in_accepts;
        if (rnd_percent(RNG_INGRESS, gap_percent) || (is_first_code[i] && gap_percent > 0 && rnd_percent(RNG_INGRESS, 40)))
          gap_left = rnd_range(RNG_INGRESS, 1, gap_max);
        if (gap_left > 0) begin
          gaps_total++;
          if (is_first_code[i])
            gaps_in_group++;
        end
        i++;
        barrier_done = 1'b0;
        still = 0;
      end else if (++still > 6000) begin
        bench_abort($sformatf("ingress beat %0d of case %s not taken for %0d cycles", i, case_name, still));
      end
    end
    drive_filler(1'b0);
    ingress_busy = 1'b0;
  endtask

  // Bench-made beats outside any case
  task automatic send_custom(logic [256:0] beats [$]);
    int     i;
    longint seen;
    longint still;
    ingress_busy = 1'b1;
    i = 0;
    still = 0;
    @(negedge clk);
    seen = in_accepts;
    while (i < beats.size() && !ingress_stop) begin
      in_valid   = 1'b1;
      in_first   = beats[i][256];
      in_data    = beats[i][255:0];
      drv_index  = -1;
      drv_filler = 1'b0;
      @(negedge clk);
      if (in_accepts != seen) begin
        seen = in_accepts;
        i++;
        still = 0;
      end else if (++still > 6000) begin
        bench_abort($sformatf("bench beat %0d not taken for %0d cycles", i, still));
      end
    end
    drive_filler(1'b0);
    ingress_busy = 1'b0;
  endtask

  // Bench-made packets
  function automatic logic [256:0] decode_header(int groups, logic [7:0] scale);
    logic [255:0] beat;
    beat          = '0;
    beat[255:252] = 4'd1;
    beat[251:248] = 4'(groups - 1);
    for (int g = 0; g < groups; g++)
      beat[8*g +: 8] = scale;
    return {1'b1, beat};
  endfunction

  // Planes 0 and 1 of vector v name entry first + v, planes 2 and 3 entry 0
  function automatic logic [256:0] code_beat(bit upper_planes, int first);
    logic [255:0] beat;
    beat = '0;
    if (!upper_planes)
      for (int v = 0; v < 16; v++) begin
        beat[8*v +: 8]       = 8'(first + v);
        beat[128 + 8*v +: 8] = 8'(first + v);
      end
    return {1'b0, beat};
  endfunction

  function automatic logic [256:0] load_header(bit pair, int first, int beats);
    logic [255:0] beat;
    beat          = '0;
    beat[255:252] = 4'd2;
    beat[251]     = pair;
    beat[247:240] = 8'(first);
    beat[232:224] = 9'(beats - 1);
    return {1'b1, beat};
  endfunction

  // ==========================================================================
  // Register transfers
  // ==========================================================================

  int     xfer_phase = 0;
  longint xfer_req_cycle = 0;
  longint xfer_ack_cycle = 0;

  function automatic bit is_cfg_register(logic [3:0] addr);
    return addr == ADDR_ID || addr == ADDR_CTRL;
  endfunction

  function automatic bit is_core_register(logic [3:0] addr);
    return addr >= ADDR_GROUP_COUNT && addr <= ADDR_STALL_COUNT;
  endfunction

  function automatic bit core_running();
    return rst_n && !core_reset_acting;
  endfunction

  task automatic reg_idle_inputs();
    reg_we    = rnd(RNG_REG) % 2 == 1;
    reg_addr  = 4'(rnd(RNG_REG));
    reg_wdata = rnd(RNG_REG);
  endtask

  // One four-phase transfer. It ends when reg_ack has been seen low after
  // the request fell, or when a configuration reset abandons it. A hold of
  // -1 keeps the request up for a random 0 to 2 cycles after the ack.
  task automatic reg_transfer_body(input bit write, input logic [3:0] addr, input logic [31:0] wdata,
                                   output logic [31:0] rdata, output bit acked, input int hold);
    int  waited;
    int  limit;
    bit  late_reported;
    bit  raised_in_reset;

    acked = 1'b0;
    rdata = '0;
    @(negedge cfg_clk);
    while (reg_ack || !cfg_rst_n)
      @(negedge cfg_clk);
    reg_we          = write;
    reg_addr        = addr;
    reg_wdata       = wdata;
    reg_req         = 1'b1;
    xfer_phase      = 1;
    xfer_req_cycle  = cycle;
    raised_in_reset = core_reset_acting && !rst_n;
    limit           = is_cfg_register(addr) ? CFG_ACK_CYCLES : CORE_ACK_CYCLES;
    waited          = 0;
    late_reported   = 1'b0;

    // Request phase
    forever begin
      @(negedge cfg_clk);
      if (!cfg_rst_n) begin
        reg_req    = 1'b0;
        xfer_phase = 0;
        while (!cfg_rst_n)
          @(negedge cfg_clk);
        return;
      end
      if (reg_ack)
        break;
      if (!is_cfg_register(addr) && !core_running())
        waited = 0;
      else
        waited++;
      if (waited > limit && !late_reported) begin
        late_reported = 1'b1;
        check_fail($sformatf("register %0h: no reg_ack %0d cfg_clk cycles after the request", addr, limit));
      end
      if (waited > limit + 100)
        bench_abort($sformatf("register %0h: reg_ack never rose", addr));
    end
    rdata          = reg_rdata;
    acked          = 1'b1;
    xfer_ack_cycle = cycle;
    xfer_phase     = 2;
    if (is_core_register(addr) && raised_in_reset && !rst_n)
      check_fail($sformatf("register %0h: access raised during the core reset was acknowledged before it ended", addr));

    // Acknowledge phase
    if (hold < 0)
      hold = rnd_range(RNG_REG, 0, 2);
    repeat (hold) begin
      @(negedge cfg_clk);
      if (!cfg_rst_n) begin
        reg_req    = 1'b0;
        xfer_phase = 0;
        while (!cfg_rst_n)
          @(negedge cfg_clk);
        return;
      end
    end
    reg_req    = 1'b0;
    xfer_phase = 3;

    // Return to idle
    waited = 0;
    late_reported = 1'b0;
    forever begin
      @(negedge cfg_clk);
      if (!cfg_rst_n) begin
        xfer_phase = 0;
        while (!cfg_rst_n)
          @(negedge cfg_clk);
        reg_idle_inputs();
        return;
      end
      if (!reg_ack)
        break;
      if (!is_cfg_register(addr) && !core_running())
        waited = 0;
      else
        waited++;
      if (waited > limit && !late_reported) begin
        late_reported = 1'b1;
        check_fail($sformatf("register %0h: reg_ack still high %0d cfg_clk cycles after reg_req fell", addr, limit));
      end
      if (waited > limit + 100)
        bench_abort($sformatf("register %0h: reg_ack never fell", addr));
    end
    xfer_phase = 0;
    reg_idle_inputs();
  endtask

  // Every transfer runs in one process, so that the simulator builds the
  // handshake once rather than at each call.
  int          reg_job_id = 0;
  int          reg_done_id = 0;
  bit          reg_job_write;
  logic [3:0]  reg_job_addr;
  logic [31:0] reg_job_wdata;
  int          reg_job_hold;
  logic [31:0] reg_job_rdata;
  bit          reg_job_acked;

  initial begin : register_master
    forever begin
      wait (reg_job_id != reg_done_id);
      reg_transfer_body(reg_job_write, reg_job_addr, reg_job_wdata, reg_job_rdata, reg_job_acked, reg_job_hold);
      reg_done_id = reg_job_id;
    end
  end

  task automatic reg_transfer(input bit write, input logic [3:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit acked, input int hold = -1);
    wait (reg_job_id == reg_done_id);
    reg_job_write = write;
    reg_job_addr  = addr;
    reg_job_wdata = wdata;
    reg_job_hold  = hold;
    reg_job_id++;
    wait (reg_done_id == reg_job_id);
    rdata = reg_job_rdata;
    acked = reg_job_acked;
  endtask

  task automatic reg_read(input logic [3:0] addr, output logic [31:0] value);
    bit acked;
    reg_transfer(1'b0, addr, rnd(RNG_REG), value, acked);
    if (!acked)
      bench_abort($sformatf("read of register %0h was not acknowledged", addr));
  endtask

  task automatic reg_write(input logic [3:0] addr, input logic [31:0] value);
    logic [31:0] unused;
    bit          acked;
    reg_transfer(1'b1, addr, value, unused, acked);
    if (!acked)
      bench_abort($sformatf("write of register %0h was not acknowledged", addr));
  endtask

  task automatic reg_expect(input logic [3:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(addr, value);
    if (value !== expected)
      check_fail($sformatf("%s: register %0h reads %08h, expected %08h", what, addr, value, expected));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Both lengths are counted in rising edges seen while the reset is low.
  task automatic core_reset_pulse(longint clk_edges = CORE_RESET_CLK, longint cfg_edges = CORE_RESET_CFG);
    longint clk_from;
    longint cfg_from;
    rst_n    = 1'b0;
    clk_from = cycle;
    cfg_from = cfg_cycle;
    do
      @(negedge clk);
    while (cycle - clk_from < clk_edges || cfg_cycle - cfg_from < cfg_edges);
    rst_n = 1'b1;
  endtask

  task automatic cfg_reset_pulse(longint cfg_edges = CFG_RESET_CFG, longint clk_edges = CFG_RESET_CLK);
    longint clk_from;
    longint cfg_from;
    cfg_rst_n = 1'b0;
    clk_from  = cycle;
    cfg_from  = cfg_cycle;
    do
      @(negedge cfg_clk);
    while (cycle - clk_from < clk_edges || cfg_cycle - cfg_from < cfg_edges);
    cfg_rst_n = 1'b1;
  endtask

  task automatic power_on();
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    in_valid  = 1'b0;
    in_first  = 1'b0;
    in_data   = '0;
    reg_req   = 1'b0;
    reg_we    = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
    scan_en   = 1'b0;
    scan_in   = '0;
    fork
      begin
        repeat (int'(CFG_RESET_CFG) + 2) @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
      end
      begin
        repeat (int'(CORE_RESET_CLK) + 4) @(negedge clk);
        while (cfg_cycle < CORE_RESET_CFG + 2)
          @(negedge clk);
        rst_n = 1'b1;
      end
    join
    reg_idle_inputs();
  endtask

  initial begin : scan_inputs
    wait (rng_ready);
    forever begin
      @(negedge clk);
      scan_in = 13'(rnd(RNG_SCAN));
    end
  end

  // ==========================================================================
  // Case runner
  // ==========================================================================

  task automatic read_counters(output logic [31:0] groups, output logic [31:0] loads,
                               output logic [31:0] drops, output logic [31:0] stalls);
    reg_read(ADDR_GROUP_COUNT, groups);
    reg_read(ADDR_LOAD_COUNT, loads);
    reg_read(ADDR_DROP_COUNT, drops);
    reg_read(ADDR_STALL_COUNT, stalls);
  endtask

  task automatic check_counters(logic [31:0] groups, logic [31:0] loads, logic [31:0] drops,
                                longint since_cycle, string what);
    logic [31:0] seen_groups;
    logic [31:0] seen_loads;
    logic [31:0] seen_drops;
    logic [31:0] seen_stalls;
    read_counters(seen_groups, seen_loads, seen_drops, seen_stalls);
    if (seen_groups !== groups)
      check_fail($sformatf("%s: GROUP_COUNT %0d, expected %0d", what, seen_groups, groups));
    if (seen_loads !== loads)
      check_fail($sformatf("%s: LOAD_COUNT %0d, expected %0d", what, seen_loads, loads));
    if (seen_drops !== drops)
      check_fail($sformatf("%s: DROP_COUNT %0d, expected %0d", what, seen_drops, drops));
    if (refusals == 0 && seen_stalls !== 0)
      check_fail($sformatf("%s: STALL_COUNT %0d with no beat ever refused", what, seen_stalls));
    if (refusals != 0 && (seen_stalls == 0 || longint'(seen_stalls) > cycle - since_cycle))
      check_fail($sformatf("%s: STALL_COUNT %0d after %0d refused cycles in %0d cycles",
                           what, seen_stalls, refusals, cycle - since_cycle));
    $display("[%0.3f ns] %s counters: groups %0d loads %0d drops %0d stalls %0d (refused cycles %0d)",
             $realtime, what, seen_groups, seen_loads, seen_drops, seen_stalls, refusals);
  endtask

  longint case_start_cycle = 0;

  // Starts a case in the background. PREP_RESET pulses the core reset with
  // the first header already on the bus, PREP_CLEAR clears the counters by
  // register writes, and PREP_NONE relies on a reset that the test just made.
  task automatic start_case_body(string name, int prep, int repeats, bit load_enable);
    load_case(name, repeats);
    reset_case_stats();
    ingress_stop = 1'b0;
    if (load_enable && !case_in[0][257])
      reg_write(ADDR_CTRL, 32'd1);
    if (prep == PREP_CLEAR) begin
      reg_write(ADDR_GROUP_COUNT, rnd(RNG_REG));
      reg_write(ADDR_LOAD_COUNT, rnd(RNG_REG));
      reg_write(ADDR_DROP_COUNT, rnd(RNG_REG));
      reg_write(ADDR_STALL_COUNT, rnd(RNG_REG));
    end
    skip_to_header   = 1'b1;
    case_start_cycle = cycle;
    if (prep == PREP_RESET) begin
      @(negedge clk);
      fork
        core_reset_pulse();
      join_none
      wait (core_low_edges >= 4);
    end
    fork
      send_beats(0, case_in_count - 1);
    join_none
    wait (ingress_busy);
  endtask

  task automatic finish_case_body(bit check_counts);
    wait (!ingress_busy);
    wait_expected(case_out_count, {"case ", case_name});
    repeat (40) @(negedge clk);
    if (check_counts)
      check_counters(case_counts[0], case_counts[1], case_counts[2], case_start_cycle, {"case ", case_name});
    $display("[%0.3f ns] case %s done: %0d beats, latency max %0d, %0d groups on the timing model (%0d isolated)",
             $realtime, case_name, out_beats, latency_max, model_groups, model_isolated);
  endtask

  int    case_job_id = 0;
  int    case_done_id = 0;
  bit    case_job_finish;
  string case_job_name;
  int    case_job_prep;
  int    case_job_repeats;
  bit    case_job_load_enable;
  bit    case_job_counts;

  initial begin : case_runner
    forever begin
      wait (case_job_id != case_done_id);
      if (case_job_finish)
        finish_case_body(case_job_counts);
      else
        start_case_body(case_job_name, case_job_prep, case_job_repeats, case_job_load_enable);
      case_done_id = case_job_id;
    end
  end

  task automatic start_case(string name, int prep = PREP_RESET, int repeats = 1, bit load_enable = 1'b1);
    case_job_finish      = 1'b0;
    case_job_name        = name;
    case_job_prep        = prep;
    case_job_repeats     = repeats;
    case_job_load_enable = load_enable;
    case_job_id++;
    wait (case_done_id == case_job_id);
  endtask

  task automatic finish_case(bit check_counts = 1'b1);
    case_job_finish = 1'b1;
    case_job_counts = check_counts;
    case_job_id++;
    wait (case_done_id == case_job_id);
  endtask

  task automatic run_case(string name, int prep = PREP_RESET, int repeats = 1);
    start_case(name, prep, repeats);
    finish_case();
  endtask

  // Output idle cycles around each full reload that follows decode traffic
  // directly and is followed by a decode packet.
  task automatic measure_reload_idle(ref int measured);
    int prior;
    int after;
    int idle;
    foreach (full_reloads[n]) begin
      int h;
      bit barrier_near;
      h = full_reloads[n];
      if (h == 0 || h + 513 >= case_in_count)
        continue;
      if (!case_in[h + 513][256] || case_in[h + 513][255:252] != 4'd1)
        continue;
      barrier_near = 1'b0;
      for (int i = h; i <= h + 515 && i < case_in_count; i++)
        if (case_in[i][257])
          barrier_near = 1'b1;
      prior = expected_before(h) - 1;
      after  = out_upto[h + 512];
      if (barrier_near || prior < 0 || after >= case_out_count)
        continue;
      idle = int'(out_cycle[after] - out_cycle[prior] - 1);
      measured++;
      $display("[%0.3f ns] case %s full reload at beat %0d: %0d cycles without output beats",
               $realtime, case_name, h, idle);
      if (idle > RELOAD_IDLE_LIMIT)
        check_fail($sformatf("full reload at beat %0d left the output idle for %0d cycles, limit %0d",
                             h, idle, RELOAD_IDLE_LIMIT));
    end
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  task automatic test_workload();
    real    weights_per_cycle;
    longint span;
    set_step("workload");
    sink_mode = SINK_READY;
    model_on  = 1'b1;
    run_case("workload");
    span = last_out_cycle - first_out_cycle + 1;
    weights_per_cycle = span > 0 ? real'(out_beats * 32) / real'(span) : 0.0;
    $display("FIGURE weights_per_cycle %0.3f", weights_per_cycle);
    $display("FIGURE latency_cycles %0d", latency_max);
    if (out_beats != longint'(case_out_count))
      check_fail($sformatf("workload delivered %0d of %0d beats", out_beats, case_out_count));
    if (weights_per_cycle < 32.0)
      check_fail($sformatf("throughput %0.3f weights per cycle, one beat per cycle expected", weights_per_cycle));
    if (latency_max > WORST_LATENCY)
      check_fail($sformatf("largest latency %0d cycles, the specification gives %0d", latency_max, WORST_LATENCY));
    if (latency_max > LATENCY_LIMIT)
      check_fail($sformatf("largest latency %0d cycles over the limit of %0d", latency_max, LATENCY_LIMIT));
    if (model_groups < longint'(case_groups) / 2)
      check_fail($sformatf("only %0d groups were held to the timing model", model_groups));
  endtask

  // ==========================================================================
  // Test: backpressure
  // ==========================================================================

  // Random drops with the sender at full rate and one long hold that must
  // bring in_ready down. Isolated short drops follow, and the latency of
  // groups completed after each drop has drained is held to the figure of
  // the same traffic without backpressure.
  task automatic test_backpressure();
    bit saw_ready_low;
    int reference;
    set_step("workload without backpressure for reference");
    sink_mode = SINK_READY;
    model_on  = 1'b1;
    run_case("workload");
    reference = latency_max;

    set_step("backpressure on the workload");
    model_on          = 1'b0;
    calm_cycles       = CALM_CYCLES;
    sink_mode         = SINK_DROPS;
    sink_drop_percent = 10 + rnd_range(RNG_MAIN, 0, 10);
    start_case("workload");
    wait (exp_ptr >= 400);
    @(negedge clk);
    sink_mode = SINK_HOLD;
    saw_ready_low = 1'b0;
    repeat (80) begin
      @(negedge clk);
      if (!in_ready)
        saw_ready_low = 1'b1;
    end
    if (!saw_ready_low || in_ready)
      check_fail("in_ready stayed high through 80 cycles of me_ready low");
    sink_mode = SINK_DROPS;
    wait (exp_ptr >= 1000);

    // Isolated short drops, each followed by a calm stretch of streaming
    while (exp_ptr < case_out_count - 200) begin
      @(negedge clk);
      sink_mode = SINK_READY;
      repeat (rnd_range(RNG_MAIN, 60, 120)) @(negedge clk);
      sink_mode = SINK_HOLD;
      repeat (rnd_range(RNG_MAIN, 1, 4)) @(negedge clk);
    end
    sink_mode = SINK_READY;
    finish_case();
    $display("[%0.3f ns] latency %0d or more cycles after a drop: max %0d over %0d beats, %0d without backpressure",
             $realtime, calm_cycles, latency_max_calm, latency_calm_beats, reference);
    if (latency_calm_beats < 256)
      check_fail($sformatf("only %0d beats followed a drained drop", latency_calm_beats));
    if (latency_max_calm > reference || latency_max_calm > WORST_LATENCY)
      check_fail($sformatf("latency %0d cycles after the backpressure drained, %0d on the same traffic without it",
                           latency_max_calm, reference));
    calm_cycles = 1000000;

    set_step("backpressure with gaps on loads, special values and malformed packets");
    sink_mode         = SINK_DROPS;
    sink_drop_percent = 15;
    gap_percent       = 10;
    gap_max           = 4;
    run_case("reload");
    run_case("special");
    run_case("malformed");
    run_case("disabled");
    gap_percent = 0;
    set_step("backpressure on a short case");
    sink_drop_percent = 30;
    run_case("short");
  endtask

  // ==========================================================================
  // Test: ingress gaps
  // ==========================================================================

  task automatic test_gaps();
    set_step("ingress gaps, rude sender");
    sink_mode   = SINK_READY;
    model_on    = 1'b1;
    gap_percent = 30;
    gap_max     = 6;
    rude_sender = 1'b1;
    gaps_in_group = 0;
    run_case("short");
    if (gaps_in_group == 0)
      check_fail("no gap fell between the two code beats of a group");
    if (model_isolated == 0)
      check_fail("no group was delivered alone, so the first-beat latency went unchecked");
    if (latency_max > WORST_LATENCY)
      check_fail($sformatf("largest latency %0d cycles with ingress gaps", latency_max));
    $display("[%0.3f ns] %0d gaps, %0d between code beats of a group", $realtime, gaps_total, gaps_in_group);

    set_step("ingress gaps on loads");
    run_case("reload");
    run_case("disabled");

    set_step("ingress gaps, polite sender");
    rude_sender = 1'b0;
    gap_percent = 50;
    gap_max     = 3;
    run_case("short");
    if (latency_max > WORST_LATENCY)
      check_fail($sformatf("largest latency %0d cycles with ingress gaps", latency_max));
    gap_percent = 0;
  endtask

  // ==========================================================================
  // Test: codebook loads
  // ==========================================================================

  task automatic test_loads();
    int measured;
    set_step("reload case");
    sink_mode = SINK_READY;
    model_on  = 1'b1;
    measured  = 0;
    run_case("reload");
    measure_reload_idle(measured);
    set_step("full reload between decode packets");
    run_case("short", PREP_RESET, 2);
    measure_reload_idle(measured);
    if (measured == 0)
      check_fail("no full reload between decode packets was measured");
    set_step("loads while disabled");
    run_case("disabled");
  endtask

  // ==========================================================================
  // Test: malformed packets and special values
  // ==========================================================================

  task automatic test_malformed();
    set_step("malformed packets");
    sink_mode = SINK_READY;
    model_on  = 1'b0;
    run_case("malformed");
    set_step("malformed packets after the counters are cleared");
    run_case("malformed", PREP_CLEAR);
  endtask

  task automatic test_special();
    set_step("special values");
    sink_mode = SINK_READY;
    model_on  = 1'b1;
    run_case("special");
  endtask

  task automatic test_sweep();
    set_step("adder and multiplier sweep");
    sink_mode = SINK_READY;
    model_on  = 1'b1;
    run_case("sweep");
  endtask

  // ==========================================================================
  // Test: isolated refusals and the stall count
  // ==========================================================================

  // In full-rate streaming, a refusal of n cycles lets three more results
  // into the output FIFO before the hold takes effect, and the stall request
  // is cleared only once the FIFO is empty again. Each refusal therefore
  // holds the pipeline for n + 2 cycles, which STALL_COUNT must show exactly.
  task automatic test_refusals();
    logic [31:0] stalls;
    longint      expected_stalls;
    longint      refused_before;
    longint      refused;
    int          bursts;
    int          streak;
    set_step("isolated refusals during full-rate streaming");
    sink_mode = SINK_READY;
    model_on  = 1'b0;
    start_case("workload");
    wait (exp_ptr >= 200);

    expected_stalls = 0;
    bursts = 0;
    while (exp_ptr < case_out_count - 300) begin
      streak = 0;
      while (streak < 40) begin
        @(negedge clk);
        streak = me_valid ? streak + 1 : 0;
      end
      refused_before = refusals;
      sink_mode = SINK_HOLD;
      repeat (1 + bursts % 6) @(negedge clk);
      sink_mode = SINK_READY;
      repeat (2) @(negedge clk);
      refused = refusals - refused_before;
      if (refused > 0)
        expected_stalls += refused + 2;
      bursts++;
    end
    finish_case();

    reg_read(ADDR_STALL_COUNT, stalls);
    $display("[%0.3f ns] %0d refusals, %0d refused cycles, STALL_COUNT %0d, expected %0d",
             $realtime, bursts, refusals, stalls, expected_stalls);
    if (bursts < 12)
      check_fail($sformatf("only %0d isolated refusals fitted into the case", bursts));
    if (longint'(stalls) != expected_stalls)
      check_fail($sformatf("STALL_COUNT %0d after %0d isolated refusals of %0d cycles in all, expected %0d",
                           stalls, bursts, refusals, expected_stalls));
  endtask

  // ==========================================================================
  // Test: register port
  // ==========================================================================

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] groups;
    logic [31:0] loads;
    logic [31:0] drops;
    logic [31:0] stalls;
    logic [31:0] prior [8];
    logic [3:0]  unlisted [10] = '{4'h2, 4'h3, 4'h8, 4'h9, 4'hA, 4'hB, 4'hC, 4'hD, 4'hE, 4'hF};
    logic [256:0] stream [$];
    longint      req_cycle;
    longint      ack_cycle;
    int          low;
    int          high;
    bit          acked;

    set_step("register values after reset");
    sink_mode = SINK_READY;
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_CTRL, 32'd0, "CTRL reset value");
    reg_expect(ADDR_GROUP_COUNT, 32'd0, "GROUP_COUNT after reset");
    reg_expect(ADDR_LOAD_COUNT, 32'd0, "LOAD_COUNT after reset");
    reg_expect(ADDR_DROP_COUNT, 32'd0, "DROP_COUNT after reset");
    reg_expect(ADDR_STALL_COUNT, 32'd0, "STALL_COUNT after reset");
    foreach (unlisted[n])
      reg_expect(unlisted[n], 32'd0, "unlisted address");

    set_step("CTRL and ID writes");
    reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
    reg_expect(ADDR_CTRL, 32'd1, "CTRL after writing all ones");
    reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
    reg_expect(ADDR_CTRL, 32'd0, "CTRL after writing bit 0 low");
    reg_write(ADDR_CTRL, 32'd1);
    reg_expect(ADDR_CTRL, 32'd1, "CTRL after writing 1");
    reg_write(ADDR_ID, 32'd0);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");

    set_step("unlisted addresses");
    foreach (unlisted[n]) begin
      reg_write(unlisted[n], rnd(RNG_REG) | 32'd1);
      reg_expect(unlisted[n], 32'd0, "unlisted address after a write");
    end
    reg_expect(ADDR_CTRL, 32'd1, "CTRL after writes to unlisted addresses");
    reg_expect(ADDR_ID, ID_VALUE, "ID after writes to unlisted addresses");

    set_step("counters after a case with backpressure");
    sink_mode         = SINK_DROPS;
    sink_drop_percent = 25;
    run_case("short");
    sink_mode = SINK_READY;
    read_counters(groups, loads, drops, stalls);
    foreach (unlisted[n])
      reg_expect(unlisted[n], 32'd0, "unlisted address with counters set");

    set_step("write clears one counter");
    for (int a = 4; a < 8; a++) begin
      prior[4] = groups;
      prior[5] = loads;
      prior[6] = drops;
      prior[7] = stalls;
      reg_write(4'(a), rnd(RNG_REG));
      for (int b = 4; b < 8; b++) begin
        if (b <= a)
          reg_expect(4'(b), 32'd0, $sformatf("counter %0h after clearing %0h", b, a));
        else
          reg_expect(4'(b), prior[b], $sformatf("counter %0h after clearing %0h", b, a));
      end
    end

    set_step("handshake timing");
    reg_transfer(1'b0, ADDR_ID, 32'd0, value, acked, 9);
    if (!acked || value !== ID_VALUE)
      check_fail($sformatf("ID read with a long request reads %08h", value));
    reg_transfer(1'b0, ADDR_GROUP_COUNT, 32'd0, value, acked, 7);
    if (!acked || value !== 32'd0)
      check_fail($sformatf("GROUP_COUNT read with a long request reads %08h", value));
    for (int n = 0; n < 8; n++) begin
      reg_transfer(1'b0, n % 2 == 0 ? ADDR_ID : ADDR_CTRL, 32'd0, value, acked, 0);
      if (!acked || value !== (n % 2 == 0 ? ID_VALUE : 32'd1))
        check_fail($sformatf("back-to-back read %0d reads %08h", n, value));
    end
    reg_transfer(1'b1, ADDR_CTRL, 32'd1, value, acked, 6);
    if (!acked)
      check_fail("CTRL write with a long request was not acknowledged");
    $display("[%0.3f ns] fewest cfg_clk edges from request to acknowledge: %0d", $realtime, ack_edges_min);

    set_step("counter clear meets drop events");
    stream.delete();
    for (int n = 0; n < 240; n++) begin
      logic [255:0] beat;
      beat = rnd_beat(RNG_MAIN);
      beat[255:252] = (n % 3 == 0) ? 4'd0 : 4'(rnd_range(RNG_MAIN, 3, 15));
      stream.push_back({1'b1, beat});
    end
    custom_cycles.delete();
    fork
      send_custom(stream);
      begin
        wait (custom_cycles.size() >= 80);
        reg_write(ADDR_DROP_COUNT, rnd(RNG_REG));
        req_cycle = xfer_req_cycle;
        ack_cycle = xfer_ack_cycle;
      end
    join
    repeat (20) @(negedge clk);
    reg_read(ADDR_DROP_COUNT, value);
    low  = 0;
    high = 0;
    foreach (custom_cycles[n]) begin
      if (custom_cycles[n] >= ack_cycle)
        low++;
      if (custom_cycles[n] + 4 > req_cycle)
        high++;
    end
    $display("[%0.3f ns] DROP_COUNT %0d after a clear between cycles %0d and %0d, bounds %0d to %0d of %0d drops",
             $realtime, value, req_cycle, ack_cycle, low, high, custom_cycles.size());
    if (int'(value) < low || int'(value) > high)
      check_fail($sformatf("DROP_COUNT %0d after a clear during drop events, expected %0d to %0d", value, low, high));

    set_step("core register access while the core is in reset");
    fork
      core_reset_pulse(200, CORE_RESET_CFG);
      begin
        wait (core_reset_acting);
        reg_expect(ADDR_CTRL, 32'd1, "CTRL during a core reset");
        reg_expect(ADDR_GROUP_COUNT, 32'd0, "GROUP_COUNT read raised during a core reset");
        reg_write(ADDR_DROP_COUNT, 32'hFFFF_FFFF);
      end
    join
    reg_expect(ADDR_DROP_COUNT, 32'd0, "DROP_COUNT after a core reset");
    reg_expect(ADDR_STALL_COUNT, 32'd0, "STALL_COUNT after a core reset");
    reg_expect(ADDR_CTRL, 32'd1, "CTRL after a core reset");
    run_case("short", PREP_NONE);

    set_step("access in the first cycle after the configuration reset");
    cfg_reset_pulse();
    reg_expect(ADDR_ID, ID_VALUE, "ID read in the first cycle after the configuration reset");
    reg_expect(ADDR_CTRL, 32'd0, "CTRL after the configuration reset");
    reg_expect(ADDR_GROUP_COUNT, case_counts[0], "GROUP_COUNT kept through the configuration reset");
    cfg_reset_pulse();
    reg_expect(ADDR_LOAD_COUNT, case_counts[1], "LOAD_COUNT read in the first cycle after the configuration reset");
  endtask

  // ==========================================================================
  // Test: core reset in mid traffic
  // ==========================================================================

  // Core reset while the engine refuses a beat. me_ready stays low through
  // the reset, or rises while the reset is in effect.
  task automatic core_reset_while_refused(bit ready_in_reset);
    int waited;
    sink_mode = SINK_READY;
    start_case("short");
    wait (exp_ptr >= 100);
    @(negedge clk);
    sink_mode = SINK_HOLD;
    waited = 0;
    while (!(me_valid && !in_ready) || waited < 12) begin
      @(negedge clk);
      if (++waited > 300)
        bench_abort("me_valid high with in_ready low never came under a held me_ready");
    end
    ingress_stop = 1'b1;
    wait (!ingress_busy);
    $display("[%0.3f ns] core reset with me_valid high, me_ready low and in_ready low, %0d beats taken",
             $realtime, exp_ptr);
    fork
      core_reset_pulse();
      if (ready_in_reset) begin
        wait (core_reset_acting);
        repeat (5) @(negedge clk);
        sink_mode = SINK_READY;
      end
    join
    fork
      begin
        repeat (30) @(negedge clk);
        sink_mode = SINK_READY;
      end
      reg_expect(ADDR_GROUP_COUNT, 32'd0, "GROUP_COUNT read raised in the first cycle after the core reset");
    join
    repeat (30) @(negedge clk);
    reg_expect(ADDR_LOAD_COUNT, 32'd0, "LOAD_COUNT after the core reset");
    reg_expect(ADDR_DROP_COUNT, 32'd0, "DROP_COUNT after the core reset");
    reg_expect(ADDR_STALL_COUNT, 32'd0, "STALL_COUNT after the core reset");
    reg_expect(ADDR_CTRL, 32'd1, "CTRL after the core reset");
    run_case("short", PREP_NONE);
  endtask

  // Core reset with the sender still sending: the rest of the packet must be
  // dropped until the next header, and decoding must go on from there.
  task automatic core_reset_mid_packet(string where, int target);
    logic [31:0] remaining;
    int          next_header;
    set_step({"core reset ", where});
    sink_mode = SINK_READY;
    start_case("short");
    next_header = target + 1;
    while (!case_in[next_header][256])
      next_header++;
    wait (accept_cycle[target] >= 0);
    @(negedge clk);
    core_reset_pulse();
    finish_case(1'b0);
    remaining = (case_out_count - resume_from) / 4;
    if (resume_from != expected_before(next_header))
      check_fail($sformatf("decoding resumed at output beat %0d, expected %0d from the header at beat %0d",
                           resume_from, expected_before(next_header), next_header));
    check_counters(remaining, 32'd0, 32'd0, case_start_cycle, {"after the reset ", where});
    run_case("short", PREP_CLEAR);
  endtask

  // Core reset while the stall holds a codebook load in its write path. A
  // payload beat accepted at edge a reaches the write register at a + 1 at
  // the earliest and the replicas two edges later. After a refusal at edge t0
  // the SRAM clocks hold from t0 + 3, so no beat accepted at t0 or later is
  // written before the reset, and the reset abandons the rest of the load.
  // The written entries must be a prefix of the load. Which beat before t0 is
  // the last written depends on the issue delay, which the specification
  // does not fix.
  localparam int          HELD_ENTRIES  = 32;
  localparam longint      PAYLOAD_DELAY = 9;
  localparam logic [7:0]  E4M3_ONE      = 8'h38;
  localparam logic [15:0] FP16_ONE      = 16'h3C00;
  localparam logic [15:0] FP16_TWO      = 16'h4000;
  localparam logic [15:0] FP16_FOUR     = 16'h4400;

  // Vector e of the two groups reads entry e of stages 0 and 1
  task automatic decode_entries(output logic [127:0] vectors [HELD_ENTRIES]);
    logic [256:0] beats [$];
    int           waited;
    captured.delete();
    beats.push_back(decode_header(2, E4M3_ONE));
    for (int g = 0; g < 2; g++) begin
      beats.push_back(code_beat(1'b0, 16 * g));
      beats.push_back(code_beat(1'b1, 16 * g));
    end
    send_custom(beats);
    waited = 0;
    while (captured.size() < HELD_ENTRIES / 4) begin
      @(negedge clk);
      if (++waited > 200)
        bench_abort($sformatf("%0d of %0d output beats of the entry decode", captured.size(), HELD_ENTRIES / 4));
    end
    repeat (8) @(negedge clk);
    if (captured.size() != HELD_ENTRIES / 4)
      check_fail($sformatf("entry decode gave %0d output beats, expected %0d", captured.size(), HELD_ENTRIES / 4));
    for (int e = 0; e < HELD_ENTRIES; e++)
      vectors[e] = captured[e / 4][128 * (e % 4) +: 128];
  endtask

  task automatic core_reset_in_held_load();
    logic [256:0] beats [$];
    logic [127:0] old_vectors [HELD_ENTRIES];
    logic [127:0] new_vectors [HELD_ENTRIES];
    longint       complete;
    longint       refusal;
    longint       payload_accepts [$];
    int           held;
    int           written;

    sink_mode  = SINK_READY;
    capture_on = 1'b1;
    reg_write(ADDR_CTRL, 32'd1);

    // Old entries 0 to 31 of stages 0 and 1 hold 1.0, entry 0 of stages 2 and 3 holds 0
    beats.push_back(load_header(1'b0, 0, HELD_ENTRIES));
    repeat (HELD_ENTRIES)
      beats.push_back({1'b0, {16{FP16_ONE}}});
    beats.push_back(load_header(1'b1, 0, 1));
    beats.push_back({1'b0, 256'd0});
    send_custom(beats);
    decode_entries(old_vectors);
    for (int e = 0; e < HELD_ENTRIES; e++)
      if (old_vectors[e] !== {8{FP16_TWO}})
        check_fail($sformatf("entry %0d before the held load decodes to %h", e, old_vectors[e]));

    // One group refused at its first beat, and a load of 2.0 behind it that
    // starts once the first write may follow the group's reads
    beats.delete();
    beats.push_back(decode_header(1, E4M3_ONE));
    beats.push_back(code_beat(1'b0, 0));
    beats.push_back(code_beat(1'b1, 0));
    beats.push_back(load_header(1'b0, 0, HELD_ENTRIES));
    custom_cycles.delete();
    refusal_start = -1;
    sink_mode     = SINK_HOLD;
    send_custom(beats);
    complete = custom_cycles[2];
    while (cycle < complete + PAYLOAD_DELAY - 2)
      @(negedge clk);

    beats.delete();
    repeat (HELD_ENTRIES)
      beats.push_back({1'b0, {16{FP16_TWO}}});
    fork
      send_custom(beats);
      begin
        wait (refusal_start > complete);
        repeat (20) @(negedge clk);
        ingress_stop = 1'b1;
      end
    join
    ingress_stop = 1'b0;
    refusal      = refusal_start;
    for (int n = 4; n < custom_cycles.size(); n++)
      payload_accepts.push_back(custom_cycles[n]);

    // First entry whose beat came at or after the refusal
    held = payload_accepts.size();
    foreach (payload_accepts[n])
      if (payload_accepts[n] >= refusal && held == payload_accepts.size())
        held = n;
    if (held >= payload_accepts.size())
      check_fail($sformatf("no payload beat was taken at or after the refusal at cycle %0d", refusal));

    core_reset_pulse();
    sink_mode = SINK_READY;
    decode_entries(new_vectors);
    written = 0;
    while (written < HELD_ENTRIES && new_vectors[written] === {8{FP16_FOUR}})
      written++;
    $display("[%0.3f ns] group completed at cycle %0d, refused at %0d, payload taken from cycle %0d, entries 0 to %0d written, entry %0d first taken at or after the refusal",
             $realtime, complete, refusal, payload_accepts[0], written - 1, held);
    for (int e = written; e < HELD_ENTRIES; e++)
      if (new_vectors[e] !== {8{FP16_TWO}})
        check_fail($sformatf("entry %0d after the core reset decodes to %h, neither its old value nor a prefix of the load",
                             e, new_vectors[e]));
    if (written > held)
      check_fail($sformatf("entries %0d to %0d were written although their beats came at or after the refusal",
                           held, written - 1));
    capture_on = 1'b0;
  endtask

  task automatic test_core_reset();
    int target;
    model_on = 1'b0;

    set_step("core reset while me_ready holds a beat");
    core_reset_while_refused(1'b0);
    set_step("core reset while me_ready holds a beat, released in reset");
    core_reset_while_refused(1'b1);
    set_step("core reset while the stall holds a codebook write");
    core_reset_in_held_load();

    load_case("short");
    target = -1;
    for (int i = 600; i < case_in_count && target < 0; i++)
      if (is_first_code[i])
        target = i;
    core_reset_mid_packet("between the code beats of a group", target);
    core_reset_mid_packet("between two groups", target + 1);
    core_reset_mid_packet("after a decode header", 513);
    core_reset_mid_packet("in the codebook load payload", 300);

    set_step("configuration reset during a load");
    start_case("short");
    wait (accept_cycle[200] >= 0);
    cfg_reset_pulse();
    finish_case();
    reg_expect(ADDR_CTRL, 32'd0, "CTRL after a configuration reset during a load");

    set_step("configuration reset during decoding");
    reg_write(ADDR_CTRL, 32'd1);
    sink_mode = SINK_DROPS;
    start_case("short");
    wait (exp_ptr >= 120);
    cfg_reset_pulse();
    finish_case();

    set_step("load refused after the configuration reset");
    sink_mode = SINK_READY;
    start_case("short", PREP_CLEAR, 1, 1'b0);
    finish_case(1'b0);
    check_counters(case_counts[0], 32'd0, 32'd1, case_start_cycle, "short case with loads disabled");
    reg_write(ADDR_CTRL, 32'd1);
    run_case("short");
  endtask

  // ==========================================================================
  // Test: resets during register transfers
  // ==========================================================================

  logic [31:0] known_groups;
  logic [31:0] known_loads;
  logic [31:0] known_stalls;

  // Leaves the counters at known values, STALL_COUNT with several bits set,
  // so that a torn or stale read shows. The second read of STALL_COUNT
  // confirms that it no longer moves.
  task automatic prepare_counters(int prep);
    logic [31:0] drops;
    sink_mode         = SINK_DROPS;
    sink_drop_percent = 25;
    run_case("short", prep);
    sink_mode = SINK_READY;
    read_counters(known_groups, known_loads, drops, known_stalls);
    reg_expect(ADDR_STALL_COUNT, known_stalls, "STALL_COUNT held after the case");
  endtask

  function automatic string outcome_text(bit acked);
    string text;
    text = acked ? "acknowledged" : "abandoned";
    return text;
  endfunction

  function automatic string phase_name(int phase);
    case (phase)
      1:       return "request";
      2:       return "acknowledge";
      default: return "return";
    endcase
  endfunction

  task automatic reset_in_transfer(bit core_kind, bit write, logic [3:0] addr, int phase);
    logic [31:0] value;
    logic [31:0] wdata;
    bit          acked;
    string       what;
    string       reset_text;
    string       access_text;
    reset_text  = core_kind ? "core" : "configuration";
    access_text = write ? "write" : "read";
    what = $sformatf("%s reset in the %s phase of a %s of register %0h",
                     reset_text, phase_name(phase), access_text, addr);
    set_step(what);
    wdata = addr == ADDR_CTRL ? 32'd1 : rnd(RNG_REG);
    fork
      reg_transfer(write, addr, wdata, value, acked, phase == 2 ? 14 : 0);
      begin
        wait (xfer_phase == phase);
        if (core_kind)
          core_reset_pulse();
        else
          cfg_reset_pulse();
      end
    join
    if (write)
      $display("[%0.3f ns] %s: %s", $realtime, what, outcome_text(acked));
    else
      $display("[%0.3f ns] %s: %s, read %08h", $realtime, what, outcome_text(acked), value);

    if (core_kind) begin
      if (!acked)
        check_fail({what, ": not acknowledged"});
      if (!write && addr == ADDR_STALL_COUNT && value !== known_stalls && value !== 32'd0)
        check_fail($sformatf("%s: read %08h, expected %08h or 0", what, value, known_stalls));
      if (!write && addr == ADDR_STALL_COUNT && phase >= 2 && value !== known_stalls)
        check_fail($sformatf("%s: read %08h, expected %08h", what, value, known_stalls));
      if (!write && addr == ADDR_CTRL && value !== 32'd1)
        check_fail($sformatf("%s: CTRL read %08h", what, value));
      reg_expect(ADDR_CTRL, 32'd1, {what, ": CTRL afterwards"});
      reg_expect(ADDR_GROUP_COUNT, 32'd0, {what, ": GROUP_COUNT afterwards"});
      reg_expect(ADDR_STALL_COUNT, 32'd0, {what, ": STALL_COUNT afterwards"});
      prepare_counters(PREP_NONE);
    end else begin
      // The request was abandoned or finished, and reads restart at once.
      if (acked && !write && addr == ADDR_STALL_COUNT && value !== known_stalls)
        check_fail($sformatf("%s: read %08h, expected %08h", what, value, known_stalls));
      if (acked && !write && addr == ADDR_CTRL && value !== 32'd1)
        check_fail($sformatf("%s: CTRL read %08h", what, value));
      reg_expect(ADDR_GROUP_COUNT, known_groups, {what, ": first read afterwards"});
      reg_read(ADDR_STALL_COUNT, value);
      if (write && addr == ADDR_STALL_COUNT) begin
        if (value !== known_stalls && value !== 32'd0)
          check_fail($sformatf("%s: STALL_COUNT %08h, expected %08h or 0", what, value, known_stalls));
      end else if (value !== known_stalls) begin
        check_fail($sformatf("%s: STALL_COUNT %08h, expected %08h", what, value, known_stalls));
      end
      reg_expect(ADDR_LOAD_COUNT, known_loads, {what, ": LOAD_COUNT afterwards"});
      reg_expect(ADDR_CTRL, 32'd0, {what, ": CTRL afterwards"});
      reg_write(ADDR_CTRL, 32'd1);
      if (value === 32'd0)
        prepare_counters(PREP_RESET);
    end
  endtask

  task automatic test_reg_reset();
    logic [3:0] addrs [4] = '{ADDR_STALL_COUNT, ADDR_STALL_COUNT, ADDR_CTRL, ADDR_CTRL};
    model_on = 1'b0;
    set_step("prepare counters");
    prepare_counters(PREP_RESET);
    if (known_stalls == known_groups)
      check_fail("STALL_COUNT equals GROUP_COUNT, so a stale read would go unseen");
    for (int kind = 0; kind < 2; kind++)
      for (int access = 0; access < 4; access++)
        for (int phase = 1; phase <= 3; phase++)
          reset_in_transfer(kind == 0, access % 2 == 1, addrs[access], phase);
  endtask

  // ==========================================================================
  // Test: minimum-length resets swept over a register transfer
  // ==========================================================================

  task automatic test_reset_sweep();
    logic [31:0] value;
    bit          acked;
    int          span;
    model_on = 1'b0;
    set_step("prepare counters");
    prepare_counters(PREP_RESET);

    // One undisturbed transfer sets the sweep range
    reg_transfer(1'b0, ADDR_STALL_COUNT, 32'd0, value, acked, 0);
    span = int'(cycle - xfer_req_cycle);
    $display("[%0.3f ns] a core register read takes %0d clk cycles", $realtime, span);

    // The reset starts from 12 cycles before the request to 4 cycles after
    // the transfer ends, one clk cycle apart.
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = -12; offset <= span + 4; offset++) begin
        bit    core_hit;
        bit    cfg_hit;
        bit    started;
        string what;
        string kind_text;
        core_hit  = kind != 1;
        cfg_hit   = kind != 0;
        kind_text = kind == 0 ? "core" : kind == 1 ? "configuration" : "core and configuration";
        what      = $sformatf("%s reset started %0d cycles from the request of a read", kind_text, offset);
        step_name = what;
        started   = 1'b0;
        fork
          begin
            if (offset < 0) begin
              wait (started);
              repeat (-offset) @(negedge clk);
            end
            reg_transfer(1'b0, ADDR_STALL_COUNT, 32'd0, value, acked, 0);
          end
          begin
            if (offset >= 0) begin
              wait (xfer_phase == 1);
              repeat (offset) @(negedge clk);
            end else begin
              @(negedge clk);
            end
            started = 1'b1;
            fork
              if (core_hit)
                core_reset_pulse();
              if (cfg_hit)
                cfg_reset_pulse();
            join
          end
        join
        $display("[%0.3f ns] %s: %s, read %08h", $realtime, what, outcome_text(acked), value);
        if (acked && value !== known_stalls && !(core_hit && value === 32'd0))
          check_fail($sformatf("%s: read %08h, expected %08h or, after a core reset, 0", what, value, known_stalls));
        if (!acked && !cfg_hit)
          check_fail({what, ": not acknowledged"});
        reg_expect(ADDR_GROUP_COUNT, core_hit ? 32'd0 : known_groups, {what, ": GROUP_COUNT afterwards"});
        reg_expect(ADDR_STALL_COUNT, core_hit ? 32'd0 : known_stalls, {what, ": STALL_COUNT afterwards"});
        reg_expect(ADDR_CTRL, cfg_hit ? 32'd0 : 32'd1, {what, ": CTRL afterwards"});
        if (cfg_hit)
          reg_write(ADDR_CTRL, 32'd1);
        if (core_hit)
          prepare_counters(PREP_NONE);
      end
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  int seed = 1;

  // Limits are about four times the simulated length of each test
  initial begin : watchdog
    string  name;
    longint limit_ns;
    name = "workload";
    void'($value$plusargs("test=%s", name));
    case (name)
      "workload", "loads", "malformed", "special": limit_ns = 20000;
      "sweep":                                      limit_ns = 20000;
      "refusals":                                   limit_ns = 40000;
      "gaps", "registers":                          limit_ns = 40000;
      "backpressure", "core_reset":                 limit_ns = 80000;
      "reg_reset":                                  limit_ns = 150000;
      default:                                      limit_ns = 900000;
    endcase
    void'($value$plusargs("watchdog_ns=%d", limit_ns));
    #(limit_ns * 1.0);
    bench_abort($sformatf("watchdog: test %s still running after %0d ns", name, limit_ns));
  end

  initial begin : main
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed_random(seed);
    $display("test %s seed %0d", test_name, seed);

    power_on();
    wait (clk_period_ps > 0);
    $display("clk period %0d ps", clk_period_ps);

    case (test_name)
      "workload":     test_workload();
      "backpressure": test_backpressure();
      "gaps":         test_gaps();
      "loads":        test_loads();
      "malformed":    test_malformed();
      "special":      test_special();
      "sweep":        test_sweep();
      "refusals":     test_refusals();
      "registers":    test_registers();
      "core_reset":   test_core_reset();
      "reg_reset":    test_reg_reset();
      "reset_sweep":  test_reset_sweep();
      default:        bench_abort({"unknown test ", test_name});
    endcase

    repeat (20) @(negedge clk);
    if (error_count == 0) begin
      $display("[%0.3f ns] test %s finished", $realtime, test_name);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
      $error("%0d errors", error_count);
    end
    $finish;
  end

endmodule
