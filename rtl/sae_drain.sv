// =============================================================================
// sae_drain.sv
// Writeback read sequencer and drain output stage
// =============================================================================

module sae_drain (
    input  logic         clk,
    input  logic         core_rst,
    input  logic         core_rst_early,
    input  logic         scan_en,

    input  logic         ready_valid,
    input  logic [3:0]   ready_row,
    input  logic [23:0]  ready_index,
    output logic         pop,
    output logic         release_row,
    output logic [3:0]   released_row,

    output logic         sram_read_clk,
    output logic         sram_read_enable,
    output logic [6:0]   sram_read_address,
    input  logic [255:0] sram_read_data,

    output logic         out_valid,
    input  logic         out_ready,
    output logic         out_last,
    output logic [23:0]  out_index,
    output logic [255:0] out_data,

    output logic         row_sent,
    output logic         empty
);

    // -------------------------------------------------------------------------
    // Read sequencer
    // -------------------------------------------------------------------------
    logic        row_valid_q;
    logic [2:0]  row_beat_q;
    logic        row_clk;
    logic [3:0]  row_q;
    logic [23:0] row_index_q;
    logic        launch;
    logic        launch_last;
    logic        load_row;
    logic        read_valid_q;
    logic        port_valid_q;
    logic [1:0]  skid_count_q;

    // Space for three beats covers the two-cycle read latency at one beat a cycle
    assign launch      = row_valid_q
                       & ({2'd0, port_valid_q} + {1'b0, skid_count_q} + {2'd0, read_valid_q} <= 3'd2);
    assign launch_last = launch & (row_beat_q == 3'd7);
    assign load_row    = ready_valid & (~row_valid_q | launch_last);

    always_ff @(posedge clk) begin
        if (core_rst) begin
            row_valid_q <= 1'b0;
            row_beat_q  <= 3'd0;
        end else begin
            row_valid_q <= load_row | (row_valid_q & ~launch_last);
            if (launch) begin
                row_beat_q <= row_beat_q + 3'd1;
            end
        end
    end

    sae_clock_gate u_row_gate (
        .clk         (clk),
        .enable      (load_row),
        .scan_enable (scan_en),
        .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
        row_q       <= ready_row;
        row_index_q <= ready_index;
    end

    assign pop          = load_row;
    assign release_row  = launch_last;
    assign released_row = row_q;

    sae_clock_gate u_sram_read_gate (
        .clk         (clk),
        .enable      (launch),
        .scan_enable (scan_en),
        .gated_clk   (sram_read_clk)
    );

    assign sram_read_enable  = launch;
    assign sram_read_address = {row_q, row_beat_q};

    // -------------------------------------------------------------------------
    // Read in flight
    // -------------------------------------------------------------------------
    logic        read_clk;
    logic        read_last_q;
    logic [23:0] read_index_q;

    always_ff @(posedge clk) begin
        if (core_rst) begin
            read_valid_q <= 1'b0;
        end else begin
            read_valid_q <= launch;
        end
    end

    sae_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (launch),
        .scan_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_last_q  <= row_beat_q == 3'd7;
        read_index_q <= row_index_q;
    end

    // -------------------------------------------------------------------------
    // Output stage with skid entries
    // -------------------------------------------------------------------------
    logic              handshake;
    logic              port_free;
    logic              skid_filled;
    logic              port_from_skid;
    logic              port_from_read;
    logic              port_load;
    logic              skid_write;
    logic              skid_write_pointer_q;
    logic              skid_read_pointer_q;
    logic [1:0]        skid_entry_write;
    logic [1:0]        skid_last;
    logic [1:0][23:0]  skid_index;
    logic [1:0][255:0] skid_data;
    logic              port_enable;
    logic              port_clk;
    logic              port_last_q;
    logic [23:0]       port_index_q;
    logic [255:0]      port_data_q;
    logic              row_sent_q;

    assign out_valid      = port_valid_q;
    assign handshake      = out_valid & out_ready;
    assign port_free      = ~port_valid_q | handshake;
    assign skid_filled    = skid_count_q != 2'd0;
    assign port_from_skid = port_free & skid_filled;
    assign port_from_read = port_free & ~skid_filled & read_valid_q;
    assign port_load      = port_from_skid | port_from_read;
    assign skid_write     = read_valid_q & ~port_from_read;

    assign skid_entry_write[0] = skid_write & ~skid_write_pointer_q;
    assign skid_entry_write[1] = skid_write & skid_write_pointer_q;

    // Cleared one cycle ahead of core_rst, so the port needs no mask after
    // the flop and is 0 in every cycle of the reset.
    always_ff @(posedge clk) begin
        if (core_rst_early) begin
            port_valid_q <= 1'b0;
        end else begin
            port_valid_q <= port_load | (port_valid_q & ~handshake);
        end
    end

    always_ff @(posedge clk) begin
        if (core_rst) begin
            skid_count_q         <= 2'd0;
            skid_write_pointer_q <= 1'b0;
            skid_read_pointer_q  <= 1'b0;
            row_sent_q           <= 1'b0;
        end else begin
            skid_count_q <= skid_count_q + {1'b0, skid_write} - {1'b0, port_from_skid};
            if (skid_write) begin
                skid_write_pointer_q <= ~skid_write_pointer_q;
            end
            if (port_from_skid) begin
                skid_read_pointer_q <= ~skid_read_pointer_q;
            end
            row_sent_q <= handshake & port_last_q;
        end
    end

    for (genvar e = 0; e < 2; e++) begin : gen_skid
        logic         skid_clk;
        logic         last_q;
        logic [23:0]  index_q;
        logic [255:0] data_q;

        sae_clock_gate u_gate (
            .clk         (clk),
            .enable      (skid_entry_write[e]),
            .scan_enable (scan_en),
            .gated_clk   (skid_clk)
        );

        always_ff @(posedge skid_clk) begin
            last_q  <= read_last_q;
            index_q <= read_index_q;
            data_q  <= sram_read_data;
        end

        assign skid_last[e]  = last_q;
        assign skid_index[e] = index_q;
        assign skid_data[e]  = data_q;
    end

    // out_last is cleared by the core reset, so the gate opens for the reset too
    assign port_enable = port_load | core_rst;

    sae_clock_gate u_port_gate (
        .clk         (clk),
        .enable      (port_enable),
        .scan_enable (scan_en),
        .gated_clk   (port_clk)
    );

    // The source is chosen by skid_count_q alone, so out_ready reaches only the
    // gate enables and never the select of the 281-bit multiplexer.
    always_ff @(posedge port_clk) begin
        if (core_rst) begin
            port_last_q <= 1'b0;
        end else begin
            port_last_q <= skid_filled ? skid_last[skid_read_pointer_q] : read_last_q;
        end
    end

    always_ff @(posedge port_clk) begin
        if (skid_filled) begin
            port_index_q <= skid_index[skid_read_pointer_q];
            port_data_q  <= skid_data[skid_read_pointer_q];
        end else begin
            port_index_q <= read_index_q;
            port_data_q  <= sram_read_data;
        end
    end

    assign out_last  = port_last_q;
    assign out_index = port_index_q;
    assign out_data  = port_data_q;

    // -------------------------------------------------------------------------
    // Status
    // -------------------------------------------------------------------------
    assign row_sent = row_sent_q;
    assign empty    = ~row_valid_q & ~read_valid_q & ~port_valid_q & (skid_count_q == 2'd0);

endmodule
