# ECO 1: an overflowing accumulator sum saturates to the largest finite FP32 value
--- a/rtl/sae_fp32_add.sv
+++ b/rtl/sae_fp32_add.sv
@@ -17,9 +17,9 @@
     localparam logic [31:0] CANONICAL_NAN = 32'h7fc0_0000;
     localparam logic [30:0] INFINITY      = 31'h7f80_0000;
 
-    // Magnitude taken on overflow. ECO 1 replaces this constant with the
-    // largest finite value (31'h7f7f_ffff).
-    localparam logic [30:0] OVERFLOW_MAGNITUDE = INFINITY;
+    // Magnitude taken on overflow of a finite sum. Infinite operands take the
+    // infinity branch ahead of it and still give infinity.
+    localparam logic [30:0] OVERFLOW_MAGNITUDE = 31'h7f7f_ffff;
 
     // -------------------------------------------------------------------------
     // Stage clock gates
