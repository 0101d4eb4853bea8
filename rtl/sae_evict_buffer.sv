// =============================================================================
// sae_evict_buffer.sv
// Six-beat eviction buffer with grant-driven output
// =============================================================================

module sae_evict_buffer (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         reserve,
    output logic         space_available,
    output logic         idle,

    input  logic         write_valid,
    input  logic         write_last,
    input  logic [21:0]  write_index,
    input  logic [255:0] write_data,

    input  logic         grant,
    output logic [3:0]   ev_count,
    output logic         ev_valid,
    output logic         ev_last,
    output logic [21:0]  ev_index,
    output logic [255:0] ev_data,
    output logic         active_next
);

    localparam int DEPTH = 6;

    // -------------------------------------------------------------------------
    // Space
    // -------------------------------------------------------------------------
    // A victim read reserves its two beats when it is launched, and a beat
    // gives its place back at the edge after its grant is captured. The grant
    // held in the capture register already counts as free space, so a read
    // can be launched in that cycle. Its first beat lands three edges later,
    // after the granted beat has left its entry.
    logic [3:0] reserved_q;
    logic [3:0] reserved_next;

    assign reserved_next = reserved_q + {2'd0, reserve, 1'b0} - {3'd0, grant};

    always_ff @(posedge clk) begin
        if (rst) begin
            reserved_q <= 4'd0;
        end else begin
            reserved_q <= reserved_next;
        end
    end

    assign space_available = (reserved_q <= 4'd4) | ((reserved_q == 4'd5) & grant);
    assign idle            = reserved_q == 4'd0;

    // -------------------------------------------------------------------------
    // Published count
    // -------------------------------------------------------------------------
    // Both beats of a victim read launched in cycle L are published at edge
    // L+1, ahead of their data. The top captures the count at L+2, grants at
    // L+3 at the earliest, and the grant is captured here at L+4. The output
    // registers therefore take the low beat (written at L+3) no earlier than
    // L+5 and the high beat (written at L+4, granted a cycle later) no
    // earlier than L+6.
    logic [3:0] ev_count_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            ev_count_q <= 4'd0;
        end else if (reserve) begin
            ev_count_q <= ev_count_q + 4'd2;
        end
    end

    // -------------------------------------------------------------------------
    // Entries
    // -------------------------------------------------------------------------
    // The pointers wrap at the depth, which is not a power of two. The
    // reservation count keeps a full buffer from being written.
    logic [2:0]   write_pointer_q;
    logic [2:0]   read_pointer_q;
    logic [255:0] entry_data  [DEPTH];
    logic [21:0]  entry_index [DEPTH];
    logic         entry_last  [DEPTH];

    always_ff @(posedge clk) begin
        if (rst) begin
            write_pointer_q <= 3'd0;
            read_pointer_q  <= 3'd0;
        end else begin
            if (write_valid) begin
                write_pointer_q <= (write_pointer_q == 3'(DEPTH - 1)) ? 3'd0 : write_pointer_q + 3'd1;
            end
            if (grant) begin
                read_pointer_q <= (read_pointer_q == 3'(DEPTH - 1)) ? 3'd0 : read_pointer_q + 3'd1;
            end
        end
    end

    for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
        logic         entry_clk;
        logic [255:0] data_q;
        logic [21:0]  index_q;
        logic         last_q;

        sae_clock_gate u_gate (
            .clk         (clk),
            .enable      (write_valid & (write_pointer_q == 3'(entry))),
            .scan_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            data_q  <= write_data;
            index_q <= write_index;
            last_q  <= write_last;
        end

        assign entry_data[entry]  = data_q;
        assign entry_index[entry] = index_q;
        assign entry_last[entry]  = last_q;
    end

    // -------------------------------------------------------------------------
    // Output registers
    // -------------------------------------------------------------------------
    logic         ev_valid_q;
    logic         ev_last_q;
    logic         output_clk;
    logic [21:0]  ev_index_q;
    logic [255:0] ev_data_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            ev_valid_q <= 1'b0;
            ev_last_q  <= 1'b0;
        end else begin
            ev_valid_q <= grant;
            ev_last_q  <= grant & entry_last[read_pointer_q];
        end
    end

    sae_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (grant),
        .scan_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
        ev_index_q <= entry_index[read_pointer_q];
        ev_data_q  <= entry_data[read_pointer_q];
    end

    assign ev_count    = ev_count_q;
    assign ev_valid    = ev_valid_q;
    assign ev_last     = ev_last_q;
    assign ev_index    = ev_index_q;
    assign ev_data     = ev_data_q;
    assign active_next = (reserved_next != 4'd0) | grant;

    // -------------------------------------------------------------------------
    // Checks
    // -------------------------------------------------------------------------
`ifndef SYNTHESIS
    // The checks start after a reset of at least 8 cycles. Before one, the
    // state is unknown. From random flop states the six reset stages between
    // rst_n and rst (two synchronizer stages, two delay stages and the slice
    // reset register in the top, rst_q here) can also pulse rst for up to six
    // cycles before the pin's level arrives, which resets this buffer but not
    // the arbiter that drives grant.
    int unsigned reset_cycles = 0;
    bit          checking     = 1'b0;
    int          held         = 0;

    always_ff @(posedge clk) begin
        if (rst) begin
            held <= 0;
        end else begin
            held <= held + int'(write_valid) - int'(grant);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            if (reset_cycles < 8) begin
                reset_cycles <= reset_cycles + 1;
            end
            if (reset_cycles >= 7) begin
                checking <= 1'b1;
            end
        end else begin
            reset_cycles <= 0;
            if (checking) begin
                a_granted_beat_present : assert (!grant || held != 0);
                a_no_overflow          : assert (!write_valid || held < DEPTH);
                a_reservation_bound    : assert (reserved_q <= 4'(DEPTH));
            end
        end
    end
`endif

endmodule
