// =============================================================================
// sae_slice.sv
// Accumulation slice with tag array, staging and adder lanes
// =============================================================================

module sae_slice #(
    parameter int LANES = 4
) (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         in_valid,
    input  logic         in_last,
    input  logic [21:0]  in_index,
    input  logic [255:0] in_data,
    output logic         in_credit,

    output logic [3:0]   ev_count,
    input  logic         ev_grant,
    output logic         ev_valid,
    output logic         ev_last,
    output logic [21:0]  ev_index,
    output logic [255:0] ev_data,

    input  logic         drain_req,
    output logic         drain_done,
    output logic         busy,
    output logic         hit_event,
    output logic         miss_event,

    input  logic         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]   scan_out
);

    localparam int CYCLES     = 16 / LANES;
    localparam int GROUPS     = 8 / LANES;
    localparam int CYCLE_BITS = $clog2(CYCLES);

    localparam logic [31:0] NEGATIVE_ZERO = 32'h8000_0000;

    // -------------------------------------------------------------------------
    // Input capture
    // -------------------------------------------------------------------------
    logic         rst_q;
    logic         in_valid_q;
    logic         ev_grant_q;
    logic         drain_req_q;
    logic         capture_clk;
    logic         in_last_q;
    logic [21:0]  in_index_q;
    logic [255:0] in_data_q;

    // The captured reset lasts one cycle past rst_n, so no command may arrive
    // in the first cycle after rst_n rises.
    always_ff @(posedge clk) begin
        rst_q <= ~rst_n;
    end

    always_ff @(posedge clk) begin
        if (rst_q) begin
            in_valid_q  <= 1'b0;
            ev_grant_q  <= 1'b0;
            drain_req_q <= 1'b0;
        end else begin
            in_valid_q  <= in_valid;
            ev_grant_q  <= ev_grant;
            drain_req_q <= drain_req;
        end
    end

    sae_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (in_valid),
        .scan_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        in_last_q  <= in_last;
        in_index_q <= in_index;
        in_data_q  <= in_data;
    end

    // -------------------------------------------------------------------------
    // Input queue
    // -------------------------------------------------------------------------
    logic         queue_pop;
    logic         queue_not_empty;
    logic         queue_head_last;
    logic [21:0]  queue_head_index;
    logic [255:0] queue_head_data;
    logic         queue_active_next;

    sae_slice_queue u_queue (
        .clk         (clk),
        .rst         (rst_q),
        .scan_en     (scan_en),
        .write_valid (in_valid_q),
        .write_last  (in_last_q),
        .write_index (in_index_q),
        .write_data  (in_data_q),
        .pop         (queue_pop),
        .not_empty   (queue_not_empty),
        .head_last   (queue_head_last),
        .head_index  (queue_head_index),
        .head_data   (queue_head_data),
        .active_next (queue_active_next)
    );

    // -------------------------------------------------------------------------
    // Tag array
    // -------------------------------------------------------------------------
    logic        lookup_hit;
    logic [1:0]  lookup_way;
    logic        lookup_victim;
    logic [21:0] victim_index;
    logic        tag_access;
    logic [4:0]  drain_slot;
    logic [21:0] drain_index;
    logic        any_valid;
    logic [4:0]  first_valid_slot;
    logic        invalidate;

    sae_tag_array u_tags (
        .clk              (clk),
        .rst              (rst_q),
        .lookup_index     (queue_head_index),
        .lookup_hit       (lookup_hit),
        .lookup_way       (lookup_way),
        .lookup_victim    (lookup_victim),
        .victim_index     (victim_index),
        .access           (tag_access),
        .drain_slot       (drain_slot),
        .drain_index      (drain_index),
        .any_valid        (any_valid),
        .first_valid_slot (first_valid_slot),
        .invalidate       (invalidate)
    );

    // -------------------------------------------------------------------------
    // Control
    // -------------------------------------------------------------------------
    logic                  space_available;
    logic                  evict_idle;
    logic                  evict_reserve;
    logic                  evict_write;
    logic                  evict_high;
    logic                  evict_last;
    logic [21:0]           evict_index;
    logic                  read_candidate;
    logic                  read_enable;
    logic [6:0]            read_address;
    logic                  read_capture;
    logic                  beat_capture;
    logic [CYCLE_BITS-1:0] operand_cycle;
    logic                  operand_zero;
    logic                  enable_align;
    logic                  enable_add;
    logic                  enable_round;
    logic [7:0]            write_enable;
    logic                  write_high;
    logic [6:0]            write_address;
    logic                  control_active_next;

    sae_slice_control #(
        .LANES (LANES)
    ) u_control (
        .clk              (clk),
        .rst              (rst_q),
        .capture_valid    (in_valid_q),
        .queue_not_empty  (queue_not_empty),
        .queue_head_last  (queue_head_last),
        .queue_pop        (queue_pop),
        .lookup_set       (queue_head_index[2:0]),
        .lookup_hit       (lookup_hit),
        .lookup_way       (lookup_way),
        .lookup_victim    (lookup_victim),
        .victim_index     (victim_index),
        .tag_access       (tag_access),
        .any_valid        (any_valid),
        .first_valid_slot (first_valid_slot),
        .drain_index      (drain_index),
        .drain_slot       (drain_slot),
        .invalidate       (invalidate),
        .space_available  (space_available),
        .evict_idle       (evict_idle),
        .evict_reserve    (evict_reserve),
        .evict_write      (evict_write),
        .evict_high       (evict_high),
        .evict_last       (evict_last),
        .evict_index      (evict_index),
        .read_candidate   (read_candidate),
        .read_enable      (read_enable),
        .read_address     (read_address),
        .read_capture     (read_capture),
        .beat_capture     (beat_capture),
        .operand_cycle    (operand_cycle),
        .operand_zero     (operand_zero),
        .enable_align     (enable_align),
        .enable_add       (enable_add),
        .enable_round     (enable_round),
        .write_enable     (write_enable),
        .write_high       (write_high),
        .write_address    (write_address),
        .drain_request    (drain_req_q),
        .in_credit        (in_credit),
        .hit_event        (hit_event),
        .miss_event       (miss_event),
        .drain_done       (drain_done),
        .active_next      (control_active_next)
    );

    // -------------------------------------------------------------------------
    // Staging SRAMs
    // -------------------------------------------------------------------------
    logic        read_clk;
    logic        write_clk;
    logic [7:0][63:0] sram_read_data;
    logic [31:0] lane_sum [LANES];

    sae_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_candidate),
        .scan_enable (scan_en),
        .gated_clk   (read_clk)
    );

    sae_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_enable != 8'd0),
        .scan_enable (scan_en),
        .gated_clk   (write_clk)
    );

    // Macro m holds elements 16b+m (low half) and 16b+8+m (high half)
    for (genvar macro = 0; macro < 8; macro++) begin : gen_sram
        sae_sram_2p_128x64 u_sram (
            .clk_read      (read_clk),
            .clk_write     (write_clk),
            .read_enable   (read_enable),
            .read_address  (read_address),
            .read_data     (sram_read_data[macro]),
            .write_enable  (write_enable[macro]),
            .write_address (write_address),
            .write_data    ({2{lane_sum[macro % LANES]}}),
            .write_mask    (write_high ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}})
        );
    end

    // -------------------------------------------------------------------------
    // Read data and beat registers
    // -------------------------------------------------------------------------
    logic         read_data_clk;
    logic         beat_clk;
    logic [7:0][63:0] read_data_q;
    logic [255:0] beat_q;
    logic [511:0] beat_widened;

    sae_clock_gate u_read_data_gate (
        .clk         (clk),
        .enable      (read_capture),
        .scan_enable (scan_en),
        .gated_clk   (read_data_clk)
    );

    sae_clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (beat_capture),
        .scan_enable (scan_en),
        .gated_clk   (beat_clk)
    );

    always_ff @(posedge read_data_clk) begin
        read_data_q <= sram_read_data;
    end

    always_ff @(posedge beat_clk) begin
        beat_q <= queue_head_data;
    end

    sae_bf16_widen #(
        .ELEMENTS (16)
    ) u_widen (
        .bf16 (beat_q),
        .fp32 (beat_widened)
    );

    // -------------------------------------------------------------------------
    // Adder lanes
    // -------------------------------------------------------------------------
    // Lane l takes element c*LANES+l in cycle c of a beat. A row that missed
    // adds to -0.0, so its first sum is the incoming value.
    for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
        logic [31:0] staged_choice   [CYCLES];
        logic [31:0] incoming_choice [CYCLES];
        logic [31:0] operand_a;

        for (genvar cycle = 0; cycle < CYCLES; cycle++) begin : gen_cycle
            localparam int MACRO   = (cycle % GROUPS) * LANES + lane;
            localparam int HALF    = cycle / GROUPS;
            localparam int ELEMENT = cycle * LANES + lane;

            assign staged_choice[cycle]   = read_data_q[MACRO][32*HALF +: 32];
            assign incoming_choice[cycle] = beat_widened[32*ELEMENT +: 32];
        end

        assign operand_a = operand_zero ? NEGATIVE_ZERO : staged_choice[operand_cycle];

        sae_fp32_add u_add (
            .clk          (clk),
            .scan_en      (scan_en),
            .enable_align (enable_align),
            .enable_add   (enable_add),
            .enable_round (enable_round),
            .operand_a    (operand_a),
            .operand_b    (incoming_choice[operand_cycle]),
            .sum          (lane_sum[lane])
        );
    end

    // -------------------------------------------------------------------------
    // Eviction buffer
    // -------------------------------------------------------------------------
    logic [255:0] evict_data;
    logic         evict_active_next;

    for (genvar element = 0; element < 8; element++) begin : gen_evict_data
        assign evict_data[32*element +: 32] = evict_high ? read_data_q[element][63:32]
                                                         : read_data_q[element][31:0];
    end

    sae_evict_buffer u_evict (
        .clk             (clk),
        .rst             (rst_q),
        .scan_en         (scan_en),
        .reserve         (evict_reserve),
        .space_available (space_available),
        .idle            (evict_idle),
        .write_valid     (evict_write),
        .write_last      (evict_last),
        .write_index     (evict_index),
        .write_data      (evict_data),
        .grant           (ev_grant_q),
        .ev_count        (ev_count),
        .ev_valid        (ev_valid),
        .ev_last         (ev_last),
        .ev_index        (ev_index),
        .ev_data         (ev_data),
        .active_next     (evict_active_next)
    );

    // -------------------------------------------------------------------------
    // Busy
    // -------------------------------------------------------------------------
    // Formed from next-state values, so busy falls in the first cycle with
    // nothing left to do and every pulse output already low.
    logic busy_q;

    always_ff @(posedge clk) begin
        if (rst_q) begin
            busy_q <= 1'b0;
        end else begin
            busy_q <= in_valid
                    | ev_grant
                    | drain_req
                    | queue_active_next
                    | control_active_next
                    | evict_active_next;
        end
    end

    assign busy = busy_q;

    // -------------------------------------------------------------------------
    // Scan
    // -------------------------------------------------------------------------
    // Chains are stitched by the flow
    assign scan_out = 8'd0;

endmodule
