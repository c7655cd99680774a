diff -ruN a/rtl/wdec.v b/rtl/wdec.v
--- a/rtl/wdec.v
+++ b/rtl/wdec.v
@@ -167,14 +167,17 @@
   // ==========================================================================
 
   // -0 is the additive identity of every lane. Stages 1 to 3 take their
-  // valid from the code skew, so only stage 3's sum_valid is used.
+  // valid from the code skew, so only stage 1's sum_valid, which loads the
+  // turn's rank, and stage 3's are used.
   wire [128*LANES-1:0] sum_identity = {8*LANES{16'h8000}};
 
   wire [128*LANES-1:0] sum_0;
   wire [128*LANES-1:0] sum_1;
+  wire [128*LANES-1:0] sum_turn;
   wire [128*LANES-1:0] sum_2;
   wire [128*LANES-1:0] sum_3;
-  wire [2:0]           sum_valid_unused;
+  wire [1:0]           sum_valid_unused;
+  wire                 sum_valid_1;
   wire                 sum_valid_3;
 
   wdec_stage u_stage0 (
@@ -205,12 +208,24 @@
     .wr_data    (wr_data[255:128]),
     .sum_in     (sum_0),
     .sum_out    (sum_1),
-    .sum_valid  (sum_valid_unused[1]),
+    .sum_valid  (sum_valid_1),
     .scan_en    (scan_en),
     .scan_in    (scan_in[6:5]),
     .scan_out   (scan_out[6:5])
   );
 
+  // Rank in the east column, where the chain turns from stage 1 to stage 2
+  wdec_turn #(
+    .LANES (LANES)
+  ) u_turn (
+    .clk       (clk),
+    .stall     (stall_mid),
+    .sum_valid (sum_valid_1),
+    .sum_in    (sum_1),
+    .sum_out   (sum_turn),
+    .scan_en   (scan_en)
+  );
+
   wdec_stage u_stage2 (
     .clk        (clk),
     .rst_n      (core_rst_n),
@@ -220,9 +235,9 @@
     .wr_en      (wr_en[2]),
     .wr_addr    (wr_addr),
     .wr_data    (wr_data[127:0]),
-    .sum_in     (sum_1),
+    .sum_in     (sum_turn),
     .sum_out    (sum_2),
-    .sum_valid  (sum_valid_unused[2]),
+    .sum_valid  (sum_valid_unused[1]),
     .scan_en    (scan_en),
     .scan_in    (scan_in[8:7]),
     .scan_out   (scan_out[8:7])
diff -ruN a/rtl/wdec_code_skew.v b/rtl/wdec_code_skew.v
--- a/rtl/wdec_code_skew.v
+++ b/rtl/wdec_code_skew.v
@@ -14,9 +14,10 @@
   output [7:0]   scale
 );
 
-  // One valid line serves every stage: stage k taps it after 3k registers,
-  // and the group scale uses it up to the 14th register, where the scale
-  // meets stage 3's sum_out at the scale partition.
+  // One valid line serves every stage. Stage 1 taps it after 3 registers,
+  // and stages 2 and 3 after 7 and 10, one more for the turn's rank on the
+  // partial sum. The group scale uses it up to the 15th register, where the
+  // scale meets stage 3's sum_out at the scale partition.
 
   // ==========================================================================
   // Entry registers
@@ -34,13 +35,13 @@
   // Valid line
   // ==========================================================================
 
-  reg [12:0] valid;
+  reg [13:0] valid;
 
   always @(posedge clk) begin
     if (!rst_q) begin
-      valid <= 13'd0;
+      valid <= 14'd0;
     end else if (!stall_q) begin
-      valid <= {valid[11:0], issue_valid};
+      valid <= {valid[12:0], issue_valid};
     end
   end
 
@@ -50,9 +51,9 @@
   // Each register loads only when its input holds a valid vector set.
 
   reg [31:0] code_1     [0:2];
-  reg [31:0] code_2     [0:5];
-  reg [31:0] code_3     [0:8];
-  reg [7:0]  scale_line [0:13];
+  reg [31:0] code_2     [0:6];
+  reg [31:0] code_3     [0:9];
+  reg [7:0]  scale_line [0:14];
 
   integer tap;
 
@@ -73,7 +74,7 @@
     if (!stall_q & issue_valid) begin
       code_2[0] <= issue_code[63:32];
     end
-    for (tap = 1; tap < 6; tap = tap + 1) begin
+    for (tap = 1; tap < 7; tap = tap + 1) begin
       if (!stall_q & valid[tap-1]) begin
         code_2[tap] <= code_2[tap-1];
       end
@@ -85,7 +86,7 @@
     if (!stall_q & issue_valid) begin
       code_3[0] <= issue_code[95:64];
     end
-    for (tap = 1; tap < 9; tap = tap + 1) begin
+    for (tap = 1; tap < 10; tap = tap + 1) begin
       if (!stall_q & valid[tap-1]) begin
         code_3[tap] <= code_3[tap-1];
       end
@@ -97,7 +98,7 @@
     if (!stall_q & issue_valid) begin
       scale_line[0] <= issue_scale;
     end
-    for (tap = 1; tap < 14; tap = tap + 1) begin
+    for (tap = 1; tap < 15; tap = tap + 1) begin
       if (!stall_q & valid[tap-1]) begin
         scale_line[tap] <= scale_line[tap-1];
       end
@@ -109,11 +110,11 @@
   // ==========================================================================
 
   assign stage_valid[0]     = valid[2];
-  assign stage_valid[1]     = valid[5];
-  assign stage_valid[2]     = valid[8];
+  assign stage_valid[1]     = valid[6];
+  assign stage_valid[2]     = valid[9];
   assign stage_code[31:0]   = code_1[2];
-  assign stage_code[63:32]  = code_2[5];
-  assign stage_code[95:64]  = code_3[8];
-  assign scale              = scale_line[13];
+  assign stage_code[63:32]  = code_2[6];
+  assign stage_code[95:64]  = code_3[9];
+  assign scale              = scale_line[14];
 
 endmodule
diff -ruN a/rtl/wdec_ingress.v b/rtl/wdec_ingress.v
--- a/rtl/wdec_ingress.v
+++ b/rtl/wdec_ingress.v
@@ -43,20 +43,22 @@
   // Codebook write ordering
   // ==========================================================================
   // Counted in cycles in which the stall is low, because the issue logic, the
-  // write register, the code skew and every stage hold on the same edges.
+  // write register, the code skew, the turn's rank and every stage hold on the
+  // same edges.
   // A vector issued in cycle I is captured by the code register of stage k at
-  // edge I+1+3k, and that stage reads its SRAMs at edge I+2+3k. A load row
-  // drained in cycle D is in the write register here at edge D+1, in the
-  // stage's write register at D+2, and in the SRAMs at D+3.
+  // edge I+1+3k+p, where p is the stage's pair, because stages 2 and 3 sit
+  // one rank behind the turn. That stage reads its SRAMs one edge later. A
+  // load row drained in cycle D is in the write register here at edge D+1, in
+  // the stage's write register at D+2, and in the SRAMs at D+3.
   // The write must follow the last read of every earlier group and precede the
   // first read of every later group, and a stage's write and code registers
   // must never capture on the same edge (one SRAM cycle cannot read and write).
   // Earlier group, last issue cycle L, upper stage 2p+1 of pair p:
-  //   D+2 > L+1+3(2p+1), so D-L >= 6p+3 (3 for pair 0, 9 for pair 1).
+  //   D+2 > L+1+3(2p+1)+p, so D-L >= 7p+3 (3 for pair 0, 10 for pair 1).
   // Later group, first issue cycle N, lower stage 2p:
-  //   N+1+6p > D+2, so N-D >= 2-6p. Pair 0 needs 2, which is used for both.
+  //   N+1+7p > D+2, so N-D >= 2-7p. Pair 0 needs 2, which is used for both.
   localparam [3:0] ISSUE_TO_DRAIN_PAIR0 = 4'd3;
-  localparam [3:0] ISSUE_TO_DRAIN_PAIR1 = 4'd9;
+  localparam [3:0] ISSUE_TO_DRAIN_PAIR1 = 4'd10;
   localparam [1:0] DRAIN_TO_ISSUE       = 2'd2;
 
   // ==========================================================================
diff -ruN a/rtl/wdec_turn.v b/rtl/wdec_turn.v
--- a/rtl/wdec_turn.v
+++ b/rtl/wdec_turn.v
@@ -0,0 +1,59 @@
+// ============================================================================
+// wdec_turn.v  Partial-sum register rank at the chain's turn
+// ============================================================================
+
+module wdec_turn #(
+  parameter LANES = 4
+) (
+  input                  clk,
+  input                  stall,
+  input                  sum_valid,
+  input  [128*LANES-1:0] sum_in,
+  output [128*LANES-1:0] sum_out,
+  input                  scan_en
+);
+
+  localparam VALUES = 8 * LANES;
+
+  // ==========================================================================
+  // Stall entry register
+  // ==========================================================================
+
+  reg stall_q;
+
+  always @(posedge clk) begin
+    stall_q <= stall;
+  end
+
+  // ==========================================================================
+  // Partial-sum rank
+  // ==========================================================================
+  // The rank must hold through a stall, because stage 1's result register
+  // already holds the next sum on the edge that freezes both. It has no
+  // reset, so its gates take the load enable alone.
+
+  wire load = sum_valid && !stall_q;
+
+  // One gate for each value of 16 flip-flops
+  genvar value;
+  generate
+    for (value = 0; value < VALUES; value = value + 1) begin : g_value
+      wire       value_clk;
+      reg [15:0] sum_q;
+
+      wdec_clock_gate u_gate (
+        .clk         (clk),
+        .enable      (load),
+        .test_enable (scan_en),
+        .gated_clk   (value_clk)
+      );
+
+      always @(posedge value_clk) begin
+        sum_q <= sum_in[16*value+15:16*value];
+      end
+
+      assign sum_out[16*value+15:16*value] = sum_q;
+    end
+  endgenerate
+
+endmodule
