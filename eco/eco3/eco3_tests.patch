# ECO 3 revision testbench: the DRAIN_IGNORED flag in the register model and its run
--- a/tb/sae_tb.sv
+++ b/tb/sae_tb.sv
@@ -96,6 +96,7 @@
 
     // Registers and counter events since the last core reset
     bit            model_framing = 1'b0;
+    bit            model_drain_ignored = 1'b0;
     longint        framing_event_cycle = -1000;
     longint        log_in_cycle [$];
     bit            log_in_hit [$];
@@ -345,6 +346,7 @@
           stage_valid[slice][slot] = 1'b0;
       end
       model_framing = 1'b0;
+      model_drain_ignored = 1'b0;
       threshold = 5'd0;
       log_in_cycle.delete();
       log_in_hit.delete();
@@ -479,6 +481,11 @@
             drain_pending = 1'b1;
             drain_applied = 1'b0;
             drain_write_cycle = at;
+          end else if (strb[0] && data[0]) begin
+            // The model's drain stays open until the bench sees it end, which
+            // can be after DRAIN_BUSY clears, so runs start a second drain
+            // only well inside a busy one.
+            model_drain_ignored = 1'b1;
           end
           if (strb[0] && data[1]) begin
             clear_cycle = at;
@@ -489,6 +496,8 @@
             model_framing = 1'b0;
             framing_event_cycle = at;
           end
+          if (strb[0] && data[1])
+            model_drain_ignored = 1'b0;
         end
         ADDR_WB_THRESHOLD:
           if (strb[0])
@@ -557,8 +566,10 @@
             fail($sformatf("STATUS reads %h when idle, expected %h", value, 32'(WB_ROWS) << 8));
         end
         ADDR_ERROR: begin
-          if (value[31:1] !== '0)
+          if (value[31:2] !== '0)
             fail($sformatf("ERROR reads %h", value));
+          if (value[1] !== model_drain_ignored)
+            fail($sformatf("ERROR.DRAIN_IGNORED is %b, expected %b", value[1], model_drain_ignored));
           if (ar_at > framing_event_cycle + 12 && value[0] !== model_framing)
             fail($sformatf("ERROR.FRAMING is %b, expected %b", value[0], model_framing));
         end
@@ -2877,6 +2888,7 @@
 
     case (test_name)
       "threshold":       test_threshold();
+      "drain_ignored":   test_drain_ignored();
       "workload":        test_workload();
       "random_spread":   test_random_spread();
       "random":          test_random();
@@ -2914,5 +2926,6 @@
   end
 
   `include "sae_tb_eco.svh"
+  `include "sae_tb_eco3.svh"
 
 endmodule
--- /dev/null
+++ b/tb/sae_tb_eco3.svh
@@ -0,0 +1,317 @@
+// =============================================================================
+// sae_tb_eco3.svh
+// Testbench run of the ECO 3 drain-ignored flag
+// =============================================================================
+
+  localparam logic [31:0] DRAIN_IGNORED = 32'h2;
+
+  // ===========================================================================
+  // Flag helpers
+  // ===========================================================================
+
+  task automatic expect_error(input logic [31:0] want, input string context_text);
+    logic [31:0] value;
+    read_check(ADDR_ERROR, value);
+    if (value !== want)
+      m.fail($sformatf("%s: ERROR reads %h, expected %h", context_text, value, want));
+  endtask
+
+  task automatic expect_busy(input bit want, input string context_text);
+    logic [31:0] value;
+    read_check(ADDR_STATUS, value);
+    if (value[0] !== want)
+      m.fail($sformatf("%s: DRAIN_BUSY is %b, expected %b", context_text, value[0], want));
+  endtask
+
+  // Rows staged over the slices, then a drain that the stalled drain stream
+  // keeps busy
+  task automatic held_drain(input int rows);
+    out_ready_mode = 0;
+    for (int n = 0; n < rows; n++)
+      send_kind(ROW_MISS, n % 4);
+    wait_idle(60);
+    out_ready_mode = 2;
+    axi_write(ADDR_CTRL, 32'h1);
+    steps(80);
+    if (out_valid !== 1'b1)
+      m.fail("no drained row held by the stalled drain stream");
+  endtask
+
+  task automatic release_drain();
+    out_ready_mode = 0;
+    wait_drain_done();
+    wait_idle(40);
+  endtask
+
+  task automatic ignored_start();
+    held_drain(4);
+    axi_write(ADDR_CTRL, 32'h1);
+    release_drain();
+  endtask
+
+  // A write and a read taken at one AXI edge E. The read returns the
+  // registers of cycle E+1, before the write lands at edge E+2, and a second
+  // read of the same address follows as soon as the slave takes it. The
+  // drain stream is released release_step cycles after the first AXI edge
+  // of the trial, or never for a negative step.
+  task automatic same_edge_access(input logic [11:0] write_addr, input logic [31:0] write_data,
+                                  input logic [11:0] read_addr, input int release_step, output longint written,
+                                  output longint release_edge, output logic [31:0] read_first,
+                                  output logic [31:0] read_second);
+    longint first_read;
+    bit     first_done;
+
+    watch_start();
+    axi_edge();
+    first_read = 0;
+    first_done = 1'b0;
+    release_edge = 0;
+    read_first = 'x;
+    for (int t = 0; t < 200 && r_taken < 2; t++) begin
+      if (t == release_step) begin
+        out_ready_mode = 0;
+        out_ready = 1'b1;
+        release_edge = cycle + 1;
+      end
+      if (t == 24) begin
+        axil_awvalid = 1'b1;
+        axil_wvalid = 1'b1;
+        axil_awaddr = write_addr;
+        axil_wdata = write_data;
+        axil_wstrb = 4'hF;
+        axil_arvalid = 1'b1;
+        axil_araddr = read_addr;
+      end
+      step();
+      if (writes_taken != 0) begin
+        axil_awvalid = 1'b0;
+        axil_wvalid = 1'b0;
+      end
+      if (reads_taken == 1 && first_read == 0) begin
+        axil_arvalid = 1'b0;
+        first_read = read_taken_at;
+      end
+      if (r_taken == 1 && !first_done) begin
+        read_first = r_taken_data;
+        first_done = 1'b1;
+        axil_arvalid = 1'b1;
+      end
+      if (reads_taken == 2)
+        axil_arvalid = 1'b0;
+    end
+    read_second = (r_taken == 2) ? r_taken_data : 'x;
+    written = write_taken_at;
+    if (writes_taken != 1 || reads_taken != 2 || r_taken != 2 || first_read != write_taken_at)
+      m.fail($sformatf("write of %h and read of %h not taken at one edge (%0d writes, %0d reads, %s)", write_addr,
+                       read_addr, writes_taken, reads_taken,
+                       $sformatf("edges %0d and %0d", write_taken_at, first_read)));
+    watch_stop();
+  endtask
+
+  // ===========================================================================
+  // Set and clear at their edges
+  // ===========================================================================
+
+  // A start during a held drain and a clear, each read at its own edge
+  task automatic flag_edges();
+    longint      written;
+    longint      release_edge;
+    logic [31:0] read_first;
+    logic [31:0] read_second;
+
+    held_drain(4);
+    same_edge_access(ADDR_CTRL, 32'h1, ADDR_ERROR, -1, written, release_edge, read_first, read_second);
+    m.write_effect(ADDR_CTRL, 32'h1, 4'hF, written);
+    if (read_first !== 32'h0 || read_second !== DRAIN_IGNORED)
+      m.fail($sformatf("start during a drain at edge %0d: ERROR reads %h at the same edge, then %h", written,
+                       read_first, read_second));
+    release_drain();
+
+    same_edge_access(ADDR_ERROR, DRAIN_IGNORED, ADDR_ERROR, -1, written, release_edge, read_first, read_second);
+    m.write_effect(ADDR_ERROR, DRAIN_IGNORED, 4'hF, written);
+    if (read_first !== DRAIN_IGNORED || read_second !== 32'h0)
+      m.fail($sformatf("clear at edge %0d: ERROR reads %h at the same edge, then %h", written, read_first,
+                       read_second));
+    expect_error(32'h0, "after the clear");
+  endtask
+
+  // ===========================================================================
+  // Start against the end of a drain
+  // ===========================================================================
+
+  // One drained row is held, and its release at edge R (the first edge with
+  // out_ready at 1) moves the end of the drain by single core cycles against
+  // the AXI edge of the start. The STATUS read taken with the start gives
+  // DRAIN_BUSY in the cycle before the start lands, which decides the flag.
+  // The next read, in cycle L+7 for a start landing at edge L, shows whether
+  // the start began a drain of its own. It relies on an empty drain staying
+  // busy for more than seven cycles, which holds in this design.
+  task automatic start_at_drain_end(input int release_step, output int landing, output bit busy_before);
+    longint      written;
+    longint      release_edge;
+    logic [31:0] read_first;
+    logic [31:0] read_second;
+    logic [31:0] value;
+
+    held_drain(1);
+    same_edge_access(ADDR_CTRL, 32'h1, ADDR_STATUS, release_step, written, release_edge, read_first, read_second);
+    landing = int'(written + 2 - release_edge);
+    busy_before = read_first[0];
+    $display("start landing at edge R+%0d: DRAIN_BUSY %b in the cycle before, %b in cycle R+%0d", landing,
+             read_first[0], read_second[0], landing + 7);
+
+    // An ignored start leaves the held drain alone, a taken one runs after it
+    if (busy_before) begin
+      m.model_drain_ignored = 1'b1;
+      if (read_second[0] !== 1'b0)
+        m.fail($sformatf("start landing at edge R+%0d during the drain: a second drain followed", landing));
+    end else begin
+      m.drain_write_cycle = written;
+      if (read_second[0] !== 1'b1)
+        m.fail($sformatf("start landing at edge R+%0d after the drain: no drain followed", landing));
+    end
+    wait_drain_done();
+    wait_idle(40);
+    read_check(ADDR_ERROR, value);
+    if (value[1] !== busy_before)
+      m.fail($sformatf("start landing at edge R+%0d with DRAIN_BUSY %b before it: DRAIN_IGNORED %b", landing,
+                       busy_before, value[1]));
+    axi_write(ADDR_ERROR, DRAIN_IGNORED);
+  endtask
+
+  // The start lands from 2 to 16 edges after the release, across the last
+  // busy cycle, and the outcome may change exactly once
+  task automatic drain_end_sweep();
+    int landing;
+    int last_busy;
+    int first_idle;
+    bit busy_before;
+    bit seen_busy;
+    bit seen_idle;
+
+    last_busy = -1;
+    first_idle = -1;
+    seen_busy = 1'b0;
+    seen_idle = 1'b0;
+    for (int release_step = 27; release_step >= 13; release_step--) begin
+      start_at_drain_end(release_step, landing, busy_before);
+      if (busy_before) begin
+        if (seen_idle)
+          m.fail($sformatf("DRAIN_BUSY at edge R+%0d after an idle cycle before R+%0d", landing, first_idle));
+        seen_busy = 1'b1;
+        last_busy = landing;
+      end else begin
+        seen_idle = 1'b1;
+        first_idle = (first_idle < 0) ? landing : first_idle;
+      end
+    end
+    $display("drain end sweep: start landing at R+%0d ignored, at R+%0d taken", last_busy, first_idle);
+    if (!seen_busy || !seen_idle || first_idle != last_busy + 1)
+      m.fail("drain end sweep did not place a start in both the last busy cycle and the first idle cycle");
+  endtask
+
+  // ===========================================================================
+  // Run
+  // ===========================================================================
+
+  task automatic test_drain_ignored();
+    int count;
+
+    // Reset value, and a start while idle
+    expect_error(32'h0, "after reset");
+    held_drain(8);
+    expect_busy(1'b1, "start while idle");
+    expect_error(32'h0, "start while idle");
+
+    // CTRL writes without a start leave it during a drain
+    axi_write(ADDR_CTRL, 32'h1, 4'b1110);
+    axi_write(ADDR_CTRL, 32'h2);
+    axi_write(ADDR_CTRL, 32'h0);
+    expect_error(32'h0, "CTRL writes without DRAIN_START during a drain");
+
+    // Start while running
+    axi_write(ADDR_CTRL, 32'h1);
+    expect_error(DRAIN_IGNORED, "start during a running drain");
+    expect_busy(1'b1, "after an ignored start");
+    release_drain();
+
+    // Sticky across reads, traffic and a later drain
+    expect_error(DRAIN_IGNORED, "second read");
+    for (int n = 0; n < 8; n++)
+      send_random(n % 4, 50);
+    wait_idle(40);
+    expect_error(DRAIN_IGNORED, "after traffic");
+    drain_and_check();
+    expect_error(DRAIN_IGNORED, "after a later drain");
+
+    // Writes that leave it
+    axi_write(ADDR_ERROR, 32'h0);
+    expect_error(DRAIN_IGNORED, "write of 0");
+    axi_write(ADDR_ERROR, 32'h1);
+    expect_error(DRAIN_IGNORED, "write of 1 to FRAMING");
+    axi_write(ADDR_ERROR, DRAIN_IGNORED, 4'b1110);
+    expect_error(DRAIN_IGNORED, "write of 1 without byte lane 0");
+    axi_write(ADDR_ERROR, 32'hFFFF_FFFD);
+    expect_error(DRAIN_IGNORED, "write of 1 to every bit but bit 1");
+
+    // Clear, also through the byte address
+    axi_write(ADDR_ERROR, DRAIN_IGNORED);
+    expect_error(32'h0, "write of 1 to bit 1");
+    ignored_start();
+    expect_error(DRAIN_IGNORED, "start during a drain");
+    axi_write(12'h00B, 32'hFFFF_FFFF, 4'b0001);
+    expect_error(32'h0, "write of ones to byte address 00B");
+
+    // A start with COUNT_CLEAR while the drain waits for beat 3 of a
+    // paused row
+    count = beat0_count;
+    send_paused(m.miss_index(1, 3), 0, 0, 0, 150);
+    wait (beat0_count != count);
+    steps(6);
+    axi_write(ADDR_CTRL, 32'h1);
+    expect_busy(1'b1, "drain pending behind a row");
+    expect_error(32'h0, "start with the ingress in mid-row");
+    axi_write(ADDR_CTRL, 32'h3);
+    expect_error(DRAIN_IGNORED, "start with both CTRL bits during a pending drain");
+    wait_drain_done();
+    wait_idle(40);
+    axi_write(ADDR_ERROR, DRAIN_IGNORED);
+
+    // Independent of FRAMING
+    send_framed(m.miss_index(2, 4), 4'b1010);
+    settle();
+    expect_error(32'h1, "FRAMING alone");
+    ignored_start();
+    expect_error(32'h3, "both flags");
+    axi_write(ADDR_ERROR, 32'h1);
+    expect_error(DRAIN_IGNORED, "FRAMING cleared");
+    send_framed(m.miss_index(3, 4), 4'b0000);
+    settle();
+    expect_error(32'h3, "FRAMING set again");
+    axi_write(ADDR_ERROR, DRAIN_IGNORED);
+    expect_error(32'h1, "DRAIN_IGNORED cleared");
+    ignored_start();
+    axi_write(ADDR_ERROR, 32'h3);
+    expect_error(32'h0, "both cleared");
+
+    // Set and clear edges
+    flag_edges();
+    drain_end_sweep();
+
+    // The core reset clears it, an AXI reset alone keeps it
+    ignored_start();
+    set_axi_reset(1'b1);
+    drop_axi_valids();
+    steps(16);
+    set_axi_reset(1'b0);
+    access_after_reset();
+    expect_error(DRAIN_IGNORED, "after an AXI reset alone");
+    core_reset_pulse();
+    access_after_reset();
+    expect_error(32'h0, "after a core reset");
+    ignored_start();
+    reset_pair(0, 2);
+    access_after_reset();
+    expect_error(32'h0, "after both resets");
+    final_check();
+  endtask
