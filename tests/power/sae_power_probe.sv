// =============================================================================
// sae_power_probe.sv
// Activity window control for the idle power check
// =============================================================================

`timescale 1ns/1ps

package sae_power_pkg;

  // Read by the clock gate models, set only for the planted fault
  bit force_gates_open = 1'b0;

endpackage

module sae_power_probe (
    input logic       clk,
    input logic       rst_n,
    input logic       in_valid,
    input logic       in_ready,
    input logic       in_last,
    input logic       out_valid,
    input logic       out_ready,
    input logic       axil_awvalid,
    input logic       axil_wvalid,
    input logic       axil_bvalid,
    input logic       axil_arvalid,
    input logic       axil_rvalid,
    input logic [3:0] slice_clocks
);

  import "DPI-C" function void sae_power_window(input int action);

  localparam int OPEN  = 1;
  localparam int CLOSE = 2;

  // ===========================================================================
  // Options
  // ===========================================================================

  // The idle window is found by a first run without activity, which prints
  // its start cycle, and written by a second run given that cycle, because a
  // SAIF file cannot be reopened once a quiet stretch turns out too short.
  string  window_kind;
  int     start_row;
  longint start_cycle;
  int     window_cycles;
  int     settle_cycles;
  bit     need_quiet;
  bit     gates_open;

  initial begin
    if (!$value$plusargs("power_window=%s", window_kind))
      window_kind = "none";
    if (!$value$plusargs("power_start_row=%d", start_row))
      start_row = 136;
    if (!$value$plusargs("power_start_cycle=%d", start_cycle))
      start_cycle = -1;
    if (!$value$plusargs("power_settle=%d", settle_cycles))
      settle_cycles = 40;
    if (!$value$plusargs("power_cycles=%d", window_cycles))
      window_cycles = (window_kind == "idle") ? 400 : 1280;
    need_quiet = !$test$plusargs("power_fault_busy_idle");
    gates_open = $test$plusargs("power_fault_gates_open");
    if (window_kind != "none" && window_kind != "sustained" && window_kind != "idle")
      $fatal(1, "POWER unknown window %s", window_kind);
  end

  // ===========================================================================
  // Port traffic and window
  // ===========================================================================

  longint cycle = 0;
  int     rows_in = 0;
  int     quiet_cycles = 0;
  bit     port_busy;
  bit     row_accepted;

  // Idle means no handshake pending on any port, not merely none completing
  assign port_busy = in_valid | out_valid | axil_awvalid | axil_wvalid | axil_bvalid
                   | axil_arvalid | axil_rvalid;
  assign row_accepted = in_valid & in_ready & in_last;

  bit     window_open = 1'b0;
  bit     window_done = 1'b0;
  real    start_ns;
  int     window_rows;
  int     window_beats_out;
  int     window_busy_cycles;
  int     slice_edges [4];
  logic   [3:0] slice_clocks_last;

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      rows_in = 0;
      quiet_cycles = 0;
    end else begin
      rows_in += row_accepted;
      quiet_cycles = port_busy ? 0 : quiet_cycles + 1;
    end

    // Window counts cover the cycles after the opening edge
    if (window_open) begin
      window_rows += row_accepted;
      window_beats_out += out_valid & out_ready;
      window_busy_cycles += port_busy;
    end

    // Search run of the idle window
    if (window_kind == "idle" && start_cycle < 0 && !window_done && rows_in > 0
        && (!need_quiet || quiet_cycles >= settle_cycles + window_cycles)) begin
      window_done = 1'b1;
      $display("POWER IDLE START %0d", need_quiet ? cycle - window_cycles : cycle);
    end

    if (!window_open && !window_done && rst_n
        && ((window_kind == "sustained" && rows_in >= start_row)
            || (window_kind == "idle" && cycle == start_cycle))) begin
      window_open = 1'b1;
      start_cycle = cycle;
      start_ns = $realtime;
      window_rows = 0;
      window_beats_out = 0;
      window_busy_cycles = 0;
      for (int s = 0; s < 4; s++)
        slice_edges[s] = 0;
      if (gates_open && window_kind == "idle")
        sae_power_pkg::force_gates_open = 1'b1;
      sae_power_window(OPEN);
    end else if (window_open && cycle - start_cycle >= longint'(window_cycles)) begin
      window_open = 1'b0;
      window_done = 1'b1;
      sae_power_pkg::force_gates_open = 1'b0;
      sae_power_window(CLOSE);
      $display("POWER WINDOW %s start_ns %0.3f end_ns %0.3f cycles %0d rows_in %0d beats_out %0d busy_cycles %0d slice_clock_edges %0d %0d %0d %0d",
               window_kind, start_ns, $realtime, cycle - start_cycle, window_rows, window_beats_out,
               window_busy_cycles, slice_edges[0], slice_edges[1], slice_edges[2], slice_edges[3]);
    end
  end

  // Slice clock pins, counted on every change so that the root gates show
  always @(slice_clocks) begin
    if (window_open)
      for (int s = 0; s < 4; s++)
        if (slice_clocks[s] !== slice_clocks_last[s] && slice_clocks[s] === 1'b1)
          slice_edges[s]++;
    slice_clocks_last = slice_clocks;
  end

  final begin
    if (window_kind != "none" && !window_done)
      $display("POWER WINDOW %s not found", window_kind);
  end

endmodule

bind sae_tb sae_power_probe u_power_probe (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_last      (in_last),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .axil_awvalid (axil_awvalid),
    .axil_wvalid  (axil_wvalid),
    .axil_bvalid  (axil_bvalid),
    .axil_arvalid (axil_arvalid),
    .axil_rvalid  (axil_rvalid),
    .slice_clocks ({dut.u_slice_3.clk, dut.u_slice_2.clk, dut.u_slice_1.clk, dut.u_slice_0.clk})
);
