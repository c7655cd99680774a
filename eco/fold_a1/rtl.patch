diff -ruN a/rtl/wdec_ingress.v b/rtl/wdec_ingress.v
--- a/rtl/wdec_ingress.v
+++ b/rtl/wdec_ingress.v
@@ -144,7 +144,12 @@
 
   wire header_decode = (header_kind == KIND_DECODE);
   wire header_load   = (header_kind == KIND_LOAD) & load_enable & ~header_past;
-  wire header_drop   = ~header_decode & ~header_load;
+  // Stepping A1: a load header that the synchronized LOAD_EN refuses is
+  // discarded with its payload but not counted, since the chip top
+  // multicasts loads and selects the takers with LOAD_EN. The same sample
+  // decides the discard (header_load) and the count.
+  wire header_disabled = (header_kind == KIND_LOAD) & ~load_enable;
+  wire header_drop   = ~header_decode & ~header_load & ~header_disabled;
   wire header_cut    = (mode != MODE_IDLE);
 
   wire header_reserved_unused = &{1'b0, pend_fields[15:9]};
diff -ruN a/rtl/wdec_regfile.v b/rtl/wdec_regfile.v
--- a/rtl/wdec_regfile.v
+++ b/rtl/wdec_regfile.v
@@ -22,6 +22,9 @@
   localparam [31:0] ID_VALUE   = 32'h57444543;
   localparam [3:0]  ADDR_ID    = 4'h0;
   localparam [3:0]  ADDR_CTRL  = 4'h1;
+  // Stepping A1: STEPPING is read-only and names the DROP_COUNT rule
+  localparam [3:0]  ADDR_STEPPING  = 4'h2;
+  localparam [31:0] STEPPING_VALUE = 32'h000000A1;
   localparam [1:0]  PAGE_CORE  = 2'b01;
 
   // ==========================================================================
@@ -100,6 +103,7 @@
     case (held_address)
       ADDR_ID:   local_read_data = ID_VALUE;
       ADDR_CTRL: local_read_data = {31'd0, load_enable};
+      ADDR_STEPPING: local_read_data = STEPPING_VALUE;
       default:   local_read_data = 32'd0;
     endcase
   end
