diff -ru a/rtl/txf_marker_insert.sv b/rtl/txf_marker_insert.sv
--- a/rtl/txf_marker_insert.sv
+++ b/rtl/txf_marker_insert.sv
@@ -14,8 +14,10 @@
 );
 
   // alignment marker, word 0 in the low bits
-  localparam int AM_LEN = 4;
+  localparam int AM_LEN = 6;
   localparam logic [64*AM_LEN-1:0] AM = {
+    64'h690F_3C5A_A5C3_F096,
+    64'h96F0_C3A5_5A3C_0F69,
     64'hC3A5_0F69_5A3C_F096,
     64'h3C5A_F096_A5C3_0F69,
     64'hA5C3_690F_F096_3C5A,
