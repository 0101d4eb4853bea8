// =============================================================================
// sae_ingress.sv
// Ingress skid buffer, framing check and bus stage
// =============================================================================

module sae_ingress (
    input  logic         clk,
    input  logic         core_rst,
    input  logic         core_rst_early,
    input  logic         scan_en,
    input  logic         drain_stop,

    input  logic         in_valid,
    output logic         in_ready,
    input  logic         in_last,
    input  logic [23:0]  in_index,
    input  logic [255:0] in_data,

    output logic         bus_valid,
    input  logic         bus_ready,
    output logic         bus_last,
    output logic [23:0]  bus_index,
    output logic [255:0] bus_data,

    output logic         idle,
    output logic         row_accepted,
    output logic         framing_error
);

    // -------------------------------------------------------------------------
    // Port side
    // -------------------------------------------------------------------------
    logic       in_ready_q;
    logic       accept;
    logic [1:0] accept_beat_q;
    logic       row_accepted_q;

    assign in_ready = in_ready_q;
    assign accept   = in_valid & in_ready_q;

    always_ff @(posedge clk) begin
        if (core_rst) begin
            accept_beat_q  <= 2'd0;
            row_accepted_q <= 1'b0;
        end else begin
            if (accept) begin
                accept_beat_q <= accept_beat_q + 2'd1;
            end
            row_accepted_q <= accept & (accept_beat_q == 2'd3);
        end
    end

    // -------------------------------------------------------------------------
    // Skid entries
    // -------------------------------------------------------------------------
    logic [1:0]        count_q;
    logic              write_pointer_q;
    logic              read_pointer_q;
    logic              dequeue;
    logic [1:0]        entry_write;
    logic [1:0][255:0] entry_data;
    logic [1:0][23:0]  entry_index;
    logic [1:0]        entry_last;
    logic [255:0]      head_data;
    logic [23:0]       head_index;
    logic              head_last;
    logic              stage_valid_q;

    assign dequeue = (count_q != 2'd0) & (~stage_valid_q | bus_ready);

    assign entry_write[0] = accept & ~write_pointer_q;
    assign entry_write[1] = accept & write_pointer_q;

    always_ff @(posedge clk) begin
        if (core_rst) begin
            count_q         <= 2'd0;
            write_pointer_q <= 1'b0;
            read_pointer_q  <= 1'b0;
        end else begin
            count_q <= count_q + {1'b0, accept} - {1'b0, dequeue};
            if (accept) begin
                write_pointer_q <= ~write_pointer_q;
            end
            if (dequeue) begin
                read_pointer_q <= ~read_pointer_q;
            end
        end
    end

    for (genvar e = 0; e < 2; e++) begin : gen_entry
        logic         entry_clk;
        logic [255:0] data_q;
        logic [23:0]  index_q;
        logic         last_q;

        sae_clock_gate u_gate (
            .clk         (clk),
            .enable      (entry_write[e]),
            .scan_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            data_q  <= in_data;
            index_q <= in_index;
            last_q  <= in_last;
        end

        assign entry_data[e]  = data_q;
        assign entry_index[e] = index_q;
        assign entry_last[e]  = last_q;
    end

    assign head_data  = entry_data[read_pointer_q];
    assign head_index = entry_index[read_pointer_q];
    assign head_last  = entry_last[read_pointer_q];

    // -------------------------------------------------------------------------
    // Ready
    // -------------------------------------------------------------------------
    // Both outcomes of in_valid are formed from registers first, so the port
    // reaches the ready register through one AND and one multiplexer.
    logic ready_if_idle;
    logic ready_if_accept;

    assign ready_if_idle   = ((count_q <= 2'd1) | dequeue)
                           & ~(drain_stop & (accept_beat_q == 2'd0));
    assign ready_if_accept = ((count_q == 2'd0) | ((count_q == 2'd1) & dequeue))
                           & ~(drain_stop & (accept_beat_q == 2'd3));

    // Cleared one cycle ahead of core_rst, so the port needs no mask after
    // the flop and is 0 in every cycle of the reset.
    always_ff @(posedge clk) begin
        if (core_rst_early) begin
            in_ready_q <= 1'b0;
        end else begin
            in_ready_q <= accept ? ready_if_accept : ready_if_idle;
        end
    end

    // -------------------------------------------------------------------------
    // Bus stage and framing
    // -------------------------------------------------------------------------
    logic [1:0]   dequeue_beat_q;
    logic         stage_clk;
    logic [255:0] stage_data_q;
    logic [23:0]  stage_index_q;
    logic         stage_last_q;
    logic         framing_error_q;

    always_ff @(posedge clk) begin
        if (core_rst) begin
            stage_valid_q   <= 1'b0;
            dequeue_beat_q    <= 2'd0;
            framing_error_q <= 1'b0;
        end else begin
            stage_valid_q   <= dequeue | (stage_valid_q & ~bus_ready);
            framing_error_q <= dequeue & (head_last != (dequeue_beat_q == 2'd3));
            if (dequeue) begin
                dequeue_beat_q <= dequeue_beat_q + 2'd1;
            end
        end
    end

    sae_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (dequeue),
        .scan_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    // Index is taken from beat 0 and held for the rest of the row
    always_ff @(posedge stage_clk) begin
        stage_data_q <= head_data;
        stage_last_q <= dequeue_beat_q == 2'd3;
        if (dequeue_beat_q == 2'd0) begin
            stage_index_q <= head_index;
        end
    end

    assign bus_valid = stage_valid_q;
    assign bus_last  = stage_last_q;
    assign bus_index = stage_index_q;
    assign bus_data  = stage_data_q;

    // -------------------------------------------------------------------------
    // Status
    // -------------------------------------------------------------------------
    assign idle = ~in_ready_q
                & (accept_beat_q == 2'd0)
                & (count_q == 2'd0)
                & ~stage_valid_q;

    assign row_accepted  = row_accepted_q;
    assign framing_error = framing_error_q;

endmodule
