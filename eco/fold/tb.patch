diff -ruN a/tb/wdec_tb.sv b/tb/wdec_tb.sv
--- a/tb/wdec_tb.sv
+++ b/tb/wdec_tb.sv
@@ -13,6 +13,7 @@
   localparam int          MAX_IN_BEATS       = 8192;
   localparam int          MAX_OUT_BEATS      = 8192;
   localparam string       CASE_DIR           = "tests/cases/";
+  localparam string       UPPER_LOAD_CASE    = "upper_load";
 
   localparam logic [31:0] ID_VALUE           = 32'h5744_4543;
   localparam logic [3:0]  ADDR_ID            = 4'h0;
@@ -22,8 +23,8 @@
   localparam logic [3:0]  ADDR_DROP_COUNT    = 4'h6;
   localparam logic [3:0]  ADDR_STALL_COUNT   = 4'h7;
 
-  localparam longint      FIRST_BEAT_LATENCY = 19;
-  localparam int          WORST_LATENCY      = 26;
+  localparam longint      FIRST_BEAT_LATENCY = 20;
+  localparam int          WORST_LATENCY      = 27;
   localparam int          LATENCY_LIMIT      = 28;
   localparam int          RELOAD_IDLE_LIMIT  = 516;
   localparam longint      LOAD_SETTLE_CYCLES = 32;
@@ -322,15 +323,20 @@
     foreach (one_counts[i])
       one_counts[i] = '1;
 
-    path = {CASE_DIR, name, ".in.hex"};
-    require_file(path);
-    $readmemh(path, one_in);
-    path = {CASE_DIR, name, ".out.hex"};
-    require_file(path);
-    $readmemh(path, one_out);
-    path = {CASE_DIR, name, ".counts.hex"};
-    require_file(path);
-    $readmemh(path, one_counts);
+    // Cases from files, or built by the bench
+    if (name == UPPER_LOAD_CASE) begin
+      build_upper_load();
+    end else begin
+      path = {CASE_DIR, name, ".in.hex"};
+      require_file(path);
+      $readmemh(path, one_in);
+      path = {CASE_DIR, name, ".out.hex"};
+      require_file(path);
+      $readmemh(path, one_out);
+      path = {CASE_DIR, name, ".counts.hex"};
+      require_file(path);
+      $readmemh(path, one_counts);
+    end
 
     in_count = 0;
     while (in_count < MAX_IN_BEATS && one_in[in_count][259:256] != 4'hF)
@@ -1671,6 +1677,185 @@
   endtask
 
   // ==========================================================================
+  // Test: loads of stages 2 and 3 behind decoding
+  // ==========================================================================
+
+  // Decode packets alternate without gaps with loads that start at stages 2
+  // and 3, so that the ingress alone spaces each load's first write from the
+  // last issue before it. A write one cycle early meets stage 3's read for
+  // the last four vectors of that issue, which then take the written entry's
+  // old centroid. Their plane 3 codes never name that entry, so the error
+  // shows. Each packet after a load reads the entries just written.
+  //
+  // Centroid values are integers from 1 to 256, distinct for every entry and
+  // every write of it, and the scales are powers of two, so every weight is
+  // exact and computed here.
+  localparam int UPPER_ROUNDS       = 4;
+  localparam int LOAD_FOLLOW_CYCLES = 8;
+
+  int upper_groups     [UPPER_ROUNDS + 1] = '{2, 1, 16, 3, 4};
+  int upper_first      [UPPER_ROUNDS]     = '{40, 0, 120, 255};
+  int upper_beats      [UPPER_ROUNDS]     = '{4, 2, 8, 1};
+  int upper_completing [UPPER_ROUNDS];
+  int upper_headers    [UPPER_ROUNDS];
+
+  function automatic int upper_value(int stage, int entry, int version, int w);
+    return 1 + (37 * entry + 11 * w + 101 * version + 29 * stage) % 256;
+  endfunction
+
+  // An integer from 1 to 2048, times 2 to the power shift
+  function automatic logic [15:0] fp16_integer(int value, int shift);
+    int exponent;
+    exponent = 0;
+    while ((value >> (exponent + 1)) != 0)
+      exponent++;
+    return {1'b0, 5'(exponent + 15 + shift), 10'(value << (10 - exponent))};
+  endfunction
+
+  function automatic logic [127:0] upper_centroid(int stage, int entry, int version);
+    logic [127:0] centroid;
+    for (int w = 0; w < 8; w++)
+      centroid[16*w +: 16] = fp16_integer(upper_value(stage, entry, version, w), 0);
+    return centroid;
+  endfunction
+
+  task automatic build_upper_load();
+    int           version [4][256];
+    int           codes [4][16];
+    int           in_beat;
+    int           out_beat;
+    int           groups;
+    int           shift;
+    int           entry;
+    int           sum;
+    int unsigned  pick;
+    logic [256:0] header;
+    logic [255:0] planes;
+    logic [511:0] weights;
+
+    // Codes come from a sequence of their own, so that the case does not
+    // depend on the tests run before it
+    foreach (version[s, e])
+      version[s][e] = 0;
+    pick     = 32'h2F6E_2B1D;
+    in_beat  = 0;
+    out_beat = 0;
+    groups   = 0;
+
+    // Every entry of the four stages
+    one_in[in_beat] = {3'b000, load_header(1'b0, 0, 512)};
+    in_beat++;
+    for (int e = 0; e < 512; e++) begin
+      one_in[in_beat] = {4'b0000, upper_centroid(2 * (e / 256) + 1, e % 256, 0),
+                         upper_centroid(2 * (e / 256), e % 256, 0)};
+      in_beat++;
+    end
+
+    for (int r = 0; r <= UPPER_ROUNDS; r++) begin
+      // Decode packet, scales 0.5 to 4
+      header = decode_header(upper_groups[r], 8'h38);
+      for (int g = 0; g < upper_groups[r]; g++)
+        header[8*g +: 8] = {1'b0, 4'(6 + g % 4), 3'b000};
+      one_in[in_beat] = {3'b000, header};
+      in_beat++;
+
+      // Planes 2 and 3 read the last load's entries in every other vector,
+      // and entries around the next load's otherwise
+      for (int g = 0; g < upper_groups[r]; g++) begin
+        for (int v = 0; v < 16; v++) begin
+          for (int s = 0; s < 4; s++) begin
+            pick = pick * 32'd1664525 + 32'd1013904223;
+            if (s < 2)
+              codes[s][v] = int'(pick[31:24]);
+            else if (r > 0 && (v + g) % 2 == 0)
+              codes[s][v] = upper_first[r - 1] + int'(pick[31:16] % 16'(upper_beats[r - 1]));
+            else if (r < UPPER_ROUNDS)
+              codes[s][v] = (upper_first[r] + 254 + int'(pick[31:16] % 16'(upper_beats[r] + 4))) % 256;
+            else
+              codes[s][v] = int'(pick[31:24]);
+          end
+          if (r > 0 && g == 0 && v == 0) begin
+            codes[2][v] = upper_first[r - 1];
+            codes[3][v] = upper_first[r - 1];
+          end
+          if (r < UPPER_ROUNDS && g == upper_groups[r] - 1 && v >= 12 && codes[3][v] == upper_first[r])
+            codes[3][v] = (codes[3][v] + 1) % 256;
+        end
+
+        for (int b = 0; b < 2; b++) begin
+          planes = '0;
+          for (int v = 0; v < 16; v++) begin
+            planes[8*v +: 8]       = 8'(codes[2*b][v]);
+            planes[128 + 8*v +: 8] = 8'(codes[2*b + 1][v]);
+          end
+          one_in[in_beat] = {4'b0000, planes};
+          in_beat++;
+        end
+
+        // Expected beats, completed by the second code beat
+        shift = g % 4 - 1;
+        for (int b = 0; b < 4; b++) begin
+          for (int l = 0; l < 4; l++) begin
+            for (int w = 0; w < 8; w++) begin
+              sum = 0;
+              for (int s = 0; s < 4; s++) begin
+                entry = codes[s][4*b + l];
+                sum += upper_value(s, entry, version[s][entry], w);
+              end
+              weights[128*l + 16*w +: 16] = fp16_integer(sum, shift);
+            end
+          end
+          one_out[out_beat] = {16'(in_beat - 1), weights};
+          out_beat++;
+        end
+        groups++;
+      end
+
+      // Load of stages 2 and 3, new values
+      if (r < UPPER_ROUNDS) begin
+        upper_completing[r] = in_beat - 1;
+        upper_headers[r]    = in_beat;
+        one_in[in_beat] = {3'b000, load_header(1'b1, upper_first[r], upper_beats[r])};
+        in_beat++;
+        for (int n = 0; n < upper_beats[r]; n++) begin
+          entry = upper_first[r] + n;
+          version[2][entry]++;
+          version[3][entry]++;
+          one_in[in_beat] = {4'b0000, upper_centroid(3, entry, version[3][entry]),
+                             upper_centroid(2, entry, version[2][entry])};
+          in_beat++;
+        end
+      end
+    end
+
+    one_counts[0] = groups;
+    one_counts[1] = 1 + UPPER_ROUNDS;
+    one_counts[2] = 0;
+  endtask
+
+  task automatic test_upper_load();
+    longint follow;
+    set_step("loads of stages 2 and 3 behind decoding");
+    sink_mode   = SINK_READY;
+    model_on    = 1'b1;
+    gap_percent = 0;
+    rude_sender = 1'b0;
+    run_case(UPPER_LOAD_CASE);
+
+    // The last issue comes 4 or more cycles after the completing beat, and
+    // the drain 9 or more after that. A first payload beat taken within 8
+    // cycles is therefore held by the ingress, not by the sender.
+    foreach (upper_headers[r]) begin
+      follow = accept_cycle[upper_headers[r] + 1] - accept_cycle[upper_completing[r]];
+      $display("[%0.3f ns] load of entries %0d to %0d at beat %0d: first payload beat taken %0d cycles after the completing beat",
+               $realtime, upper_first[r], upper_first[r] + upper_beats[r] - 1, upper_headers[r], follow);
+      if (accept_cycle[upper_completing[r]] < 0 || follow < 0 || follow > LOAD_FOLLOW_CYCLES)
+        check_fail($sformatf("load at beat %0d: first payload beat taken %0d cycles after the completing beat, limit %0d",
+                             upper_headers[r], follow, LOAD_FOLLOW_CYCLES));
+    end
+  endtask
+
+  // ==========================================================================
   // Test: register port
   // ==========================================================================
 
@@ -2246,6 +2431,7 @@
   function automatic longint watchdog_limit(string name);
     case (name)
       "workload", "loads", "malformed", "special": return 20000;
+      "upper_load":                                 return 20000;
       "sweep":                                      return 20000;
       "refusals", "load_stalls":                    return 40000;
       "gaps", "registers":                          return 40000;
@@ -2284,6 +2470,7 @@
       "sweep":        test_sweep();
       "refusals":     test_refusals();
       "load_stalls":  test_load_stalls();
+      "upper_load":   test_upper_load();
       "registers":    test_registers();
       "core_reset":   test_core_reset();
       "reg_reset":    test_reg_reset();
