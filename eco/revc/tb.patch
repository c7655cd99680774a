diff -ru a/tb/wdec_tb.sv b/tb/wdec_tb.sv
--- a/tb/wdec_tb.sv
+++ b/tb/wdec_tb.sv
@@ -256,6 +256,7 @@
   longint       present_cycle [MAX_OUT_BEATS];
   longint       out_cycle     [MAX_OUT_BEATS];
   int           full_reloads  [$];
+  bit           case_load_enable = 1'b1;
 
   task automatic require_file(string path);
     int fd;
@@ -269,6 +270,34 @@
     return index <= 0 ? 0 : out_upto[index - 1];
   endfunction
 
+  // Payload beats of the case that write a codebook entry, counted over
+  // ingress beats first to last. LOAD_EN starts as the case was started and
+  // follows the case's barriers.
+  function automatic longint written_load_beats(int first = 0, int last = MAX_IN_BEATS - 1);
+    bit     enable;
+    int     left;
+    int     entry;
+    longint written;
+    enable  = case_load_enable;
+    left    = 0;
+    written = 0;
+    for (int i = 0; i < case_in_count; i++) begin
+      if (case_in[i][257])
+        enable = case_in[i][258];
+      if (case_in[i][256]) begin
+        entry = 256 * int'(case_in[i][251]) + int'(case_in[i][247:240]);
+        left  = 0;
+        if (case_in[i][255:252] == 4'd2 && enable && entry + int'(case_in[i][232:224]) <= 511)
+          left = int'(case_in[i][232:224]) + 1;
+      end else if (left > 0) begin
+        left--;
+        if (i >= first && i <= last)
+          written++;
+      end
+    end
+    return written;
+  endfunction
+
   // A case is read once and may be repeated back to back in memory, so that
   // the same stream can follow itself without a gap (full reload between
   // decode packets).
@@ -1176,12 +1205,17 @@
     reg_read(ADDR_STALL_COUNT, stalls);
   endtask
 
+  // Every refused cycle holds the pipeline, and every payload beat written
+  // adds a cycle of its own, so with no refusal STALL_COUNT equals the
+  // payload beats written.
   task automatic check_counters(logic [31:0] groups, logic [31:0] loads, logic [31:0] drops,
-                                longint since_cycle, string what);
+                                longint since_cycle, string what, int first_beat = 0);
     logic [31:0] seen_groups;
     logic [31:0] seen_loads;
     logic [31:0] seen_drops;
     logic [31:0] seen_stalls;
+    longint      written;
+    written = written_load_beats(first_beat);
     read_counters(seen_groups, seen_loads, seen_drops, seen_stalls);
     if (seen_groups !== groups)
       check_fail($sformatf("%s: GROUP_COUNT %0d, expected %0d", what, seen_groups, groups));
@@ -1189,13 +1223,14 @@
       check_fail($sformatf("%s: LOAD_COUNT %0d, expected %0d", what, seen_loads, loads));
     if (seen_drops !== drops)
       check_fail($sformatf("%s: DROP_COUNT %0d, expected %0d", what, seen_drops, drops));
-    if (refusals == 0 && seen_stalls !== 0)
-      check_fail($sformatf("%s: STALL_COUNT %0d with no beat ever refused", what, seen_stalls));
-    if (refusals != 0 && (seen_stalls == 0 || longint'(seen_stalls) > cycle - since_cycle))
-      check_fail($sformatf("%s: STALL_COUNT %0d after %0d refused cycles in %0d cycles",
-                           what, seen_stalls, refusals, cycle - since_cycle));
-    $display("[%0.3f ns] %s counters: groups %0d loads %0d drops %0d stalls %0d (refused cycles %0d)",
-             $realtime, what, seen_groups, seen_loads, seen_drops, seen_stalls, refusals);
+    if (refusals == 0 && longint'(seen_stalls) != written)
+      check_fail($sformatf("%s: STALL_COUNT %0d with no beat refused and %0d payload beats written",
+                           what, seen_stalls, written));
+    if (refusals != 0 && (longint'(seen_stalls) < refusals + written || longint'(seen_stalls) > cycle - since_cycle))
+      check_fail($sformatf("%s: STALL_COUNT %0d after %0d refused cycles and %0d payload beats in %0d cycles",
+                           what, seen_stalls, refusals, written, cycle - since_cycle));
+    $display("[%0.3f ns] %s counters: groups %0d loads %0d drops %0d stalls %0d (refused cycles %0d, payload beats written %0d)",
+             $realtime, what, seen_groups, seen_loads, seen_drops, seen_stalls, refusals, written);
   endtask
 
   longint case_start_cycle = 0;
@@ -1206,6 +1241,7 @@
   task automatic start_case_body(string name, int prep, int repeats, bit load_enable);
     load_case(name, repeats);
     reset_case_stats();
+    case_load_enable = load_enable;
     ingress_stop = 1'b0;
     if (load_enable && !case_in[0][257])
       reg_write(ADDR_CTRL, 32'd1);
@@ -1502,7 +1538,8 @@
   // In full-rate streaming, a refusal of n cycles lets three more results
   // into the output FIFO before the hold takes effect, and the stall request
   // is cleared only once the FIFO is empty again. Each refusal therefore
-  // holds the pipeline for n + 2 cycles, which STALL_COUNT must show exactly.
+  // holds the pipeline for n + 2 cycles, which STALL_COUNT must show exactly,
+  // on top of one cycle for each payload beat of the case's full reload.
   task automatic test_refusals();
     logic [31:0] stalls;
     longint      expected_stalls;
@@ -1516,7 +1553,7 @@
     start_case("workload");
     wait (exp_ptr >= 200);
 
-    expected_stalls = 0;
+    expected_stalls = written_load_beats();
     bursts = 0;
     while (exp_ptr < case_out_count - 300) begin
       streak = 0;
@@ -1547,6 +1584,93 @@
   endtask
 
   // ==========================================================================
+  // Test: codebook loads counted as stalls
+  // ==========================================================================
+
+  // Each payload beat that writes a codebook entry adds one cycle to
+  // STALL_COUNT, and a cycle held by backpressure counts once, however many
+  // writes it holds. One refusal falls in the output run before each
+  // partial load and before the second full reload, while that load's
+  // payload is written, and one in the decoding after it. Each refusal of n
+  // cycles meets full-rate streaming with at least three beats behind it,
+  // so it holds the pipeline for n + 2 cycles.
+  localparam int LOAD_STALL_LEAD = 10;
+
+  task automatic refuse_at(int target, int hold, ref longint held_cycles);
+    longint refused_before;
+    longint refused;
+    wait (exp_ptr >= target);
+    if (exp_ptr != target)
+      check_fail($sformatf("output beat %0d was taken before its refusal", target));
+    refused_before = refusals;
+    sink_mode = SINK_HOLD;
+    repeat (hold) @(posedge clk);
+    sink_mode = SINK_READY;
+    repeat (4) @(posedge clk);
+    refused = refusals - refused_before;
+    $display("[%0.3f ns] output beat %0d refused for %0d cycles, %0d payload beats accepted so far",
+             $realtime, target, refused, written_load_beats(0, last_taken_beat()));
+    if (refused != longint'(hold))
+      check_fail($sformatf("output beat %0d refused for %0d cycles, %0d held low, so the output was not streaming",
+                           target, refused, hold));
+    held_cycles += refused + 2;
+  endtask
+
+  function automatic int last_taken_beat();
+    int last;
+    last = -1;
+    for (int i = 0; i < case_in_count; i++)
+      if (accept_cycle[i] >= 0)
+        last = i;
+    return last;
+  endfunction
+
+  task automatic test_load_stalls();
+    int          holds [6] = '{1, 4, 7, 2, 30, 3};
+    int          targets [$];
+    int          run_end;
+    int          run_start;
+    logic [31:0] stalls;
+    longint      held_cycles;
+    longint      written;
+    set_step("codebook loads under backpressure");
+    sink_mode = SINK_READY;
+    model_on  = 1'b0;
+    start_case("reload");
+
+    // Refused beats, LOAD_STALL_LEAD beats before the end of each output run
+    // that precedes a load, and one in the last run
+    run_start = 0;
+    for (int i = 1; i < case_in_count; i++) begin
+      if (case_in[i][256] && case_in[i][255:252] == 4'd2) begin
+        run_end = expected_before(i);
+        if (run_end - LOAD_STALL_LEAD <= run_start)
+          bench_abort($sformatf("case %s: the output run before the load at beat %0d is too short", case_name, i));
+        targets.push_back(run_end - LOAD_STALL_LEAD);
+        run_start = run_end;
+      end
+    end
+    if (case_out_count - 4 * LOAD_STALL_LEAD <= run_start)
+      bench_abort($sformatf("case %s: the last output run is too short", case_name));
+    targets.push_back(case_out_count - 4 * LOAD_STALL_LEAD);
+    if (targets.size() != $size(holds))
+      bench_abort($sformatf("case %s: %0d refusals placed, %0d planned", case_name, targets.size(), $size(holds)));
+
+    held_cycles = 0;
+    foreach (targets[n])
+      refuse_at(targets[n], holds[n], held_cycles);
+    finish_case();
+
+    written = written_load_beats();
+    reg_read(ADDR_STALL_COUNT, stalls);
+    $display("[%0.3f ns] STALL_COUNT %0d: %0d payload beats written, %0d cycles held by %0d refusals, expected %0d",
+             $realtime, stalls, written, held_cycles, targets.size(), written + held_cycles);
+    if (longint'(stalls) != written + held_cycles)
+      check_fail($sformatf("STALL_COUNT %0d, expected %0d payload beats and %0d held cycles",
+                           stalls, written, held_cycles));
+  endtask
+
+  // ==========================================================================
   // Test: register port
   // ==========================================================================
 
@@ -1757,7 +1881,7 @@
     if (resume_from != expected_before(next_header))
       check_fail($sformatf("decoding resumed at output beat %0d, expected %0d from the header at beat %0d",
                            resume_from, expected_before(next_header), next_header));
-    check_counters(remaining, 32'd0, 32'd0, case_start_cycle, {"after the reset ", where});
+    check_counters(remaining, 32'd0, 32'd0, case_start_cycle, {"after the reset ", where}, next_header);
     run_case("short", PREP_CLEAR);
   endtask
 
@@ -2115,40 +2239,42 @@
   // Main
   // ==========================================================================
 
-  int seed = 1;
+  int    seed = 1;
+  string then_name = "";
 
   // Limits are about four times the simulated length of each test
+  function automatic longint watchdog_limit(string name);
+    case (name)
+      "workload", "loads", "malformed", "special": return 20000;
+      "sweep":                                      return 20000;
+      "refusals", "load_stalls":                    return 40000;
+      "gaps", "registers":                          return 40000;
+      "backpressure", "core_reset":                 return 80000;
+      "reg_reset":                                  return 150000;
+      default:                                      return 900000;
+    endcase
+  endfunction
+
+  // +then=NAME runs a second test in the same run, since the sign-off takes
+  // at most twelve runs
   initial begin : watchdog
     string  name;
+    string  second;
     longint limit_ns;
-    name = "workload";
+    name   = "workload";
+    second = "";
     void'($value$plusargs("test=%s", name));
-    case (name)
-      "workload", "loads", "malformed", "special": limit_ns = 20000;
-      "sweep":                                      limit_ns = 20000;
-      "refusals":                                   limit_ns = 40000;
-      "gaps", "registers":                          limit_ns = 40000;
-      "backpressure", "core_reset":                 limit_ns = 80000;
-      "reg_reset":                                  limit_ns = 150000;
-      default:                                      limit_ns = 900000;
-    endcase
+    void'($value$plusargs("then=%s", second));
+    limit_ns = watchdog_limit(name);
+    if (second != "")
+      limit_ns += watchdog_limit(second);
     void'($value$plusargs("watchdog_ns=%d", limit_ns));
     #(limit_ns * 1.0);
     bench_abort($sformatf("watchdog: test %s still running after %0d ns", name, limit_ns));
   end
 
-  initial begin : main
-    void'($value$plusargs("seed=%d", seed));
-    if (!$value$plusargs("test=%s", test_name))
-      test_name = "workload";
-    seed_random(seed);
-    $display("test %s seed %0d", test_name, seed);
-
-    power_on();
-    wait (clk_period_ps > 0);
-    $display("clk period %0d ps", clk_period_ps);
-
-    case (test_name)
+  task automatic run_test(string name);
+    case (name)
       "workload":     test_workload();
       "backpressure": test_backpressure();
       "gaps":         test_gaps();
@@ -2157,12 +2283,32 @@
       "special":      test_special();
       "sweep":        test_sweep();
       "refusals":     test_refusals();
+      "load_stalls":  test_load_stalls();
       "registers":    test_registers();
       "core_reset":   test_core_reset();
       "reg_reset":    test_reg_reset();
       "reset_sweep":  test_reset_sweep();
-      default:        bench_abort({"unknown test ", test_name});
+      default:        bench_abort({"unknown test ", name});
     endcase
+  endtask
+
+  initial begin : main
+    void'($value$plusargs("seed=%d", seed));
+    if (!$value$plusargs("test=%s", test_name))
+      test_name = "workload";
+    void'($value$plusargs("then=%s", then_name));
+    seed_random(seed);
+    $display("test %s seed %0d", test_name, seed);
+
+    power_on();
+    wait (clk_period_ps > 0);
+    $display("clk period %0d ps", clk_period_ps);
+
+    run_test(test_name);
+    if (then_name != "") begin
+      $display("[%0.3f ns] then test %s", $realtime, then_name);
+      run_test(then_name);
+    end
 
     repeat (20) @(negedge clk);
     if (error_count == 0) begin
