margin: deferral margins of 4 at p+1 and 7 at p+2
diff -u a/rtl/engine/lzms_selector.sv b/rtl/engine/lzms_selector.sv
--- a/rtl/engine/lzms_selector.sv	2026-12-21 07:01:33.977067154 +0000
+++ b/rtl/engine/lzms_selector.sv	2026-12-21 07:01:38.025113795 +0000
@@ -76,8 +76,8 @@
   localparam logic [1:0] ISSUE_HOLD  = 2'd2;
 
   // deferral margins for p+1 and p+2
-  localparam logic [7:0] MARGIN1 = 8'd1;
-  localparam logic [7:0] MARGIN2 = 8'd1;
+  localparam logic [7:0] MARGIN1 = 8'd4;
+  localparam logic [7:0] MARGIN2 = 8'd7;
 
   localparam logic [2:0][12:0] INITIAL_REPEATS = {13'd8, 13'd4, 13'd1};
 
