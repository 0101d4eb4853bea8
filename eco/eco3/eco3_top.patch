# ECO 3: ERROR[1] records a drain start that finds a drain pending or running
--- a/rtl/sae_regs.sv
+++ b/rtl/sae_regs.sv
@@ -46,12 +46,18 @@
     logic byte0_write;
     logic count_clear;
     logic framing_clear;
+    logic drain_ignored_set;
+    logic drain_ignored_clear;
 
     assign byte0_write   = write_strobe & write_byte_enable[0];
     assign drain_start   = byte0_write & (write_address == CTRL) & write_data[0];
     assign count_clear   = byte0_write & (write_address == CTRL) & write_data[1];
     assign framing_clear = byte0_write & (write_address == ERROR) & write_data[0];
 
+    // Drain start while busy
+    assign drain_ignored_set   = drain_start & drain_busy;
+    assign drain_ignored_clear = byte0_write & (write_address == ERROR) & write_data[1];
+
     // -------------------------------------------------------------------------
     // Event capture
     // -------------------------------------------------------------------------
@@ -83,6 +89,7 @@
     logic [31:0] misses_q;
     logic [31:0] rows_out_q;
     logic        framing_q;
+    logic        drain_ignored_q;
     logic [31:0] rows_in_sum;
     logic [31:0] hits_sum;
     logic [31:0] misses_sum;
@@ -100,12 +107,14 @@
             misses_q   <= 32'd0;
             rows_out_q <= 32'd0;
             framing_q  <= 1'b0;
+            drain_ignored_q <= 1'b0;
         end else begin
             rows_in_q  <= count_clear ? {31'd0, row_accepted} : rows_in_sum;
             hits_q     <= count_clear ? {29'd0, hit_events} : hits_sum;
             misses_q   <= count_clear ? {29'd0, miss_events} : misses_sum;
             rows_out_q <= count_clear ? {31'd0, row_sent} : rows_out_sum;
             framing_q  <= framing_error | (framing_q & ~framing_clear);
+            drain_ignored_q <= drain_ignored_set | (drain_ignored_q & ~drain_ignored_clear);
         end
     end
 
@@ -136,7 +145,7 @@
         case (read_address)
             CTRL:         read_data = 32'd0;
             STATUS:       read_data = {19'd0, free_rows, 7'd0, drain_busy};
-            ERROR:        read_data = {31'd0, framing_q};
+            ERROR:        read_data = {30'd0, drain_ignored_q, framing_q};
             WB_THRESHOLD: read_data = {27'd0, threshold_q};
             ROWS_IN:      read_data = rows_in_q;
             HITS:         read_data = hits_q;
