// =============================================================================
// sae_writeback.sv
// Eviction capture, writeback rows and completion FIFO
// =============================================================================

module sae_writeback (
    input  logic              clk,
    input  logic              core_rst,
    input  logic              scan_en,

    input  logic [3:0]        slice_ev_valid,
    input  logic [3:0]        slice_ev_last,
    input  logic [3:0][21:0]  slice_ev_index,
    input  logic [3:0][255:0] slice_ev_data,

    input  logic              allocate,
    input  logic              write_valid,
    input  logic [1:0]        write_slice,
    input  logic [3:0]        write_row,
    input  logic [2:0]        write_beat,
    output logic              row_available,
    output logic [3:0]        free_row,
    output logic [4:0]        free_rows,
    output logic              empty,

    input  logic              release_row,
    input  logic [3:0]        released_row,
    input  logic              pop,
    output logic              ready_valid,
    output logic [3:0]        ready_row,
    output logic [23:0]       ready_index,

    output logic              sram_write_clk,
    output logic              sram_write_enable,
    output logic [6:0]        sram_write_address,
    output logic [255:0]      sram_write_data
);

    // -------------------------------------------------------------------------
    // Eviction capture
    // -------------------------------------------------------------------------
    logic [3:0]        capture_last;
    logic [3:0][21:0]  capture_index;
    logic [3:0][255:0] capture_data;

    for (genvar s = 0; s < 4; s++) begin : gen_capture
        logic         capture_clk;
        logic         last_q;
        logic [21:0]  index_q;
        logic [255:0] data_q;

        sae_clock_gate u_gate (
            .clk         (clk),
            .enable      (slice_ev_valid[s]),
            .scan_enable (scan_en),
            .gated_clk   (capture_clk)
        );

        always_ff @(posedge capture_clk) begin
            last_q  <= slice_ev_last[s];
            index_q <= slice_ev_index[s];
            data_q  <= slice_ev_data[s];
        end

        assign capture_last[s]  = last_q;
        assign capture_index[s] = index_q;
        assign capture_data[s]  = data_q;
    end

    // -------------------------------------------------------------------------
    // Write register
    // -------------------------------------------------------------------------
    logic         write_clk;
    logic         write_valid_q;
    logic         write_last_q;
    logic [6:0]   write_address_q;
    logic [255:0] write_data_q;

    always_ff @(posedge clk) begin
        if (core_rst) begin
            write_valid_q <= 1'b0;
        end else begin
            write_valid_q <= write_valid;
        end
    end

    sae_clock_gate u_write_data_gate (
        .clk         (clk),
        .enable      (write_valid),
        .scan_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
        write_last_q    <= capture_last[write_slice];
        write_address_q <= {write_row, write_beat};
        write_data_q    <= capture_data[write_slice];
    end

    sae_clock_gate u_sram_write_gate (
        .clk         (clk),
        .enable      (write_valid_q),
        .scan_enable (scan_en),
        .gated_clk   (sram_write_clk)
    );

    assign sram_write_enable  = write_valid_q;
    assign sram_write_address = write_address_q;
    assign sram_write_data    = write_data_q;

    // -------------------------------------------------------------------------
    // Index table
    // -------------------------------------------------------------------------
    logic              table_write;
    logic              table_clk;
    logic [15:0][23:0] index_table_q;

    assign table_write = write_valid & (write_beat == 3'd0);

    sae_clock_gate u_table_gate (
        .clk         (clk),
        .enable      (table_write),
        .scan_enable (scan_en),
        .gated_clk   (table_clk)
    );

    always_ff @(posedge table_clk) begin
        index_table_q[write_row] <= {capture_index[write_slice], write_slice};
    end

    // -------------------------------------------------------------------------
    // Free rows
    // -------------------------------------------------------------------------
    logic [15:0] free_mask_q;
    logic [4:0]  free_rows_q;
    logic [3:0]  lowest_free;

    always_comb begin
        lowest_free = 4'd0;
        for (int row = 15; row >= 0; row--) begin
            if (free_mask_q[row]) begin
                lowest_free = row[3:0];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (core_rst) begin
            free_mask_q <= 16'hffff;
            free_rows_q <= 5'd16;
        end else begin
            if (allocate) begin
                free_mask_q[lowest_free] <= 1'b0;
            end
            if (release_row) begin
                free_mask_q[released_row] <= 1'b1;
            end
            free_rows_q <= free_rows_q - {4'd0, allocate} + {4'd0, release_row};
        end
    end

    assign row_available = free_rows_q != 5'd0;
    assign free_row      = lowest_free;
    assign free_rows     = free_rows_q;
    assign empty         = free_rows_q == 5'd16;

    // -------------------------------------------------------------------------
    // Completion FIFO
    // -------------------------------------------------------------------------
    // A row enters at the edge that writes its beat 7, so its first read is
    // launched one edge later at the earliest.
    logic             push;
    logic             fifo_clk;
    logic [3:0]       head_q;
    logic [3:0]       tail_q;
    logic [4:0]       count_q;
    logic [15:0][3:0] fifo_row_q;

    assign push = write_valid_q & write_last_q;

    always_ff @(posedge clk) begin
        if (core_rst) begin
            head_q  <= 4'd0;
            tail_q  <= 4'd0;
            count_q <= 5'd0;
        end else begin
            if (push) begin
                tail_q <= tail_q + 4'd1;
            end
            if (pop) begin
                head_q <= head_q + 4'd1;
            end
            count_q <= count_q + {4'd0, push} - {4'd0, pop};
        end
    end

    sae_clock_gate u_fifo_gate (
        .clk         (clk),
        .enable      (push),
        .scan_enable (scan_en),
        .gated_clk   (fifo_clk)
    );

    always_ff @(posedge fifo_clk) begin
        fifo_row_q[tail_q] <= write_address_q[6:3];
    end

    assign ready_valid = count_q != 5'd0;
    assign ready_row   = fifo_row_q[head_q];
    assign ready_index = index_table_q[ready_row];

endmodule
