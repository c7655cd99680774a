diff -ruN a/tb/wdec_tb.sv b/tb/wdec_tb.sv
--- a/tb/wdec_tb.sv
+++ b/tb/wdec_tb.sv
@@ -16,8 +16,10 @@
   localparam string       UPPER_LOAD_CASE    = "upper_load";
 
   localparam logic [31:0] ID_VALUE           = 32'h5744_4543;
+  localparam logic [31:0] STEPPING_VALUE     = 32'h0000_00A1;
   localparam logic [3:0]  ADDR_ID            = 4'h0;
   localparam logic [3:0]  ADDR_CTRL          = 4'h1;
+  localparam logic [3:0]  ADDR_STEPPING      = 4'h2;
   localparam logic [3:0]  ADDR_GROUP_COUNT   = 4'h4;
   localparam logic [3:0]  ADDR_LOAD_COUNT    = 4'h5;
   localparam logic [3:0]  ADDR_DROP_COUNT    = 4'h6;
@@ -299,6 +301,56 @@
     return written;
   endfunction
 
+  // DROP_COUNT of the loaded case, walked over its ingress beats with LOAD_EN
+  // as the case was started and following its barriers. A load header seen
+  // while LOAD_EN is 0 adds one only with refused_counted set, which is the
+  // rule of the released fold and of the case files. This stepping's rule
+  // leaves it out.
+  function automatic longint case_drops(bit refused_counted);
+    bit     enable;
+    bit     open;
+    int     left;
+    int     entry;
+    longint drops;
+    enable = case_load_enable;
+    open   = 1'b0;
+    left   = 0;
+    drops  = 0;
+    for (int i = 0; i < case_in_count; i++) begin
+      if (case_in[i][257])
+        enable = case_in[i][258];
+      if (case_in[i][256]) begin
+        if (open)
+          drops++;
+        open = 1'b0;
+        entry = 256 * int'(case_in[i][251]) + int'(case_in[i][247:240]);
+        case (case_in[i][255:252])
+          4'd1: begin
+            open = 1'b1;
+            left = 2 * (int'(case_in[i][251:248]) + 1);
+          end
+          4'd2: begin
+            if (!enable) begin
+              if (refused_counted)
+                drops++;
+            end else if (entry + int'(case_in[i][232:224]) > 511) begin
+              drops++;
+            end else begin
+              open = 1'b1;
+              left = int'(case_in[i][232:224]) + 1;
+            end
+          end
+          default: drops++;
+        endcase
+      end else if (open) begin
+        left--;
+        if (left == 0)
+          open = 1'b0;
+      end
+    end
+    return drops;
+  endfunction
+
   // A case is read once and may be repeated back to back in memory, so that
   // the same stream can follow itself without a gap (full reload between
   // decode packets).
@@ -963,7 +1015,7 @@
   longint xfer_ack_cycle = 0;
 
   function automatic bit is_cfg_register(logic [3:0] addr);
-    return addr == ADDR_ID || addr == ADDR_CTRL;
+    return addr == ADDR_ID || addr == ADDR_CTRL || addr == ADDR_STEPPING;
   endfunction
 
   function automatic bit is_core_register(logic [3:0] addr);
@@ -1249,6 +1301,15 @@
     reset_case_stats();
     case_load_enable = load_enable;
     ingress_stop = 1'b0;
+
+    // The walk must give the case file's own count before it is trusted
+    // with this stepping's
+    if (load_enable && case_drops(1'b1) != longint'(case_counts[2]))
+      bench_abort($sformatf("case %s: %0d drops walked by the case files' rule, the file holds %0d",
+                            name, case_drops(1'b1), case_counts[2]));
+    if (case_drops(1'b0) != case_drops(1'b1))
+      $display("[%0.3f ns] case %s: DROP_COUNT %0d expected, %0d by the released fold's rule",
+               $realtime, name, case_drops(1'b0), case_drops(1'b1));
     if (load_enable && !case_in[0][257])
       reg_write(ADDR_CTRL, 32'd1);
     if (prep == PREP_CLEAR) begin
@@ -1277,7 +1338,7 @@
     wait_expected(case_out_count, {"case ", case_name});
     repeat (40) @(negedge clk);
     if (check_counts)
-      check_counters(case_counts[0], case_counts[1], case_counts[2], case_start_cycle, {"case ", case_name});
+      check_counters(case_counts[0], case_counts[1], 32'(case_drops(1'b0)), case_start_cycle, {"case ", case_name});
     $display("[%0.3f ns] case %s done: %0d beats, latency max %0d, %0d groups on the timing model (%0d isolated)",
              $realtime, case_name, out_beats, latency_max, model_groups, model_isolated);
   endtask
@@ -1866,7 +1927,7 @@
     logic [31:0] drops;
     logic [31:0] stalls;
     logic [31:0] prior [8];
-    logic [3:0]  unlisted [10] = '{4'h2, 4'h3, 4'h8, 4'h9, 4'hA, 4'hB, 4'hC, 4'hD, 4'hE, 4'hF};
+    logic [3:0]  unlisted [9] = '{4'h3, 4'h8, 4'h9, 4'hA, 4'hB, 4'hC, 4'hD, 4'hE, 4'hF};
     logic [256:0] stream [$];
     longint      req_cycle;
     longint      ack_cycle;
@@ -1878,6 +1939,7 @@
     sink_mode = SINK_READY;
     reg_expect(ADDR_ID, ID_VALUE, "ID");
     reg_expect(ADDR_CTRL, 32'd0, "CTRL reset value");
+    reg_expect(ADDR_STEPPING, STEPPING_VALUE, "STEPPING");
     reg_expect(ADDR_GROUP_COUNT, 32'd0, "GROUP_COUNT after reset");
     reg_expect(ADDR_LOAD_COUNT, 32'd0, "LOAD_COUNT after reset");
     reg_expect(ADDR_DROP_COUNT, 32'd0, "DROP_COUNT after reset");
@@ -1894,6 +1956,9 @@
     reg_expect(ADDR_CTRL, 32'd1, "CTRL after writing 1");
     reg_write(ADDR_ID, 32'd0);
     reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
+    reg_write(ADDR_STEPPING, 32'd0);
+    reg_expect(ADDR_STEPPING, STEPPING_VALUE, "STEPPING after a write");
+    reg_expect(ADDR_CTRL, 32'd1, "CTRL after a write to STEPPING");
 
     set_step("unlisted addresses");
     foreach (unlisted[n]) begin
@@ -1902,6 +1967,7 @@
     end
     reg_expect(ADDR_CTRL, 32'd1, "CTRL after writes to unlisted addresses");
     reg_expect(ADDR_ID, ID_VALUE, "ID after writes to unlisted addresses");
+    reg_expect(ADDR_STEPPING, STEPPING_VALUE, "STEPPING after writes to unlisted addresses");
 
     set_step("counters after a case with backpressure");
     sink_mode         = SINK_DROPS;
@@ -1911,6 +1977,7 @@
     read_counters(groups, loads, drops, stalls);
     foreach (unlisted[n])
       reg_expect(unlisted[n], 32'd0, "unlisted address with counters set");
+    reg_expect(ADDR_STEPPING, STEPPING_VALUE, "STEPPING with counters set");
 
     set_step("write clears one counter");
     for (int a = 4; a < 8; a++) begin
@@ -2232,7 +2299,7 @@
     sink_mode = SINK_READY;
     start_case("short", PREP_CLEAR, 1, 1'b0);
     finish_case(1'b0);
-    check_counters(case_counts[0], 32'd0, 32'd1, case_start_cycle, "short case with loads disabled");
+    check_counters(case_counts[0], 32'd0, 32'(case_drops(1'b0)), case_start_cycle, "short case with loads disabled");
     reg_write(ADDR_CTRL, 32'd1);
     run_case("short");
   endtask
@@ -2421,11 +2488,683 @@
   endtask
 
   // ==========================================================================
+  // Stepping A1: bench-made codebooks and streams
+  // ==========================================================================
+
+  // Every entry holds integer centroids (upper_centroid) of a version kept
+  // here for each stage, so that the sum of any four entries is exact and
+  // computed by the bench. Vector v of group g in a bench decode reads entry
+  // (base + 16 g + v) mod 256 in all four stages, at scale 1.0.
+  int          entry_version [4][256];
+  logic [31:0] seen_counts [4];
+
+  // A choice between string literals, which would otherwise be padded to
+  // the longer one's width
+  function automatic string pick_text(bit condition, string when_set, string otherwise);
+    return condition ? when_set : otherwise;
+  endfunction
+
+  task automatic set_load_enable_body(bit value);
+    reg_write(ADDR_CTRL, {31'd0, value});
+    repeat (LOAD_EN_CYCLES + 2) @(negedge clk);
+  endtask
+
+  // Payload beat of a linear entry with the next version of both stages of
+  // its pair. Entries past 511 get values from the wrapped entry.
+  function automatic logic [256:0] entry_beat(int entry);
+    int pair;
+    int address;
+    pair    = (entry / 256) % 2;
+    address = entry % 256;
+    return {1'b0, upper_centroid(2 * pair + 1, address, entry_version[2 * pair + 1][address] + 1),
+                  upper_centroid(2 * pair, address, entry_version[2 * pair][address] + 1)};
+  endfunction
+
+  function automatic void take_entries(bit pair, int first, int count);
+    int entry;
+    for (int n = 0; n < count; n++) begin
+      entry = 256 * int'(pair) + first + n;
+      entry_version[2 * (entry / 256)][entry % 256]++;
+      entry_version[2 * (entry / 256) + 1][entry % 256]++;
+    end
+  endfunction
+
+  function automatic void push_load(ref logic [256:0] beats [$], input bit pair, input int first,
+                                    input int announced, input int sent,
+                                    input logic [255:0] reserved = '0);
+    beats.push_back(load_header(pair, first, announced) | {1'b0, reserved});
+    for (int n = 0; n < sent; n++)
+      beats.push_back(entry_beat(256 * int'(pair) + first + n));
+  endfunction
+
+  function automatic void push_decode(ref logic [256:0] beats [$], input int base, input int groups,
+                                      input int sent);
+    logic [255:0] codes;
+    beats.push_back(decode_header(groups, E4M3_ONE));
+    for (int b = 0; b < sent; b++) begin
+      codes = '0;
+      for (int v = 0; v < 16; v++) begin
+        codes[8*v +: 8]       = 8'((base + 16 * (b / 2) + v) % 256);
+        codes[128 + 8*v +: 8] = 8'((base + 16 * (b / 2) + v) % 256);
+      end
+      beats.push_back({1'b0, codes});
+    end
+  endfunction
+
+  // Header of an unknown kind, with a load's fields so that a parser that
+  // takes it for one would write entries first to first + 3
+  function automatic void push_unknown(ref logic [256:0] beats [$], input logic [3:0] kind,
+                                       input int first, input int sent);
+    logic [256:0] header;
+    header = load_header(1'b0, first, 4);
+    header[255:252] = kind;
+    beats.push_back(header);
+    for (int n = 0; n < sent; n++)
+      beats.push_back(entry_beat(first + n));
+  endfunction
+
+  function automatic logic [511:0] probe_beat(int base, int group, int beat);
+    logic [511:0] weights;
+    int           entry;
+    int           sum;
+    for (int l = 0; l < 4; l++) begin
+      entry = (base + 16 * group + 4 * beat + l) % 256;
+      for (int w = 0; w < 8; w++) begin
+        sum = 0;
+        for (int s = 0; s < 4; s++)
+          sum += upper_value(s, entry, entry_version[s][entry], w);
+        weights[128*l + 16*w +: 16] = fp16_integer(sum, 0);
+      end
+    end
+    return weights;
+  endfunction
+
+  // Sends a bench stream whose decode packets read from base, and compares
+  // the output with the first groups of that decode
+  task automatic send_stream_body(logic [256:0] beats [$], int base, int groups, string what);
+    int waited;
+    captured.delete();
+    capture_on = 1'b1;
+    send_custom(beats);
+    waited = 0;
+    while (captured.size() < 4 * groups && waited <= 1000) begin
+      @(negedge clk);
+      waited++;
+    end
+    repeat (40) @(negedge clk);
+    capture_on = 1'b0;
+    if (captured.size() != 4 * groups)
+      check_fail($sformatf("%s: %0d output beats, expected %0d", what, captured.size(), 4 * groups));
+    foreach (captured[i])
+      if (i < 4 * groups && captured[i] !== probe_beat(base, i / 4, i % 4))
+        check_fail($sformatf("%s: output beat %0d, entries %0d to %0d, differs:%s", what, i,
+                             (base + 16 * (i / 4) + 4 * (i % 4)) % 256, (base + 16 * (i / 4) + 4 * (i % 4) + 3) % 256,
+                             weight_diff(captured[i], probe_beat(base, i / 4, i % 4))));
+  endtask
+
+  // The steps below run in one process, as the register transfers do, so
+  // that the simulator builds each of them once rather than at each call
+  localparam int JOB_STREAM = 0;
+  localparam int JOB_GROWTH = 1;
+  localparam int JOB_ENABLE = 2;
+  localparam int JOB_EXPECT = 3;
+
+  int           step_job_id = 0;
+  int           step_done_id = 0;
+  int           step_job_kind;
+  logic [256:0] step_job_beats [$];
+  int           step_job_numbers [4];
+  logic [3:0]   step_job_addr;
+  logic [31:0]  step_job_value;
+  string        step_job_what;
+
+  initial begin : step_runner
+    forever begin
+      wait (step_job_id != step_done_id);
+      case (step_job_kind)
+        JOB_STREAM: send_stream_body(step_job_beats, step_job_numbers[0], step_job_numbers[1], step_job_what);
+        JOB_GROWTH: expect_growth_body(step_job_what, step_job_numbers);
+        JOB_ENABLE: set_load_enable_body(step_job_value[0]);
+        default:    reg_expect(step_job_addr, step_job_value, step_job_what);
+      endcase
+      step_done_id = step_job_id;
+    end
+  end
+
+  task automatic run_step_job(int kind);
+    step_job_kind = kind;
+    step_job_id++;
+    wait (step_done_id == step_job_id);
+  endtask
+
+  task automatic send_stream(logic [256:0] beats [$], int base, int groups, string what);
+    step_job_beats      = beats;
+    step_job_numbers[0] = base;
+    step_job_numbers[1] = groups;
+    step_job_what       = what;
+    run_step_job(JOB_STREAM);
+  endtask
+
+  task automatic expect_growth(string what, int groups, int loads, int drops, int stalls);
+    step_job_numbers = '{groups, loads, drops, stalls};
+    step_job_what    = what;
+    run_step_job(JOB_GROWTH);
+  endtask
+
+  task automatic set_load_enable(bit value);
+    step_job_value = {31'd0, value};
+    run_step_job(JOB_ENABLE);
+  endtask
+
+  task automatic expect_register(logic [3:0] addr, logic [31:0] value, string what);
+    step_job_addr  = addr;
+    step_job_value = value;
+    step_job_what  = what;
+    run_step_job(JOB_EXPECT);
+  endtask
+
+  task automatic look_counts();
+    read_counters(seen_counts[0], seen_counts[1], seen_counts[2], seen_counts[3]);
+  endtask
+
+  // Growth of the four counters since the last look
+  task automatic expect_growth_body(string what, int expected [4]);
+    logic [31:0] now [4];
+    string       names [4];
+    names = '{"GROUP_COUNT", "LOAD_COUNT", "DROP_COUNT", "STALL_COUNT"};
+    read_counters(now[0], now[1], now[2], now[3]);
+    for (int c = 0; c < 4; c++)
+      if (now[c] - seen_counts[c] != 32'(expected[c]))
+        check_fail($sformatf("%s: %s grew by %0d, expected %0d", what, names[c],
+                             int'(now[c] - seen_counts[c]), expected[c]));
+    seen_counts = now;
+  endtask
+
+  // Every entry of the four stages at version 0, LOAD_EN at 1
+  task automatic prime_codebooks();
+    logic [256:0] beats [$];
+    sink_mode   = SINK_READY;
+    model_on    = 1'b0;
+    gap_percent = 0;
+    foreach (entry_version[s, e])
+      entry_version[s][e] = -1;
+    set_load_enable(1'b1);
+    push_load(beats, 1'b0, 0, 512, 512);
+    send_stream(beats, 0, 0, "full load of every entry");
+    take_entries(1'b0, 0, 512);
+    look_counts();
+  endtask
+
+  task automatic probe_codebooks(string what);
+    logic [256:0] beats [$];
+    push_decode(beats, 0, 16, 32);
+    send_stream(beats, 0, 16, what);
+    expect_growth(what, 16, 0, 0, 0);
+  endtask
+
+  task automatic refused_load(bit pair, int first, int announced, int sent, string what,
+                              logic [255:0] reserved = '0);
+    logic [256:0] beats [$];
+    push_load(beats, pair, first, announced, sent, reserved);
+    send_stream(beats, 0, 0, what);
+    expect_growth(what, 0, 0, 0, 0);
+  endtask
+
+  // ==========================================================================
+  // Test: loads while LOAD_EN is 0
+  // ==========================================================================
+
+  // A refused load adds nothing to DROP_COUNT, whatever its fields, and
+  // writes nothing. The last load is taken, so the probe is seen to show a
+  // write.
+  task automatic test_disabled_load();
+    logic [256:0] beats [$];
+    set_step("loads while LOAD_EN is 0");
+    prime_codebooks();
+    set_load_enable(1'b0);
+    refused_load(1'b0, 10, 4, 4, "disabled load of entries 10 to 13");
+    refused_load(1'b1, 200, 8, 8, "disabled load of entries 456 to 463");
+    refused_load(1'b0, 0, 512, 24, "disabled full reload, 24 payload beats sent");
+    refused_load(1'b1, 250, 10, 10, "disabled load past the last entry");
+    refused_load(1'b1, 255, 1, 0, "disabled load header without payload");
+    refused_load(1'b0, 64, 4, 4, "disabled load with reserved header bits set",
+                 {5'd0, 3'b111, 8'd0, 7'h7F, 9'd0, {224{1'b1}}});
+
+    set_step("decode after the disabled loads");
+    probe_codebooks("decode after the disabled loads");
+
+    set_step("load taken once LOAD_EN is 1");
+    set_load_enable(1'b1);
+    push_load(beats, 1'b0, 10, 4, 4);
+    send_stream(beats, 0, 0, "load of entries 10 to 13");
+    take_entries(1'b0, 10, 4);
+    expect_growth("load of entries 10 to 13", 0, 1, 0, 4);
+    probe_codebooks("decode after the load of entries 10 to 13");
+  endtask
+
+  // ==========================================================================
+  // Test: disabled load headers that cut a packet
+  // ==========================================================================
+
+  task automatic test_disabled_cut();
+    logic [256:0] beats [$];
+    set_step("disabled load headers cutting a packet");
+    prime_codebooks();
+    set_load_enable(1'b0);
+
+    push_decode(beats, 40, 4, 7);
+    push_load(beats, 1'b0, 20, 4, 4);
+    send_stream(beats, 40, 3, "disabled load header cutting a decode packet after 7 code beats");
+    expect_growth("disabled load header cutting a decode packet after 7 code beats", 3, 0, 1, 0);
+
+    beats.delete();
+    push_decode(beats, 0, 2, 0);
+    push_load(beats, 1'b1, 0, 2, 2);
+    send_stream(beats, 0, 0, "disabled load header cutting a decode header");
+    expect_growth("disabled load header cutting a decode header", 0, 0, 1, 0);
+
+    beats.delete();
+    push_decode(beats, 0, 2, 1);
+    push_load(beats, 1'b1, 255, 4, 4);
+    send_stream(beats, 0, 0, "disabled load header past the last entry cutting a decode packet");
+    expect_growth("disabled load header past the last entry cutting a decode packet", 0, 0, 1, 0);
+
+    // A load taken while LOAD_EN was 1 and cut after 3 of its 8 beats
+    set_load_enable(1'b1);
+    beats.delete();
+    push_load(beats, 1'b0, 30, 8, 3);
+    send_stream(beats, 0, 0, "load of entries 30 to 37, 3 beats sent");
+    take_entries(1'b0, 30, 3);
+    expect_growth("load of entries 30 to 37, 3 beats sent", 0, 0, 0, 3);
+    set_load_enable(1'b0);
+    beats.delete();
+    push_load(beats, 1'b0, 30, 8, 8);
+    send_stream(beats, 0, 0, "disabled load header cutting a load packet");
+    expect_growth("disabled load header cutting a load packet", 0, 0, 1, 0);
+
+    probe_codebooks("decode after the cuts");
+  endtask
+
+  // ==========================================================================
+  // Test: unknown kinds
+  // ==========================================================================
+
+  task automatic test_unknown_kind();
+    logic [256:0] beats [$];
+    logic [3:0]   kinds [5] = '{4'h0, 4'h3, 4'h7, 4'hF, 4'h5};
+    string        what;
+    set_step("unknown kinds");
+    prime_codebooks();
+    foreach (kinds[n]) begin
+      if (n == 4)
+        set_load_enable(1'b0);
+      what = $sformatf("unknown kind %0d with LOAD_EN %0d", kinds[n], n < 4);
+      beats.delete();
+      push_unknown(beats, kinds[n], 16 * n, n % 3 + 1);
+      send_stream(beats, 0, 0, what);
+      expect_growth(what, 0, 0, 1, 0);
+    end
+
+    // Cut and unknown kind in one header
+    beats.delete();
+    push_decode(beats, 100, 2, 3);
+    push_unknown(beats, 4'h9, 100, 2);
+    send_stream(beats, 100, 1, "unknown kind cutting a decode packet");
+    expect_growth("unknown kind cutting a decode packet", 1, 0, 2, 0);
+
+    probe_codebooks("decode after the unknown kinds");
+  endtask
+
+  // ==========================================================================
+  // Test: loads past the last entry with LOAD_EN at 1
+  // ==========================================================================
+
+  task automatic test_past_end();
+    logic [256:0] beats [$];
+    set_step("loads past the last entry");
+    prime_codebooks();
+    beats.delete();
+    push_load(beats, 1'b1, 255, 2, 2);
+    send_stream(beats, 0, 0, "load of entries 511 and 512");
+    expect_growth("load of entries 511 and 512", 0, 0, 1, 0);
+
+    beats.delete();
+    push_load(beats, 1'b0, 1, 512, 6);
+    send_stream(beats, 0, 0, "load of 512 entries from entry 1");
+    expect_growth("load of 512 entries from entry 1", 0, 0, 1, 0);
+
+    beats.delete();
+    push_load(beats, 1'b1, 200, 57, 57);
+    send_stream(beats, 0, 0, "load of entries 456 to 512");
+    expect_growth("load of entries 456 to 512", 0, 0, 1, 0);
+
+    // The same load one entry shorter ends at entry 511 and is taken
+    beats.delete();
+    push_load(beats, 1'b1, 200, 56, 56);
+    send_stream(beats, 0, 0, "load of entries 456 to 511");
+    take_entries(1'b1, 200, 56);
+    expect_growth("load of entries 456 to 511", 0, 1, 0, 56);
+
+    beats.delete();
+    push_decode(beats, 200, 3, 5);
+    push_load(beats, 1'b1, 250, 10, 10);
+    send_stream(beats, 200, 2, "load past the last entry cutting a decode packet");
+    expect_growth("load past the last entry cutting a decode packet", 2, 0, 2, 0);
+
+    probe_codebooks("decode after the loads past the last entry");
+  endtask
+
+  // ==========================================================================
+  // Test: load headers near a CTRL write
+  // ==========================================================================
+
+  // One CTRL write in each trial, and a load header sent delay clk cycles
+  // after the request rises. The trials step the header one cycle at a time
+  // from the request to well past the four cycles after the acknowledge, in
+  // two passes, since the clocks' phase moves the change of LOAD_EN by a
+  // cycle from one write to the next. A header accepted more than four
+  // cycles after the acknowledge is parsed with the new LOAD_EN.
+  localparam int RACE_DELAYS = 24;
+  localparam int RACE_PASSES = 2;
+
+  task automatic race_trial(bit enable, int delay, logic [256:0] beats [$],
+                            output longint from_request, output longint from_ack);
+    fork
+      reg_write(ADDR_CTRL, {31'd0, enable});
+      begin
+        wait (xfer_phase == 1);
+        @(posedge clk);
+        repeat (delay) @(negedge clk);
+        custom_cycles.delete();
+        send_custom(beats);
+      end
+    join
+    from_request = custom_cycles[0] - xfer_req_cycle;
+    from_ack     = custom_cycles[0] - xfer_ack_cycle;
+    repeat (40) @(negedge clk);
+  endtask
+
+  // A load in range is taken, or discarded and not counted. A load past the
+  // last entry is never taken, and counted only by a LOAD_EN of 1.
+  task automatic race_sweep(bit past_end);
+    logic [256:0] beats [$];
+    logic [31:0]  now [4];
+    longint       from_request;
+    longint       from_ack;
+    int           entry;
+    int           loads;
+    int           drops;
+    int           stalls;
+    int           taken;
+    int           counted;
+    bit           enable;
+    bit           settled;
+    string        what;
+    string        outcome;
+    for (int direction = 0; direction < 2; direction++) begin
+      enable  = direction == 0;
+      taken   = 0;
+      counted = 0;
+      for (int trial = 0; trial < RACE_PASSES * RACE_DELAYS; trial++) begin
+        entry = 64 * direction + trial;
+        set_load_enable(!enable);
+        beats.delete();
+        if (past_end)
+          push_load(beats, 1'b1, 255, 2, 2);
+        else
+          push_load(beats, 1'b0, entry, 1, 1);
+        race_trial(enable, trial % RACE_DELAYS, beats, from_request, from_ack);
+        read_counters(now[0], now[1], now[2], now[3]);
+        loads  = int'(now[1] - seen_counts[1]);
+        drops  = int'(now[2] - seen_counts[2]);
+        stalls = int'(now[3] - seen_counts[3]);
+        settled = from_ack > LOAD_EN_CYCLES;
+        what = $sformatf("%s header %0d cycles after the request and %0d after the acknowledge of LOAD_EN %0d to %0d",
+                         pick_text(past_end, "past-the-end load", $sformatf("load of entry %0d", entry)),
+                         from_request, from_ack, !enable, enable);
+        outcome = pick_text(loads == 1, "taken", "discarded");
+        $display("[%0.3f ns] %s: %s, DROP_COUNT grew by %0d", $realtime, what, outcome, drops);
+        if (now[0] != seen_counts[0] || loads < 0 || loads > 1 || stalls != loads || (past_end && loads != 0))
+          check_fail($sformatf("%s: LOAD_COUNT grew by %0d and STALL_COUNT by %0d", what, loads, stalls));
+        if (!past_end && drops != 0)
+          check_fail($sformatf("%s: %s and counted", what, outcome));
+        if (!past_end && settled && loads != int'(enable))
+          check_fail($sformatf("%s: %s with the new LOAD_EN", what, outcome));
+        if (past_end && (drops < 0 || drops > 1))
+          check_fail($sformatf("%s: DROP_COUNT grew by %0d", what, drops));
+        if (past_end && settled && enable && drops != 1)
+          check_fail($sformatf("%s: not counted with the new LOAD_EN", what));
+        if (!past_end && loads == 1)
+          take_entries(1'b0, entry, 1);
+        seen_counts = now;
+        taken   += loads;
+        counted += drops;
+      end
+      $display("[%0.3f ns] LOAD_EN %0d to %0d: %0d of %0d %s taken, %0d counted", $realtime, !enable, enable,
+               taken, RACE_PASSES * RACE_DELAYS, pick_text(past_end, "loads past the last entry", "loads in range"),
+               counted);
+      if (!past_end && (taken == 0 || taken == RACE_PASSES * RACE_DELAYS))
+        check_fail($sformatf("LOAD_EN %0d to %0d: %0d of %0d loads taken, so the trials did not cross the change",
+                             !enable, enable, taken, RACE_PASSES * RACE_DELAYS));
+    end
+  endtask
+
+  task automatic test_race(bit past_end);
+    set_step(pick_text(past_end, "loads past the last entry near a CTRL write", "loads in range near a CTRL write"));
+    prime_codebooks();
+    race_sweep(past_end);
+    probe_codebooks(pick_text(past_end, "decode after the loads past the last entry near a CTRL write",
+                              "decode after the loads in range near a CTRL write"));
+  endtask
+
+  // ==========================================================================
+  // Test: STEPPING and the unlisted address 0x3
+  // ==========================================================================
+
+  task automatic test_stepping_read();
+    logic [31:0] value;
+    bit          acked;
+    set_step("STEPPING read");
+    expect_register(ADDR_STEPPING, STEPPING_VALUE, "STEPPING");
+    reg_write(ADDR_CTRL, 32'd1);
+    expect_register(ADDR_STEPPING, STEPPING_VALUE, "STEPPING with LOAD_EN at 1");
+    for (int n = 0; n < 4; n++) begin
+      reg_transfer(1'b0, n % 2 == 0 ? ADDR_STEPPING : ADDR_ID, 32'd0, value, acked, 0);
+      if (!acked || value !== (n % 2 == 0 ? STEPPING_VALUE : ID_VALUE))
+        check_fail($sformatf("back-to-back read %0d of %s reads %08h", n,
+                             pick_text(n % 2 == 0, "STEPPING", "ID"), value));
+    end
+  endtask
+
+  // Writes of any data leave STEPPING, CTRL, the ID and the counters as they
+  // were. The counters are set first by a load, a drop and a decode.
+  task automatic test_stepping_write();
+    logic [31:0]  values [5];
+    logic [256:0] beats [$];
+    string        what;
+    set_step("STEPPING writes");
+    prime_codebooks();
+    push_unknown(beats, 4'h6, 0, 1);
+    send_stream(beats, 0, 0, "unknown kind before the writes");
+    expect_growth("unknown kind before the writes", 0, 0, 1, 0);
+    probe_codebooks("decode before the writes");
+
+    values    = '{32'h0000_0000, 32'hFFFF_FFFF, 32'h0000_00A0, 32'h0000_005E, 32'h0000_0000};
+    values[4] = rnd(RNG_REG);
+    for (int enable = 1; enable >= 0; enable--) begin
+      reg_write(ADDR_CTRL, 32'(enable));
+      foreach (values[n]) begin
+        what = $sformatf("STEPPING after a write of %08h with LOAD_EN %0d", values[n], enable);
+        reg_write(ADDR_STEPPING, enable == 1 ? values[n] & ~32'd1 : values[n] | 32'd1);
+        expect_register(ADDR_STEPPING, STEPPING_VALUE, what);
+        expect_register(ADDR_CTRL, 32'(enable), {what, ": CTRL"});
+      end
+    end
+    expect_register(ADDR_ID, ID_VALUE, "ID after writes to STEPPING");
+    expect_register(4'h3, 32'd0, "register 3 after writes to STEPPING");
+    expect_growth("counters after writes to STEPPING", 0, 0, 0, 0);
+
+    // LOAD_EN is still 0
+    repeat (LOAD_EN_CYCLES + 2) @(negedge clk);
+    beats.delete();
+    push_load(beats, 1'b0, 50, 2, 2);
+    send_stream(beats, 0, 0, "load after writes to STEPPING with bit 0 set");
+    expect_growth("load after writes to STEPPING with bit 0 set", 0, 0, 0, 0);
+    probe_codebooks("decode after writes to STEPPING");
+  endtask
+
+  task automatic test_unlisted_read();
+    logic [3:0] others [8] = '{4'h8, 4'h9, 4'hA, 4'hB, 4'hC, 4'hD, 4'hE, 4'hF};
+    set_step("register 3 reads");
+    expect_register(4'h3, 32'd0, "register 3");
+    reg_write(4'h3, rnd(RNG_REG) | 32'd1);
+    expect_register(4'h3, 32'd0, "register 3 after a write");
+    reg_write(4'h3, 32'hFFFF_FFFF);
+    expect_register(4'h3, 32'd0, "register 3 after a write of all ones");
+    reg_write(ADDR_STEPPING, 32'hFFFF_FFFF);
+    expect_register(4'h3, 32'd0, "register 3 after a write to register 2");
+    reg_write(ADDR_CTRL, 32'd1);
+    expect_register(4'h3, 32'd0, "register 3 with LOAD_EN at 1");
+    foreach (others[n])
+      expect_register(others[n], 32'd0, "unlisted address");
+    expect_register(ADDR_CTRL, 32'd1, "CTRL after writes to register 3");
+    expect_register(ADDR_ID, ID_VALUE, "ID after writes to register 3");
+  endtask
+
+  // ==========================================================================
+  // Test: DROP_COUNT saturation
+  // ==========================================================================
+
+  // The ports alone cannot bring a counter near 0xFFFFFFFF, so this test
+  // asks for each start value and runs only inside a bench wrapper that sets
+  // the counter and answers. Every outcome here is the same for both
+  // DROP_COUNT rules.
+  int          preset_request = 0;
+  int          preset_done    = 0;
+  logic [31:0] preset_value   = '0;
+
+  task automatic preset_drop_count(logic [31:0] value);
+    int waited;
+    preset_value = value;
+    preset_request++;
+    waited = 0;
+    while (preset_done != preset_request) begin
+      @(negedge clk);
+      if (++waited > 100)
+        bench_abort("DROP_COUNT was not preset: the saturation test runs only inside its bench wrapper");
+    end
+    expect_register(ADDR_DROP_COUNT, value, "DROP_COUNT after its preset");
+  endtask
+
+  task automatic saturated_event(logic [256:0] beats [$], int base, int groups, logic [31:0] expected,
+                                 string what);
+    send_stream(beats, base, groups, what);
+    expect_register(ADDR_DROP_COUNT, expected, what);
+  endtask
+
+  task automatic test_saturation();
+    logic [256:0] unknown [$];
+    logic [256:0] past [$];
+    logic [256:0] refused [$];
+    logic [256:0] unknown_cut [$];
+    logic [256:0] refused_cut [$];
+    set_step("DROP_COUNT at 0xFFFFFFFF");
+    prime_codebooks();
+    push_unknown(unknown, 4'hC, 0, 2);
+    push_load(past, 1'b1, 254, 4, 4);
+    push_load(refused, 1'b0, 70, 4, 4);
+    push_decode(unknown_cut, 0, 2, 3);
+    push_unknown(unknown_cut, 4'hE, 0, 1);
+    push_decode(refused_cut, 0, 2, 3);
+    push_load(refused_cut, 1'b0, 70, 4, 4);
+
+    preset_drop_count(32'hFFFF_FFFF);
+    saturated_event(unknown, 0, 0, 32'hFFFF_FFFF, "unknown kind at 0xFFFFFFFF");
+    saturated_event(past, 0, 0, 32'hFFFF_FFFF, "load past the last entry at 0xFFFFFFFF");
+    saturated_event(unknown_cut, 0, 1, 32'hFFFF_FFFF, "unknown kind cutting a decode packet at 0xFFFFFFFF");
+    set_load_enable(1'b0);
+    saturated_event(refused, 0, 0, 32'hFFFF_FFFF, "disabled load at 0xFFFFFFFF");
+    saturated_event(past, 0, 0, 32'hFFFF_FFFF, "disabled load past the last entry at 0xFFFFFFFF");
+    saturated_event(refused_cut, 0, 1, 32'hFFFF_FFFF, "disabled load header cutting a decode packet at 0xFFFFFFFF");
+
+    set_step("DROP_COUNT at 0xFFFFFFFE");
+    preset_drop_count(32'hFFFF_FFFE);
+    saturated_event(refused_cut, 0, 1, 32'hFFFF_FFFF, "disabled load header cutting a decode packet at 0xFFFFFFFE");
+    preset_drop_count(32'hFFFF_FFFE);
+    saturated_event(unknown_cut, 0, 1, 32'hFFFF_FFFF, "unknown kind cutting a decode packet at 0xFFFFFFFE");
+    preset_drop_count(32'hFFFF_FFFE);
+    saturated_event(unknown, 0, 0, 32'hFFFF_FFFF, "unknown kind at 0xFFFFFFFE");
+    saturated_event(unknown, 0, 0, 32'hFFFF_FFFF, "second unknown kind at 0xFFFFFFFE");
+
+    set_step("DROP_COUNT cleared at 0xFFFFFFFF");
+    reg_write(ADDR_DROP_COUNT, rnd(RNG_REG));
+    expect_register(ADDR_DROP_COUNT, 32'd0, "DROP_COUNT cleared at 0xFFFFFFFF");
+    saturated_event(unknown, 0, 0, 32'd1, "unknown kind after the clear");
+    look_counts();
+    probe_codebooks("decode after the saturated drops");
+  endtask
+
+  // ==========================================================================
+  // Test list
+  // ==========================================================================
+
+  // Stepping A1's tests run in a process of their own, which the simulator
+  // builds apart from the other tests
+  int    stepping_job_id = 0;
+  int    stepping_done_id = 0;
+  string stepping_job_name;
+
+  initial begin : stepping_tests
+    forever begin
+      wait (stepping_job_id != stepping_done_id);
+      case (stepping_job_name)
+        "disabled_load":  test_disabled_load();
+        "disabled_cut":   test_disabled_cut();
+        "unknown_kind":   test_unknown_kind();
+        "past_end":       test_past_end();
+        "enable_race":    test_race(1'b0);
+        "past_end_race":  test_race(1'b1);
+        "stepping_read":  test_stepping_read();
+        "stepping_write": test_stepping_write();
+        "unlisted_read":  test_unlisted_read();
+        default:          test_saturation();
+      endcase
+      stepping_done_id = stepping_job_id;
+    end
+  end
+
+  task automatic run_stepping_test(string name);
+    stepping_job_name = name;
+    stepping_job_id++;
+    wait (stepping_done_id == stepping_job_id);
+  endtask
+
+  // +test=stepping runs stepping A1's directed tests one after another. Tests
+  // are called from one place only, since the simulator builds a test at
+  // each call.
+  function automatic void add_test(ref string names [$], input string name);
+    if (name == "stepping") begin
+      names.push_back("disabled_load");
+      names.push_back("disabled_cut");
+      names.push_back("unknown_kind");
+      names.push_back("past_end");
+      names.push_back("enable_race");
+      names.push_back("past_end_race");
+      names.push_back("stepping_read");
+      names.push_back("stepping_write");
+      names.push_back("unlisted_read");
+    end else begin
+      names.push_back(name);
+    end
+  endfunction
+
+  // ==========================================================================
   // Main
   // ==========================================================================
 
   int    seed = 1;
   string then_name = "";
+  string tests [$];
 
   // Limits are about four times the simulated length of each test
   function automatic longint watchdog_limit(string name);
@@ -2437,6 +3176,12 @@
       "gaps", "registers":                          return 40000;
       "backpressure", "core_reset":                 return 80000;
       "reg_reset":                                  return 150000;
+      "disabled_load", "disabled_cut", "past_end":  return 20000;
+      "unknown_kind", "saturation":                 return 20000;
+      "stepping_read", "stepping_write":            return 20000;
+      "unlisted_read":                              return 20000;
+      "enable_race", "past_end_race":               return 100000;
+      "stepping":                                   return 260000;
       default:                                      return 900000;
     endcase
   endfunction
@@ -2475,6 +3220,9 @@
       "core_reset":   test_core_reset();
       "reg_reset":    test_reg_reset();
       "reset_sweep":  test_reset_sweep();
+      "disabled_load", "disabled_cut", "unknown_kind", "past_end", "enable_race", "past_end_race",
+      "stepping_read", "stepping_write", "unlisted_read", "saturation":
+                      run_stepping_test(name);
       default:        bench_abort({"unknown test ", name});
     endcase
   endtask
@@ -2491,10 +3239,13 @@
     wait (clk_period_ps > 0);
     $display("clk period %0d ps", clk_period_ps);
 
-    run_test(test_name);
-    if (then_name != "") begin
-      $display("[%0.3f ns] then test %s", $realtime, then_name);
-      run_test(then_name);
+    add_test(tests, test_name);
+    if (then_name != "")
+      add_test(tests, then_name);
+    foreach (tests[n]) begin
+      if (n > 0)
+        $display("[%0.3f ns] then test %s", $realtime, tests[n]);
+      run_test(tests[n]);
     end
 
     repeat (20) @(negedge clk);
