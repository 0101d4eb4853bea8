// =============================================================================
// sae_clocking.sv
// Clock divider, slice root gates and reset synchronizers
// =============================================================================

module sae_clocking (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       axil_rst_n,
    input  logic       scan_en,
    input  logic [3:0] slice_command,
    input  logic [3:0] slice_busy,
    input  logic [3:0] drain_wait,
    output logic       core_rst,
    output logic       core_rst_early,
    output logic       core_rst_ahead,
    output logic       axi_rst,
    output logic       axi_rst_ahead,
    output logic       axi_clk,
    output logic       div_toggle,
    output logic       axil_phase,
    output logic [3:0] slice_clk,
    output logic [3:0] slice_rst_n
);

    // -------------------------------------------------------------------------
    // Reset synchronizers
    // -------------------------------------------------------------------------
    logic core_rst_n_sync;
    logic core_rst_sync;
    logic core_rst_mid;
    logic core_rst_late;
    logic axi_rst_n_sync;
    logic axi_rst_sync;
    logic axi_rst_mid;
    logic axi_rst_late;

    sae_sync u_core_sync (
        .clk      (clk),
        .async_in (rst_n),
        .sync_out (core_rst_n_sync)
    );

    sae_sync u_axi_sync (
        .clk      (clk),
        .async_in (axil_rst_n),
        .sync_out (axi_rst_n_sync)
    );

    assign core_rst_sync = ~core_rst_n_sync;
    assign axi_rst_sync  = ~axi_rst_n_sync;

    // Core reset trails its synchronizer by two stages
    always_ff @(posedge clk) begin
        core_rst_mid  <= core_rst_sync;
        core_rst_late <= core_rst_mid;
    end

    assign core_rst = core_rst_late;

    // The port ready and valid registers are cleared from these windows rather
    // than masked by core_rst after the flop. core_rst_early leads core_rst by
    // one cycle for core_clk registers, and core_rst_ahead leads it by two for
    // axi_clk registers, which update only every second core edge. Both fall
    // with core_rst.
    assign core_rst_early = core_rst_mid | core_rst_late;
    assign core_rst_ahead = core_rst_sync | core_rst_mid | core_rst_late;

    // AXI release trails the divider restart by two core cycles
    always_ff @(posedge clk) begin
        axi_rst_mid  <= axi_rst_sync;
        axi_rst_late <= axi_rst_mid;
    end

    // The AXI readies are cleared from the synchronizer on, two core cycles
    // ahead of the slave's other registers, as for the core reset. A handshake
    // can then complete only at an edge where the state behind it still runs.
    // Both fall with axi_rst_late.
    assign axi_rst       = axi_rst_late;
    assign axi_rst_ahead = axi_rst_sync | axi_rst_mid | axi_rst_late;

    // -------------------------------------------------------------------------
    // Divider and AXI clock gate
    // -------------------------------------------------------------------------
    logic div_toggle_d;
    logic div_toggle_q;
    logic axil_phase_q;

    // Held at 1 during a joint reset, so axi_clk runs at the core rate then.
    assign div_toggle_d = (core_rst_sync & axi_rst_sync) | ~div_toggle_q;

    // Both flops are kept, because synthesis would otherwise merge them on
    // their common D input. The port flop then drives only axil_phase.
    (* keep *) always_ff @(posedge clk) begin
        div_toggle_q <= div_toggle_d;
    end

    (* keep *) always_ff @(posedge clk) begin
        axil_phase_q <= div_toggle_d;
    end

    assign div_toggle = div_toggle_q;
    assign axil_phase = axil_phase_q;

    sae_clock_gate u_axi_gate (
        .clk         (clk),
        .enable      (div_toggle_q),
        .scan_enable (scan_en),
        .gated_clk   (axi_clk)
    );

    // -------------------------------------------------------------------------
    // Post-reset hold
    // -------------------------------------------------------------------------
    logic [2:0] reset_hold_q;
    logic       reset_hold;

    always_ff @(posedge clk) begin
        if (core_rst) begin
            reset_hold_q <= 3'd4;
        end else if (reset_hold_q != 3'd0) begin
            reset_hold_q <= reset_hold_q - 3'd1;
        end
    end

    assign reset_hold = reset_hold_q != 3'd0;

    // -------------------------------------------------------------------------
    // Slice root gates
    // -------------------------------------------------------------------------
    logic [3:0]      busy_q;
    logic [3:0]      slice_rst_n_q;
    logic [3:0][2:0] command_hold_q;
    logic [3:0]      command_hold;
    logic [3:0]      root_enable;

    always_ff @(posedge clk) begin
        if (core_rst) begin
            busy_q <= 4'b0000;
        end else begin
            busy_q <= slice_busy;
        end
    end

    always_ff @(posedge clk) begin
        slice_rst_n_q <= {4{~core_rst}};
    end

    for (genvar s = 0; s < 4; s++) begin : gen_hold
        always_ff @(posedge clk) begin
            if (core_rst) begin
                command_hold_q[s] <= 3'd0;
            end else if (slice_command[s]) begin
                command_hold_q[s] <= 3'd4;
            end else if (command_hold_q[s] != 3'd0) begin
                command_hold_q[s] <= command_hold_q[s] - 3'd1;
            end
        end

        assign command_hold[s] = command_hold_q[s] != 3'd0;
    end

    assign root_enable = {4{core_rst | reset_hold}}
                       | slice_command
                       | command_hold
                       | busy_q
                       | drain_wait;

    sae_clock_gate u_slice_gate_0 (
        .clk         (clk),
        .enable      (root_enable[0]),
        .scan_enable (scan_en),
        .gated_clk   (slice_clk[0])
    );

    sae_clock_gate u_slice_gate_1 (
        .clk         (clk),
        .enable      (root_enable[1]),
        .scan_enable (scan_en),
        .gated_clk   (slice_clk[1])
    );

    sae_clock_gate u_slice_gate_2 (
        .clk         (clk),
        .enable      (root_enable[2]),
        .scan_enable (scan_en),
        .gated_clk   (slice_clk[2])
    );

    sae_clock_gate u_slice_gate_3 (
        .clk         (clk),
        .enable      (root_enable[3]),
        .scan_enable (scan_en),
        .gated_clk   (slice_clk[3])
    );

    assign slice_rst_n = slice_rst_n_q;

endmodule
