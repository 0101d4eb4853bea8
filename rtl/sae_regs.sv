// =============================================================================
// sae_regs.sv
// Core-domain control, status and event counters
// =============================================================================

module sae_regs (
    input  logic        clk,
    input  logic        core_rst,

    input  logic        write_strobe,
    input  logic [9:0]  write_address,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] write_data,
    input  logic [3:0]  write_byte_enable,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [9:0]  read_address,
    output logic [31:0] read_data,

    input  logic        row_accepted,
    input  logic        row_sent,
    input  logic        framing_error,
    input  logic [3:0]  slice_hit,
    input  logic [3:0]  slice_miss,
    input  logic        drain_busy,
    input  logic [4:0]  free_rows,

    output logic        drain_start
);

    // -------------------------------------------------------------------------
    // Register offsets (word address)
    // -------------------------------------------------------------------------
    localparam logic [9:0] CTRL         = 10'h000;
    localparam logic [9:0] STATUS       = 10'h001;
    localparam logic [9:0] ERROR        = 10'h002;
    localparam logic [9:0] WB_THRESHOLD = 10'h003;
    localparam logic [9:0] ROWS_IN      = 10'h004;
    localparam logic [9:0] HITS         = 10'h005;
    localparam logic [9:0] MISSES       = 10'h006;
    localparam logic [9:0] ROWS_OUT     = 10'h007;

    // -------------------------------------------------------------------------
    // Write decode
    // -------------------------------------------------------------------------
    logic byte0_write;
    logic count_clear;
    logic framing_clear;

    assign byte0_write   = write_strobe & write_byte_enable[0];
    assign drain_start   = byte0_write & (write_address == CTRL) & write_data[0];
    assign count_clear   = byte0_write & (write_address == CTRL) & write_data[1];
    assign framing_clear = byte0_write & (write_address == ERROR) & write_data[0];

    // -------------------------------------------------------------------------
    // Event capture
    // -------------------------------------------------------------------------
    logic [3:0] hit_q;
    logic [3:0] miss_q;
    logic [2:0] hit_events;
    logic [2:0] miss_events;

    always_ff @(posedge clk) begin
        if (core_rst) begin
            hit_q  <= 4'b0000;
            miss_q <= 4'b0000;
        end else begin
            hit_q  <= slice_hit;
            miss_q <= slice_miss;
        end
    end

    assign hit_events  = {2'd0, hit_q[0]} + {2'd0, hit_q[1]} + {2'd0, hit_q[2]} + {2'd0, hit_q[3]};
    assign miss_events = {2'd0, miss_q[0]} + {2'd0, miss_q[1]} + {2'd0, miss_q[2]} + {2'd0, miss_q[3]};

    // -------------------------------------------------------------------------
    // Counters and error flag
    // -------------------------------------------------------------------------
    // A clear and events in one cycle leave the count of that cycle's events.
    // The clear selects after the adders to keep it off the carry chains.
    logic [31:0] rows_in_q;
    logic [31:0] hits_q;
    logic [31:0] misses_q;
    logic [31:0] rows_out_q;
    logic        framing_q;
    logic [31:0] rows_in_sum;
    logic [31:0] hits_sum;
    logic [31:0] misses_sum;
    logic [31:0] rows_out_sum;

    assign rows_in_sum  = rows_in_q + {31'd0, row_accepted};
    assign hits_sum     = hits_q + {29'd0, hit_events};
    assign misses_sum   = misses_q + {29'd0, miss_events};
    assign rows_out_sum = rows_out_q + {31'd0, row_sent};

    always_ff @(posedge clk) begin
        if (core_rst) begin
            rows_in_q  <= 32'd0;
            hits_q     <= 32'd0;
            misses_q   <= 32'd0;
            rows_out_q <= 32'd0;
            framing_q  <= 1'b0;
        end else begin
            rows_in_q  <= count_clear ? {31'd0, row_accepted} : rows_in_sum;
            hits_q     <= count_clear ? {29'd0, hit_events} : hits_sum;
            misses_q   <= count_clear ? {29'd0, miss_events} : misses_sum;
            rows_out_q <= count_clear ? {31'd0, row_sent} : rows_out_sum;
            framing_q  <= framing_error | (framing_q & ~framing_clear);
        end
    end

    // -------------------------------------------------------------------------
    // Read multiplexer
    // -------------------------------------------------------------------------
    always_comb begin
        case (read_address)
            CTRL:         read_data = 32'd0;
            STATUS:       read_data = {19'd0, free_rows, 7'd0, drain_busy};
            ERROR:        read_data = {31'd0, framing_q};
            WB_THRESHOLD: read_data = 32'd0;
            ROWS_IN:      read_data = rows_in_q;
            HITS:         read_data = hits_q;
            MISSES:       read_data = misses_q;
            ROWS_OUT:     read_data = rows_out_q;
            default:      read_data = 32'd0;
        endcase
    end

endmodule
