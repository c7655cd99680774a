diff -ru a/rtl/wdec.v b/rtl/wdec.v
--- a/rtl/wdec.v
+++ b/rtl/wdec.v
@@ -74,6 +74,7 @@
   wire        load_event;
   wire [1:0]  drop_event;
   wire        stall_event;
+  wire        load_write_event;
 
   wdec_regfile u_regfile (
     .cfg_clk          (cfg_clk),
@@ -103,7 +104,8 @@
     .group_event      (group_event),
     .load_event       (load_event),
     .drop_event       (drop_event),
-    .stall_event      (stall_event)
+    .stall_event      (stall_event),
+    .load_write_event (load_write_event)
   );
 
   // ==========================================================================
@@ -138,6 +140,8 @@
     .stall_event     (stall_event)
   );
 
+  assign load_write_event = |wr_en;
+
   // ==========================================================================
   // Code skew
   // ==========================================================================
diff -ru a/rtl/wdec_core_regs.v b/rtl/wdec_core_regs.v
--- a/rtl/wdec_core_regs.v
+++ b/rtl/wdec_core_regs.v
@@ -13,7 +13,8 @@
   input             group_event,
   input             load_event,
   input      [1:0]  drop_event,
-  input             stall_event
+  input             stall_event,
+  input             load_write_event
 );
 
   localparam [1:0] SELECT_GROUP = 2'd0;
@@ -76,12 +77,25 @@
   reg [31:0] drop_count;
   reg [31:0] stall_count;
 
+  // Each counter stops at its largest value instead of wrapping. A clear
+  // still wins over an event in the same cycle.
+  wire group_full = &group_count;
+  wire load_full  = &load_count;
+  wire stall_full = &stall_count;
+
+  // DROP_COUNT adds up to two a cycle, so its sum saturates
+  wire [32:0] drop_sum = {1'b0, drop_count} + {31'd0, drop_event};
+
+  // STALL_COUNT counts a cycle held by backpressure or one in which a
+  // codebook load's payload beat is written, once if it is both
+  wire stall_cycle = stall_event | load_write_event;
+
   always @(posedge clk) begin
     if (!rst_q) begin
       group_count <= 32'd0;
     end else if (clear[0]) begin
       group_count <= 32'd0;
-    end else if (group_event) begin
+    end else if (group_event & ~group_full) begin
       group_count <= group_count + 32'd1;
     end
   end
@@ -91,7 +105,7 @@
       load_count <= 32'd0;
     end else if (clear[1]) begin
       load_count <= 32'd0;
-    end else if (load_event) begin
+    end else if (load_event & ~load_full) begin
       load_count <= load_count + 32'd1;
     end
   end
@@ -102,7 +116,7 @@
     end else if (clear[2]) begin
       drop_count <= 32'd0;
     end else if (drop_event != 2'd0) begin
-      drop_count <= drop_count + {30'd0, drop_event};
+      drop_count <= drop_sum[32] ? 32'hFFFF_FFFF : drop_sum[31:0];
     end
   end
 
@@ -111,7 +125,7 @@
       stall_count <= 32'd0;
     end else if (clear[3]) begin
       stall_count <= 32'd0;
-    end else if (stall_event) begin
+    end else if (stall_cycle & ~stall_full) begin
       stall_count <= stall_count + 32'd1;
     end
   end
