// =============================================================================
// sae_slice_control.sv
// Slice issue, drain sequencer and pipeline control
// =============================================================================

module sae_slice_control #(
    parameter int LANES = 8
) (
    input  logic                              clk,
    input  logic                              rst,

    input  logic                              capture_valid,
    input  logic                              queue_not_empty,
    input  logic                              queue_head_last,
    output logic                              queue_pop,

    input  logic [2:0]                        lookup_set,
    input  logic                              lookup_hit,
    input  logic [1:0]                        lookup_way,
    input  logic                              lookup_victim,
    input  logic [21:0]                       victim_index,
    output logic                              tag_access,
    input  logic                              any_valid,
    input  logic [4:0]                        first_valid_slot,
    input  logic [21:0]                       drain_index,
    output logic [4:0]                        drain_slot,
    output logic                              invalidate,

    input  logic                              space_available,
    input  logic                              evict_idle,
    output logic                              evict_reserve,
    output logic                              evict_write,
    output logic                              evict_high,
    output logic                              evict_last,
    output logic [21:0]                       evict_index,

    output logic                              read_candidate,
    output logic                              read_enable,
    output logic [6:0]                        read_address,
    output logic                              read_capture,
    output logic                              beat_capture,

    output logic [$clog2(16 / LANES)-1:0]     operand_cycle,
    output logic                              operand_zero,
    output logic                              enable_align,
    output logic                              enable_add,
    output logic                              enable_round,

    output logic [7:0]                        write_enable,
    output logic                              write_high,
    output logic [6:0]                        write_address,

    input  logic                              drain_request,
    output logic                              in_credit,
    output logic                              hit_event,
    output logic                              miss_event,
    output logic                              drain_done,
    output logic                              active_next
);

    localparam int CYCLES     = 16 / LANES;
    localparam int GROUPS     = 8 / LANES;
    localparam int CYCLE_BITS = $clog2(CYCLES);

    localparam logic [CYCLE_BITS-1:0] LAST_CYCLE = CYCLE_BITS'(CYCLES - 1);

    typedef enum logic [2:0] {
        DRAIN_IDLE,
        DRAIN_WAIT,
        DRAIN_PICK,
        DRAIN_READ,
        DRAIN_FLUSH
    } drain_state_t;

    // -------------------------------------------------------------------------
    // Issue
    // -------------------------------------------------------------------------
    drain_state_t          drain_state_q;
    drain_state_t          drain_state_next;
    logic [CYCLE_BITS-1:0] issue_wait_q;
    logic                  row_start_q;
    logic                  row_miss_q;
    logic                  row_victim_q;
    logic [21:0]           row_victim_index_q;
    logic [6:0]            next_address_q;

    logic                  row_phase;
    logic                  row_candidate;
    logic                  drain_candidate;
    logic                  need_victim;
    logic                  row_issue;
    logic                  row_lookup;
    logic                  drain_issue;
    logic                  issue;
    logic [6:0]            lookup_address;

    assign row_phase       = (drain_state_q == DRAIN_IDLE) | (drain_state_q == DRAIN_WAIT);
    assign row_candidate   = row_phase & queue_not_empty & (issue_wait_q == '0);
    assign drain_candidate = (drain_state_q == DRAIN_READ) & (issue_wait_q == '0);

    // Only a read that returns victim words waits for eviction space
    assign need_victim = row_start_q ? lookup_victim : row_victim_q;
    assign row_issue   = row_candidate & (~need_victim | space_available);
    assign row_lookup  = row_issue & row_start_q;
    assign drain_issue = drain_candidate & space_available;
    assign issue       = row_issue | drain_issue;

    // Beat 0 takes its address straight from the lookup, every other read
    // from next_address_q.
    assign lookup_address = {lookup_set, lookup_way, 2'b00};
    assign read_address   = (row_start_q & row_phase) ? lookup_address : next_address_q;
    assign read_enable    = issue;
    assign read_candidate = row_candidate | drain_candidate;

    assign tag_access    = row_lookup;
    assign evict_reserve = (row_issue & need_victim) | drain_issue;
    assign drain_slot    = next_address_q[6:2];
    assign invalidate    = drain_issue & (next_address_q[1:0] == 2'd3);

    always_ff @(posedge clk) begin
        if (rst) begin
            issue_wait_q <= '0;
            row_start_q  <= 1'b1;
        end else begin
            if (issue) begin
                issue_wait_q <= LAST_CYCLE;
            end else if (issue_wait_q != '0) begin
                issue_wait_q <= issue_wait_q - CYCLE_BITS'(1);
            end
            if (row_issue) begin
                row_start_q <= queue_head_last;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (row_lookup) begin
            row_miss_q         <= ~lookup_hit;
            row_victim_q       <= lookup_victim;
            row_victim_index_q <= victim_index;
        end
    end

    always_ff @(posedge clk) begin
        if (row_lookup) begin
            next_address_q <= {lookup_set, lookup_way, 2'b01};
        end else if (issue) begin
            next_address_q[1:0] <= next_address_q[1:0] + 2'd1;
        end else if ((drain_state_q == DRAIN_PICK) & any_valid) begin
            next_address_q <= {first_valid_slot, 2'b00};
        end
    end

    // -------------------------------------------------------------------------
    // Drain sequencer
    // -------------------------------------------------------------------------
    logic pipeline_empty;
    logic rd_valid_q;
    logic op_valid_q;
    logic align_valid_q;
    logic add_valid_q;
    logic [7:0] write_enable_q;

    assign pipeline_empty = ~rd_valid_q
                          & ~op_valid_q
                          & ~align_valid_q
                          & ~add_valid_q
                          & (write_enable_q == 8'd0);

    always_comb begin
        drain_state_next = drain_state_q;
        case (drain_state_q)
            DRAIN_IDLE: begin
                if (drain_request) begin
                    drain_state_next = DRAIN_WAIT;
                end
            end
            DRAIN_WAIT: begin
                if (~capture_valid & ~queue_not_empty & row_start_q & pipeline_empty) begin
                    drain_state_next = DRAIN_PICK;
                end
            end
            DRAIN_PICK: begin
                if (any_valid) begin
                    drain_state_next = DRAIN_READ;
                end else begin
                    drain_state_next = DRAIN_FLUSH;
                end
            end
            DRAIN_READ: begin
                if (invalidate) begin
                    drain_state_next = DRAIN_PICK;
                end
            end
            DRAIN_FLUSH: begin
                if (evict_idle) begin
                    drain_state_next = DRAIN_IDLE;
                end
            end
            default: begin
                drain_state_next = DRAIN_IDLE;
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            drain_state_q <= DRAIN_IDLE;
        end else begin
            drain_state_q <= drain_state_next;
        end
    end

    // -------------------------------------------------------------------------
    // Read stage
    // -------------------------------------------------------------------------
    logic        rd_lane_q;
    logic        rd_evict_q;
    logic        rd_zero_q;
    logic [6:0]  rd_address_q;
    logic [21:0] rd_index_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            rd_valid_q <= 1'b0;
        end else begin
            rd_valid_q <= issue;
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            rd_lane_q    <= row_issue;
            rd_evict_q   <= evict_reserve;
            rd_zero_q    <= row_start_q ? ~lookup_hit : row_miss_q;
            rd_address_q <= read_address;
            if (drain_issue) begin
                rd_index_q <= drain_index;
            end else begin
                rd_index_q <= row_start_q ? victim_index : row_victim_index_q;
            end
        end
    end

    assign read_capture = rd_valid_q;
    assign beat_capture = rd_valid_q & rd_lane_q;
    assign queue_pop    = rd_valid_q & rd_lane_q;

    // -------------------------------------------------------------------------
    // Operand stage
    // -------------------------------------------------------------------------
    logic [CYCLE_BITS-1:0] op_cycle_q;
    logic                  op_lane_q;
    logic                  op_evict_q;
    logic                  op_zero_q;
    logic [6:0]            op_address_q;
    logic [21:0]           op_index_q;
    logic                  op_valid_next;

    assign op_valid_next = rd_valid_q | (op_valid_q & (op_cycle_q != LAST_CYCLE));

    always_ff @(posedge clk) begin
        if (rst) begin
            op_valid_q <= 1'b0;
        end else begin
            op_valid_q <= op_valid_next;
        end
    end

    always_ff @(posedge clk) begin
        if (rd_valid_q) begin
            op_cycle_q   <= '0;
            op_lane_q    <= rd_lane_q;
            op_evict_q   <= rd_evict_q;
            op_zero_q    <= rd_zero_q;
            op_address_q <= rd_address_q;
            op_index_q   <= rd_index_q;
        end else if (op_valid_q) begin
            op_cycle_q <= op_cycle_q + CYCLE_BITS'(1);
        end
    end

    // Victim words leave the read register as two beats, low halves first
    assign evict_write   = op_valid_q & op_evict_q & (int'(op_cycle_q) < 2);
    assign evict_high    = op_cycle_q[0];
    assign evict_last    = (op_address_q[1:0] == 2'd3) & op_cycle_q[0];
    assign evict_index   = op_index_q;
    assign operand_cycle = op_cycle_q;
    assign operand_zero  = op_zero_q;

    // -------------------------------------------------------------------------
    // Adder stages and write registers
    // -------------------------------------------------------------------------
    logic [CYCLE_BITS-1:0] align_cycle_q;
    logic [6:0]            align_address_q;
    logic [CYCLE_BITS-1:0] add_cycle_q;
    logic [6:0]            add_address_q;
    logic [7:0]            write_enable_next;
    logic                  write_high_q;
    logic [6:0]            write_address_q;

    // There is no bypass. A word written at R+5 or R+6 is read again at R+8
    // at the earliest, when the next row of the same index reaches it.
    // Cycle c of a beat covers macros of group c % GROUPS, half c / GROUPS.
    for (genvar macro = 0; macro < 8; macro++) begin : gen_write_enable
        assign write_enable_next[macro] = add_valid_q & ((int'(add_cycle_q) % GROUPS) == (macro / LANES));
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            align_valid_q  <= 1'b0;
            add_valid_q    <= 1'b0;
            write_enable_q <= 8'd0;
        end else begin
            align_valid_q  <= op_valid_q & op_lane_q;
            add_valid_q    <= align_valid_q;
            write_enable_q <= write_enable_next;
        end
    end

    always_ff @(posedge clk) begin
        if (op_valid_q) begin
            align_cycle_q   <= op_cycle_q;
            align_address_q <= op_address_q;
        end
        if (align_valid_q) begin
            add_cycle_q   <= align_cycle_q;
            add_address_q <= align_address_q;
        end
        if (add_valid_q) begin
            write_high_q    <= (int'(add_cycle_q) / GROUPS) == 1;
            write_address_q <= add_address_q;
        end
    end

    assign enable_align  = op_valid_q & op_lane_q;
    assign enable_add    = align_valid_q;
    assign enable_round  = add_valid_q;
    assign write_enable  = write_enable_q;
    assign write_high    = write_high_q;
    assign write_address = write_address_q;

    // -------------------------------------------------------------------------
    // Event outputs
    // -------------------------------------------------------------------------
    logic in_credit_q;
    logic hit_event_q;
    logic miss_event_q;
    logic drain_done_q;
    logic drain_done_next;

    assign drain_done_next = (drain_state_q == DRAIN_FLUSH) & evict_idle;

    always_ff @(posedge clk) begin
        if (rst) begin
            in_credit_q  <= 1'b0;
            hit_event_q  <= 1'b0;
            miss_event_q <= 1'b0;
            drain_done_q <= 1'b0;
        end else begin
            in_credit_q  <= queue_pop;
            hit_event_q  <= row_lookup & lookup_hit;
            miss_event_q <= row_lookup & ~lookup_hit;
            drain_done_q <= drain_done_next;
        end
    end

    assign in_credit  = in_credit_q;
    assign hit_event  = hit_event_q;
    assign miss_event = miss_event_q;
    assign drain_done = drain_done_q;

    // Work still held after the coming edge
    assign active_next = issue
                       | rd_valid_q
                       | op_valid_next
                       | (op_valid_q & op_lane_q)
                       | align_valid_q
                       | (write_enable_next != 8'd0)
                       | (drain_state_next != DRAIN_IDLE)
                       | queue_pop
                       | row_lookup
                       | drain_done_next;

endmodule
