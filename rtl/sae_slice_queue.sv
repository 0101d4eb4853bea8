// =============================================================================
// sae_slice_queue.sv
// Two-row input queue with per-entry clock gates
// =============================================================================

module sae_slice_queue (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         write_valid,
    input  logic         write_last,
    input  logic [21:0]  write_index,
    input  logic [255:0] write_data,

    input  logic         pop,
    output logic         not_empty,
    output logic         head_last,
    output logic [21:0]  head_index,
    output logic [255:0] head_data,
    output logic         active_next
);

    localparam int DEPTH = 8;

    // -------------------------------------------------------------------------
    // Pointers
    // -------------------------------------------------------------------------
    logic [2:0] write_pointer_q;
    logic [2:0] read_pointer_q;
    logic [3:0] count_q;
    logic [3:0] count_next;

    assign count_next = count_q + {3'd0, write_valid} - {3'd0, pop};

    always_ff @(posedge clk) begin
        if (rst) begin
            write_pointer_q <= 3'd0;
            read_pointer_q  <= 3'd0;
            count_q         <= 4'd0;
        end else begin
            count_q <= count_next;
            if (write_valid) begin
                write_pointer_q <= write_pointer_q + 3'd1;
            end
            if (pop) begin
                read_pointer_q <= read_pointer_q + 3'd1;
            end
        end
    end

    assign not_empty   = count_q != 4'd0;
    assign active_next = count_next != 4'd0;

    // -------------------------------------------------------------------------
    // Entries
    // -------------------------------------------------------------------------
    // Rows always occupy four consecutive entries starting at 0 or 4, so the
    // row index is kept once per row, in the bank of the row's first entry.
    logic [255:0] entry_data  [DEPTH];
    logic         entry_last  [DEPTH];
    logic [21:0]  row_index   [2];

    for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
        logic         entry_clk;
        logic [255:0] data_q;
        logic         last_q;

        sae_clock_gate u_gate (
            .clk         (clk),
            .enable      (write_valid & (write_pointer_q == 3'(entry))),
            .scan_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            data_q <= write_data;
            last_q <= write_last;
        end

        assign entry_data[entry] = data_q;
        assign entry_last[entry] = last_q;

        if (entry % 4 == 0) begin : gen_row
            logic [21:0] index_q;

            always_ff @(posedge entry_clk) begin
                index_q <= write_index;
            end

            assign row_index[entry / 4] = index_q;
        end
    end

    assign head_data  = entry_data[read_pointer_q];
    assign head_last  = entry_last[read_pointer_q];
    assign head_index = row_index[read_pointer_q[2]];

endmodule
