# ECO 2: in_ready also falls at a row boundary while the free writeback rows are below WB_THRESHOLD
--- a/rtl/sae_regs.sv
+++ b/rtl/sae_regs.sv
@@ -24,7 +24,8 @@
     input  logic        drain_busy,
     input  logic [4:0]  free_rows,
 
-    output logic        drain_start
+    output logic        drain_start,
+    output logic        writeback_stop
 );
 
     // -------------------------------------------------------------------------
@@ -109,6 +110,26 @@
     end
 
     // -------------------------------------------------------------------------
+    // Writeback threshold
+    // -------------------------------------------------------------------------
+    logic       threshold_write;
+    logic [4:0] threshold_q;
+
+    assign threshold_write = byte0_write & (write_address == WB_THRESHOLD);
+
+    always_ff @(posedge clk) begin
+        if (core_rst) begin
+            threshold_q <= 5'd0;
+        end else if (threshold_write) begin
+            threshold_q <= write_data[4:0];
+        end
+    end
+
+    // The count is never below 0, so a field of 0 disables the stop, and it
+    // never exceeds 16, so a field of 17 to 31 holds it.
+    assign writeback_stop = free_rows < threshold_q;
+
+    // -------------------------------------------------------------------------
     // Read multiplexer
     // -------------------------------------------------------------------------
     always_comb begin
@@ -116,7 +137,7 @@
             CTRL:         read_data = 32'd0;
             STATUS:       read_data = {19'd0, free_rows, 7'd0, drain_busy};
             ERROR:        read_data = {31'd0, framing_q};
-            WB_THRESHOLD: read_data = 32'd0;
+            WB_THRESHOLD: read_data = {27'd0, threshold_q};
             ROWS_IN:      read_data = rows_in_q;
             HITS:         read_data = hits_q;
             MISSES:       read_data = misses_q;
--- a/rtl/sae_top.sv
+++ b/rtl/sae_top.sv
@@ -63,6 +63,8 @@
     logic       drain_busy;
     logic [3:0] drain_wait;
     logic       drain_start;
+    logic       writeback_stop;
+    logic       ingress_stop;
 
     logic         bus_valid;
     logic         bus_ready;
@@ -153,12 +155,16 @@
     // -------------------------------------------------------------------------
     // Ingress and router
     // -------------------------------------------------------------------------
+    // The writeback threshold stops the ingress at a row boundary, as a drain
+    // does, so a row in flight always completes.
+    assign ingress_stop = drain_busy | writeback_stop;
+
     sae_ingress u_ingress (
         .clk            (clk),
         .core_rst       (core_rst),
         .core_rst_early (core_rst_early),
         .scan_en        (scan_en),
-        .drain_stop     (drain_busy),
+        .drain_stop     (ingress_stop),
         .in_valid       (in_valid),
         .in_ready       (in_ready),
         .in_last        (in_last),
@@ -448,7 +454,8 @@
         .slice_miss        (slice_miss),
         .drain_busy        (drain_busy),
         .free_rows         (free_rows),
-        .drain_start       (drain_start)
+        .drain_start       (drain_start),
+        .writeback_stop    (writeback_stop)
     );
 
 endmodule
