--- a/rtl/timing_loop.sv
+++ b/rtl/timing_loop.sv
@@ -21,10 +21,19 @@
   output logic [7:0]        nco_mu
 );
 
-  // Loop values are held to -2^21 .. 2^21 - 1, which keeps W between 0.375 and 0.625
+  // Loop values are held to -(2^19 - 2^13) .. 2^19 - 2^13 - 1, which keeps W
+  // between 0.46924 and 0.53076. The upper limit stays 920 ppm under 17/32,
+  // where the interpolator's symbol queue balances with the lanes at nominal
+  // rate, so lanes up to 500 ppm fast cannot overflow it.
+  localparam logic signed [22:0] LOOP_MAX = 23'sd516095;
+  localparam logic signed [22:0] LOOP_MIN = -23'sd516096;
+
   function automatic logic signed [21:0] clamp22(input logic signed [22:0] value);
-    if (value[22] != value[21]) begin
-      return value[22] ? 22'sh200000 : 22'sh1fffff;
+    if (value > LOOP_MAX) begin
+      return 22'(LOOP_MAX);
+    end
+    if (value < LOOP_MIN) begin
+      return 22'(LOOP_MIN);
     end
     return value[21:0];
   endfunction
