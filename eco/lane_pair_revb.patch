--- a/rtl/lane_rd.sv
+++ b/rtl/lane_rd.sv
@@ -227,7 +227,9 @@
 
   // BAND REPORT
   localparam logic signed [7:0] MID  = 8'(EB_MID);
-  localparam logic signed [7:0] BAND = 8'(EB_BAND);
+  // Revision B: two words either side of EB_MID are in band. EB_BAND stays at
+  // revision A's value, because the top compiles the same package.
+  localparam logic signed [7:0] BAND = 8'(EB_BAND + 1);
 
   logic signed [7:0] distance;
   logic [2:0]        band;
