# ECO revision testbench: saturating sums, the WB_THRESHOLD field and its runs
--- a/tb/sae_tb.sv
+++ b/tb/sae_tb.sv
@@ -102,6 +102,7 @@
     longint        log_out_cycle [$];
     longint        clear_cycle = -1000000;
     bit            quiet = 1'b0;
+    logic [4:0]    threshold = 5'd0;
 
     // Batch drain
     bit            drain_pending = 1'b0;
@@ -224,7 +225,7 @@
         mantissa = sum << (-shift);
       end
       if (exponent >= 255)
-        return {sign, 8'hFF, 23'd0};
+        return {sign, 8'hFE, 23'h7F_FFFF};
       return {sign, exponent[7:0], mantissa[22:0]};
     endfunction
 
@@ -344,6 +345,7 @@
           stage_valid[slice][slot] = 1'b0;
       end
       model_framing = 1'b0;
+      threshold = 5'd0;
       log_in_cycle.delete();
       log_in_hit.delete();
       log_out_cycle.delete();
@@ -488,6 +490,9 @@
             framing_event_cycle = at;
           end
         end
+        ADDR_WB_THRESHOLD:
+          if (strb[0])
+            threshold = data[4:0];
         default: ;
       endcase
     endfunction
@@ -539,7 +544,10 @@
       longint high;
       word = {addr[11:2], 2'b00};
       case (word)
-        ADDR_CTRL, ADDR_WB_THRESHOLD:
+        ADDR_WB_THRESHOLD:
+          if (value !== 32'(threshold))
+            fail($sformatf("WB_THRESHOLD reads %h, expected %h", value, threshold));
+        ADDR_CTRL:
           if (value !== 32'd0)
             fail($sformatf("register %h reads %h, expected 0", word, value));
         ADDR_STATUS: begin
@@ -1402,8 +1410,8 @@
     steps(40);
     if (out_valid !== 1'b0)
       m.fail("out_valid high after the final drain");
-    if (in_ready !== 1'b1)
-      m.fail("in_ready low with the engine idle");
+    if (in_ready !== (m.threshold <= WB_ROWS))
+      m.fail($sformatf("in_ready is %b with the engine idle and field %0d", in_ready, m.threshold));
     m.quiet = 1'b1;
     read_all();
     read_check(ADDR_ROWS_IN, rows_in);
@@ -1740,8 +1748,8 @@
     logic [31:0] sums [14][3] = '{
       '{32'h3F80_0000, 32'h3380_0000, 32'h3F80_0000},
       '{32'h3F80_0001, 32'h3380_0000, 32'h3F80_0002},
-      '{32'h7F7F_0000, 32'h7F7F_0000, 32'h7F80_0000},
-      '{32'hFF7F_0000, 32'hFF7F_0000, 32'hFF80_0000},
+      '{32'h7F7F_0000, 32'h7F7F_0000, 32'h7F7F_FFFF},
+      '{32'hFF7F_0000, 32'hFF7F_0000, 32'hFF7F_FFFF},
       '{32'h7F80_0000, 32'hFF80_0000, 32'h7FC0_0000},
       '{32'h7F81_0000, 32'h3F80_0000, 32'h7FC0_0000},
       '{32'hFFC1_0000, 32'h7F80_0000, 32'h7FC0_0000},
@@ -1770,7 +1778,7 @@
 
     for (int k = 0; k < 1024; k++)
       vector_word[k] = 'x;
-    $readmemh("tests/cases/numerics.hex", vector_word);
+    $readmemh("tests/cases/numerics_eco1.hex", vector_word);
 
     // Expected rows are queued first, because an eviction can leave before
     // the record after its send is reached
@@ -1849,6 +1857,7 @@
     logic [1023:0] data;
     check_fp_model();
     replay_vectors();
+    overflow_columns();
     cancellation_sweep();
 
     // Directed columns: ties, overflow, infinities, NaN payloads, signed
@@ -2229,8 +2238,11 @@
       expect_read(unmapped[k], 32'h0);
     expect_read(12'h005, 32'h0000_1000);
     expect_read(12'h013, 32'h0);
-    axi_write(ADDR_WB_THRESHOLD, 32'h1F);
+    axi_write(ADDR_WB_THRESHOLD, 32'hFFFF_FFFF, 4'b1110);
     expect_read(ADDR_WB_THRESHOLD, 32'h0);
+    axi_write(ADDR_WB_THRESHOLD, 32'hFFFF_FFFF, 4'b0001);
+    expect_read(ADDR_WB_THRESHOLD, 32'h1F);
+    axi_write(ADDR_WB_THRESHOLD, 32'h0);
     axi_write(ADDR_STATUS, 32'hFFFF_FFFF);
     axi_write(ADDR_ROWS_IN, 32'hFFFF_FFFF);
     axi_write(ADDR_ROWS_OUT, 32'h1234_5678);
@@ -2864,6 +2876,7 @@
     $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
 
     case (test_name)
+      "threshold":       test_threshold();
       "workload":        test_workload();
       "random_spread":   test_random_spread();
       "random":          test_random();
@@ -2900,4 +2913,6 @@
     $finish;
   end
 
+  `include "sae_tb_eco.svh"
+
 endmodule
--- /dev/null
+++ b/tb/sae_tb_eco.svh
@@ -0,0 +1,545 @@
+// =============================================================================
+// sae_tb_eco.svh
+// Testbench runs of the ECO revision
+// =============================================================================
+
+  // ===========================================================================
+  // Port monitors
+  // ===========================================================================
+
+  localparam int MID_ROW_WAIT = 8;
+
+  longint ingress_beats = 0;
+  longint ingress_beat0_edge [$];
+  longint drain_beat4_edge [$];
+  longint drain_beat7_edge [$];
+  int     drain_beat = 0;
+  bit     mid_row_flow = 1'b0;
+  int     mid_row_wait = 0;
+
+  // Edges are numbered as in the interface specification: a transfer sampled
+  // in cycle n is taken at edge n+1.
+  always @(negedge clk) begin
+    if (core_reset_near(cycle)) begin
+      ingress_beats = 0;
+      drain_beat = 0;
+      mid_row_wait = 0;
+    end else begin
+      if (in_valid === 1'b1 && in_ready === 1'b1) begin
+        if (ingress_beats % 4 == 0)
+          ingress_beat0_edge.push_back(cycle + 1);
+        ingress_beats++;
+      end
+
+      // A row already started must never wait for the threshold
+      if (mid_row_flow && in_valid === 1'b1 && in_ready !== 1'b1 && ingress_beats % 4 != 0) begin
+        mid_row_wait++;
+        if (mid_row_wait == MID_ROW_WAIT)
+          m.fail($sformatf("beat %0d of a row held for %0d cycles", ingress_beats % 4, MID_ROW_WAIT));
+      end else begin
+        mid_row_wait = 0;
+      end
+
+      if (out_valid === 1'b1 && out_ready === 1'b1) begin
+        if (drain_beat == 4)
+          drain_beat4_edge.push_back(cycle + 1);
+        if (drain_beat == 7)
+          drain_beat7_edge.push_back(cycle + 1);
+        drain_beat = (drain_beat + 1) % 8;
+      end
+    end
+  end
+
+  // ===========================================================================
+  // Threshold helpers
+  // ===========================================================================
+
+  // Rows evicted and not yet drained
+  function automatic int predicted_free_rows();
+    int pending;
+    pending = 0;
+    for (int slice = 0; slice < 4; slice++)
+      pending += m.expected[slice].size();
+    return (pending >= WB_ROWS) ? 0 : WB_ROWS - pending;
+  endfunction
+
+  task automatic set_threshold(input int value, output longint at);
+    bit accepted;
+    axi_write_full(ADDR_WB_THRESHOLD, 32'(value), 4'hF, 0, accepted, at);
+    if (!accepted)
+      m.fail($sformatf("write of %0d to WB_THRESHOLD not accepted", value));
+  endtask
+
+  task automatic write_threshold(input int value);
+    longint at;
+    set_threshold(value, at);
+  endtask
+
+  // A write handshake at edge E reaches the field at edge E+2, and in_ready
+  // follows one edge later.
+  task automatic expect_ready_level(input longint written, input bit want, input string context_text);
+    while (cycle < written + 3)
+      step();
+    @(negedge clk);
+    if (in_ready !== want)
+      m.fail($sformatf("%s: in_ready is %b, expected %b", context_text, in_ready, want));
+    step();
+  endtask
+
+  task automatic expect_free_rows(input int want);
+    logic [31:0] value;
+    read_check(ADDR_STATUS, value);
+    if (value[12:8] !== 5'(want))
+      m.fail($sformatf("WB_FREE_ROWS is %0d, the model has %0d rows free", value[12:8], want));
+  endtask
+
+  task automatic expect_waiting(input int count, input int cycles, input string context_text);
+    steps(cycles);
+    if (beat0_count != count)
+      m.fail($sformatf("%s: a row was taken with the ingress stopped", context_text));
+    if (in_valid !== 1'b1 || ingress_beats % 4 != 0)
+      m.fail($sformatf("%s: the ingress did not stop at a row boundary", context_text));
+  endtask
+
+  function automatic int stop_value();
+    return 17 + m.rand_below(15);
+  endfunction
+
+  // ===========================================================================
+  // Free-row count against the field
+  // ===========================================================================
+
+  // Every field value at every count, with the drain stream held
+  task automatic threshold_levels();
+    int     free_rows;
+    longint at;
+
+    out_ready_mode = 0;
+    fill_slices();
+    wait_idle(100);
+    out_ready_mode = 2;
+    for (int evicted = 0; evicted <= WB_ROWS; evicted++) begin
+      if (evicted > 0) begin
+        write_threshold(0);
+        send_kind(ROW_MISS, evicted % 4);
+        wait_idle(80);
+      end
+      free_rows = predicted_free_rows();
+      expect_free_rows(free_rows);
+      for (int field = 0; field < 32; field++) begin
+        set_threshold(field, at);
+        expect_ready_level(at, field <= free_rows,
+                           $sformatf("field %0d with %0d rows free", field, free_rows));
+      end
+    end
+  endtask
+
+  // Starting from no free row, the row waiting at the ingress must be taken
+  // once the field-th drained row is released. A row is released when the
+  // read of its beat 7 is launched, which is after its beat 4 is taken and
+  // at least three edges before its beat 7 is taken. The ready then needs
+  // one edge for the count and one for itself.
+  task automatic threshold_release(input int field);
+    int     count;
+    int     mark4;
+    int     mark7;
+    longint taken;
+
+    out_ready_mode = 2;
+    write_threshold(0);
+    for (int n = 0; n < WB_ROWS; n++)
+      send_kind(ROW_MISS, n % 4);
+    wait_idle(100);
+    expect_free_rows(0);
+
+    write_threshold(field);
+    count = beat0_count;
+    send_kind(ROW_HIT, field % 4);
+    expect_waiting(count, 60, $sformatf("field %0d with no row free", field));
+
+    mark4 = drain_beat4_edge.size();
+    mark7 = drain_beat7_edge.size();
+    out_ready_mode = 0;
+    wait (beat0_count != count);
+    taken = beat0_at;
+    wait (drain_beat7_edge.size() >= mark7 + field);
+    if (taken < drain_beat4_edge[mark4 + field - 1] + 3)
+      m.fail($sformatf("field %0d: row taken at edge %0d, before row %0d was released (beat 4 at %0d)", field,
+                       taken, field, drain_beat4_edge[mark4 + field - 1]));
+    if (taken > drain_beat7_edge[mark7 + field - 1])
+      m.fail($sformatf("field %0d: row taken at edge %0d, after row %0d had left (beat 7 at %0d)", field,
+                       taken, field, drain_beat7_edge[mark7 + field - 1]));
+    wait_quiet();
+  endtask
+
+  // Each row's eviction has taken its row before the next row starts
+  task automatic threshold_fall(input int field);
+    int count;
+    int taken;
+
+    write_threshold(field);
+    out_ready_mode = 2;
+    count = beat0_count;
+    mid_row_flow = 1'b1;
+    for (int n = 0; n < 20; n++)
+      send_paused(m.rotating_miss(n % 4), 40, 0, 0, 0);
+    steps(60 * (WB_ROWS + 2 - field));
+    mid_row_flow = 1'b0;
+    taken = beat0_count - count;
+    if (taken != WB_ROWS + 1 - field)
+      m.fail($sformatf("field %0d: %0d evicting rows taken, expected %0d", field, taken, WB_ROWS + 1 - field));
+    expect_free_rows(field - 1);
+    expect_waiting(beat0_count, 20, $sformatf("field %0d after the fall", field));
+    write_threshold(0);
+    out_ready_mode = 0;
+    wait_quiet();
+  endtask
+
+  // ===========================================================================
+  // Writes in mid-row
+  // ===========================================================================
+
+  // Count falls during a pause in mid-row
+  task automatic mid_row_eviction(input int beat);
+    int count;
+
+    out_ready_mode = 2;
+    write_threshold(WB_ROWS);
+    count = beat0_count;
+    mid_row_flow = 1'b1;
+    send_paused(m.rotating_miss(beat % 4), 0, (beat == 1) ? 60 : 0, (beat == 2) ? 60 : 0, (beat == 3) ? 60 : 0);
+    wait_rows();
+    send_kind(ROW_HIT, (beat + 1) % 4);
+    expect_waiting(count + 1, 80, "row after an eviction in mid-row");
+    mid_row_flow = 1'b0;
+    expect_free_rows(WB_ROWS - 1);
+    write_threshold(WB_ROWS - 1);
+    wait_rows();
+    write_threshold(0);
+    out_ready_mode = 0;
+    wait_quiet();
+  endtask
+
+  // Field raised in mid-row, then lowered with a row waiting
+  task automatic mid_row_write(input int beat);
+    int     count;
+    longint at;
+
+    count = beat0_count;
+    mid_row_flow = 1'b1;
+    fork
+      send_paused(m.rotating_miss(beat % 4), 0, (beat == 1) ? 80 : 0, (beat == 2) ? 80 : 0,
+                  (beat == 3) ? 80 : 0);
+      begin
+        wait (beat0_count != count);
+        steps(4 * beat + 2);
+        write_threshold(stop_value());
+      end
+    join
+    wait_rows();
+    count = beat0_count;
+    send_kind(ROW_HIT, beat % 4);
+    expect_waiting(count, 60, "row after a write in mid-row");
+    mid_row_flow = 1'b0;
+    set_threshold(m.rand_below(WB_ROWS + 1), at);
+    wait (beat0_count != count);
+    if (beat0_at != at + 4)
+      m.fail($sformatf("field lowered at edge %0d, row taken at edge %0d, expected %0d", at, beat0_at, at + 4));
+    wait_quiet();
+  endtask
+
+  // Stop written against back-to-back rows
+  task automatic stop_against_rows(input int offset);
+    int     count;
+    int     held;
+    longint at;
+    longint last_start;
+
+    write_threshold(0);
+    out_ready_mode = 0;
+    axi_edge();
+    count = ingress_beat0_edge.size();
+    mid_row_flow = 1'b1;
+    fork
+      begin
+        steps(offset % 2);
+        for (int n = 0; n < 16; n++)
+          send_kind((n % 2) ? ROW_HIT : ROW_MISS, n % 4);
+      end
+      begin
+        steps(12 + 2 * (offset / 2));
+        set_threshold(stop_value(), at);
+      end
+    join
+    steps(60);
+    mid_row_flow = 1'b0;
+    last_start = ingress_beat0_edge[ingress_beat0_edge.size() - 1];
+    if (last_start > at + 3 || last_start < at)
+      m.fail($sformatf("stop written at edge %0d, last row started at edge %0d, expected %0d to %0d", at,
+                       last_start, at, at + 3));
+    expect_waiting(beat0_count, 4, "rows against a stop");
+    held = beat0_count;
+    set_threshold(0, at);
+    wait (beat0_count != held);
+    if (beat0_at != at + 4)
+      m.fail($sformatf("stop cleared at edge %0d, next row taken at edge %0d, expected %0d", at, beat0_at,
+                       at + 4));
+    wait_quiet();
+  endtask
+
+  // ===========================================================================
+  // Stop values and the batch drain
+  // ===========================================================================
+
+  // Stop values against a batch drain
+  task automatic stop_with_drain();
+    int     count;
+    longint at;
+
+    out_ready_mode = 0;
+    for (int n = 0; n < 24; n++)
+      send_random(n % 4, 30);
+    wait_idle(60);
+    write_threshold(stop_value());
+    count = beat0_count;
+    send_kind(ROW_HIT, 1);
+    expect_waiting(count, 200, "stop with every row free");
+    out_ready_mode = 1;
+    out_ready_percent = 50;
+    axi_write(ADDR_CTRL, 32'h1);
+    wait_drain_done();
+    expect_free_rows(WB_ROWS);
+    expect_waiting(count, 100, "stop after a drain");
+    set_threshold(WB_ROWS, at);
+    wait (beat0_count != count);
+    if (beat0_at != at + 4)
+      m.fail($sformatf("field 16 written at edge %0d, row taken at edge %0d, expected %0d", at, beat0_at,
+                       at + 4));
+    wait_rows();
+
+    count = beat0_count;
+    mid_row_flow = 1'b1;
+    fork
+      send_paused(m.rotating_miss(2), 0, 0, 120, 0);
+      begin
+        wait (beat0_count != count);
+        steps(6);
+        write_threshold(31);
+        axi_write(ADDR_CTRL, 32'h1);
+      end
+    join
+    wait_rows();
+    count = beat0_count;
+    send_kind(ROW_HIT, 3);
+    wait_drain_done();
+    expect_waiting(count, 60, "stop after a drain started in mid-row");
+    mid_row_flow = 1'b0;
+    write_threshold(0);
+    wait_quiet();
+    out_ready_mode = 0;
+  endtask
+
+  // ===========================================================================
+  // Resets
+  // ===========================================================================
+
+  // Field across each reset. It is core state, so an AXI reset alone keeps it.
+  task automatic threshold_after_reset(input int kind);
+    int          count;
+    int          field;
+    logic [31:0] value;
+
+    out_ready_mode = 0;
+    background_traffic();
+    steps(40 + m.rand_below(40));
+    stop_background();
+    field = stop_value();
+    write_threshold(field);
+    count = beat0_count;
+    send_kind(ROW_HIT, kind);
+    expect_waiting(count, 30, "stop before a reset");
+
+    case (kind)
+      0: core_reset_pulse();
+      1: begin
+        set_axi_reset(1'b1);
+        drop_axi_valids();
+        steps(16);
+        set_axi_reset(1'b0);
+      end
+      default: reset_pair(m.rand_below(3), m.rand_below(3));
+    endcase
+
+    read_check(ADDR_WB_THRESHOLD, value);
+    if (value !== ((kind == 1) ? 32'(field) : 32'd0))
+      m.fail($sformatf("WB_THRESHOLD reads %0d after reset kind %0d, field was %0d", value, kind, field));
+    if (kind == 1) begin
+      expect_waiting(count, 20, "stop after an AXI reset");
+    end else begin
+      count = beat0_count;
+      send_kind(ROW_HIT, kind);
+      wait_rows();
+      if (beat0_count == count)
+        m.fail("row not taken after the field was reset");
+    end
+
+    field = 1 + m.rand_below(31);
+    write_threshold(field);
+    expect_read(ADDR_WB_THRESHOLD, 32'(field));
+    write_threshold(0);
+    wait_rows();
+    final_check();
+  endtask
+
+  // Field written at each reset release
+  task automatic threshold_write_at_release(input int core_start, input int axi_start);
+    int field;
+
+    field = 1 + m.rand_below(31);
+    fork
+      reset_pair(core_start, axi_start);
+      begin
+        wait (core_pin_low || axi_pin_low);
+        wait (!core_pin_low && !axi_pin_low);
+        write_threshold(field);
+      end
+    join
+    expect_read(ADDR_WB_THRESHOLD, 32'(field));
+    write_threshold(0);
+  endtask
+
+  // AXI reset in mid-write of the field
+  task automatic threshold_write_into_axi_reset(input int offset);
+    bit          accepted;
+    int          field;
+    longint      at;
+    logic [31:0] value;
+
+    write_threshold(3);
+    field = 4 + m.rand_below(12);
+    fork
+      axi_write_full(ADDR_WB_THRESHOLD, 32'(field), 4'hF, 0, accepted, at);
+      begin
+        axi_edge();
+        steps(offset);
+        set_axi_reset(1'b1);
+        drop_axi_valids();
+        steps(16);
+        set_axi_reset(1'b0);
+      end
+    join
+    read_check(ADDR_WB_THRESHOLD, value);
+    if (value !== (accepted ? 32'(field) : 32'd3))
+      m.fail($sformatf("AXI reset %0d cycles into a write: field %0d, accepted %b", offset, value, accepted));
+    m.threshold = value[4:0];
+    write_threshold(0);
+  endtask
+
+  // ===========================================================================
+  // Runs
+  // ===========================================================================
+
+  task automatic test_threshold();
+    longint at;
+
+    // A written zero disables the rule at the sustained rate
+    write_threshold(stop_value());
+    set_threshold(0, at);
+    expect_ready_level(at, 1'b1, "field 0");
+    test_workload();
+
+    threshold_levels();
+    out_ready_mode = 0;
+    wait_quiet();
+    for (int field = 1; field <= WB_ROWS; field++)
+      threshold_release(field);
+    for (int field = 1; field <= WB_ROWS; field++)
+      threshold_fall(field);
+
+    for (int beat = 1; beat < 4; beat++)
+      mid_row_eviction(beat);
+    for (int beat = 1; beat < 4; beat++)
+      mid_row_write(beat);
+    for (int offset = 0; offset < 8; offset++)
+      stop_against_rows(offset);
+    stop_with_drain();
+    final_check();
+    threshold_resets();
+  endtask
+
+  task automatic threshold_resets();
+    int pairs [6][2] = '{'{0, 0}, '{0, 5}, '{5, 0}, '{0, 3}, '{3, 0}, '{2, 2}};
+
+    for (int kind = 0; kind < 3; kind++)
+      threshold_after_reset(kind);
+    foreach (pairs[k])
+      threshold_write_at_release(pairs[k][0], pairs[k][1]);
+    for (int offset = 0; offset < 6; offset++)
+      threshold_write_into_axi_reset(offset);
+    final_check();
+  endtask
+
+  // ===========================================================================
+  // Saturation
+  // ===========================================================================
+
+  // Known sums of the saturating adder
+  task automatic check_saturating_model();
+    logic [31:0] sums [10][3] = '{
+      '{32'h7F7F_FFFF, 32'h7380_0000, 32'h7F7F_FFFF},
+      '{32'hFF7F_FFFF, 32'hF380_0000, 32'hFF7F_FFFF},
+      '{32'h7F7F_FFFF, 32'h7300_0000, 32'h7F7F_FFFF},
+      '{32'h7F7F_FF00, 32'h777F_0000, 32'h7F7F_FFFF},
+      '{32'h7F7F_FFFF, 32'hFF7F_0000, 32'h7B7F_FF00},
+      '{32'hFF7F_FFFF, 32'h7F80_0000, 32'h7F80_0000},
+      '{32'h7F7F_FFFF, 32'hFF80_0000, 32'hFF80_0000},
+      '{32'h7F80_0000, 32'h7F80_0000, 32'h7F80_0000},
+      '{32'h7F7F_FFFF, 32'h7FC1_0000, 32'h7FC0_0000},
+      '{32'h7E80_0000, 32'h7E80_0000, 32'h7F00_0000}
+    };
+    for (int k = 0; k < 10; k++)
+      if (m.fp_add(sums[k][0], sums[k][1]) !== sums[k][2])
+        m.fail($sformatf("bench number model: %h + %h gave %h, expected %h", sums[k][0], sums[k][1],
+                         m.fp_add(sums[k][0], sums[k][1]), sums[k][2]));
+  endtask
+
+  // Overflow columns over every lane and both staging halves
+  task automatic overflow_columns();
+    logic [63:0]   columns [16] = '{
+      {16'h8000, 16'h777F, 16'h7B7F, 16'h7F7F},
+      {16'h7380, 16'h777F, 16'h7B7F, 16'h7F7F},
+      {16'h7300, 16'h777F, 16'h7B7F, 16'h7F7F},
+      {16'h7280, 16'h777F, 16'h7B7F, 16'h7F7F},
+      {16'h8000, 16'hF77F, 16'hFB7F, 16'hFF7F},
+      {16'hF380, 16'hF77F, 16'hFB7F, 16'hFF7F},
+      {16'hF300, 16'hF77F, 16'hFB7F, 16'hFF7F},
+      {16'hF280, 16'hF77F, 16'hFB7F, 16'hFF7F},
+      {16'h8000, 16'hFF7F, 16'h7F7F, 16'h7F7F},
+      {16'h8000, 16'h7F7F, 16'hFF7F, 16'hFF7F},
+      {16'h8000, 16'h7F80, 16'hFF7F, 16'hFF7F},
+      {16'h8000, 16'hFF80, 16'h7F7F, 16'h7F7F},
+      {16'h8000, 16'h7F80, 16'h7F7F, 16'h7F7F},
+      {16'h8000, 16'h7FC1, 16'h7F7F, 16'h7F7F},
+      {16'hFF00, 16'h7E80, 16'h7F00, 16'h7F00},
+      {16'h8000, 16'h8000, 16'h7E80, 16'h7E80}
+    };
+    logic [23:0]   index [4];
+    logic [1023:0] rows [4][4];
+    logic [63:0]   column;
+
+    check_saturating_model();
+    for (int group = 0; group < 2; group++) begin
+      for (int slice = 0; slice < 4; slice++) begin
+        index[slice] = m.miss_index(slice, group);
+        for (int e = 0; e < 64; e++) begin
+          column = columns[(e + e / 16 + 5 * slice + 3 * group) % 16];
+          for (int r = 0; r < 4; r++)
+            rows[slice][r][16*e +: 16] = column[16*r +: 16];
+        end
+      end
+      for (int r = 0; r < 4; r++)
+        for (int slice = 0; slice < 4; slice++)
+          send(index[slice], rows[slice][r]);
+    end
+    drain_and_check();
+  endtask
