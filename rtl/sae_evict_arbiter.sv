// =============================================================================
// sae_evict_arbiter.sv
// Eviction grants and writeback row allocation
// =============================================================================

module sae_evict_arbiter (
    input  logic            clk,
    input  logic            core_rst,

    input  logic [3:0][3:0] slice_ev_count,
    output logic [3:0]      slice_grant,

    input  logic            row_available,
    input  logic [3:0]      free_row,
    output logic            allocate,

    output logic            write_valid,
    output logic [1:0]      write_slice,
    output logic [3:0]      write_row,
    output logic [2:0]      write_beat
);

    // -------------------------------------------------------------------------
    // Beats published by each slice
    // -------------------------------------------------------------------------
    logic [3:0][3:0] ev_count_q;
    logic [3:0][3:0] granted_q;
    logic [3:0][2:0] victim_beat_q;
    logic [3:0][3:0] open_row_q;
    logic [3:0]      eligible;

    always_ff @(posedge clk) begin
        if (core_rst) begin
            ev_count_q <= '0;
        end else begin
            ev_count_q <= slice_ev_count;
        end
    end

    // Beat 0 of a victim also needs a free writeback row
    for (genvar s = 0; s < 4; s++) begin : gen_eligible
        assign eligible[s] = (ev_count_q[s] != granted_q[s])
                           & ((victim_beat_q[s] != 3'd0) | row_available);
    end

    // -------------------------------------------------------------------------
    // Largest backlog first, with a wait limit
    // -------------------------------------------------------------------------
    // The grant goes to the eligible slice with the most beats published and
    // not yet granted, and among equals to the first after the last grant.
    // Draining the fullest buffer first keeps every slice's buffer from
    // filling while three or four slices evict at once. A slice with a small
    // backlog could then wait as long as the others keep missing, so a slice
    // that has been eligible for WAIT_LIMIT cycles without a grant is overdue
    // and takes the grant ahead of the backlog order. A limit of 15 cycles
    // cost blocks of eight their 4.0 cycles a row; 31 keeps it.
    localparam int WAIT_LIMIT = 31;

    logic [3:0][4:0] waited_q;
    logic [3:0]      overdue;
    logic            any_overdue;

    for (genvar s = 0; s < 4; s++) begin : gen_overdue
        assign overdue[s] = eligible[s] & (waited_q[s] == 5'(WAIT_LIMIT));
    end

    assign any_overdue = |overdue;

    logic [1:0] last_q;
    logic [1:0] pick;
    logic [1:0] candidate;
    logic [3:0] backlog;
    logic [3:0] pick_backlog;
    logic       pick_valid;

    always_comb begin
        pick_valid   = 1'b0;
        pick         = last_q;
        pick_backlog = 4'd0;
        for (int offset = 1; offset <= 4; offset++) begin
            candidate = last_q + offset[1:0];
            backlog   = ev_count_q[candidate] - granted_q[candidate];
            if (any_overdue) begin
                if (overdue[candidate] && !pick_valid) begin
                    pick_valid = 1'b1;
                    pick       = candidate;
                end
            end else if (eligible[candidate] && (!pick_valid || backlog > pick_backlog)) begin
                pick_valid   = 1'b1;
                pick         = candidate;
                pick_backlog = backlog;
            end
        end
    end

    // Cycles eligible without a grant, held at the limit
    always_ff @(posedge clk) begin
        if (core_rst) begin
            waited_q <= '0;
        end else begin
            for (int s = 0; s < 4; s++) begin
                if (!eligible[s] || (pick_valid && pick == 2'(s))) begin
                    waited_q[s] <= 5'd0;
                end else if (waited_q[s] != 5'(WAIT_LIMIT)) begin
                    waited_q[s] <= waited_q[s] + 5'd1;
                end
            end
        end
    end

    assign allocate = pick_valid & (victim_beat_q[pick] == 3'd0);

    // -------------------------------------------------------------------------
    // Grant state
    // -------------------------------------------------------------------------
    logic [3:0] grant_row;
    logic [3:0] grant_q;

    assign grant_row = allocate ? free_row : open_row_q[pick];

    always_ff @(posedge clk) begin
        if (core_rst) begin
            last_q        <= 2'd0;
            grant_q       <= 4'b0000;
            granted_q     <= '0;
            victim_beat_q <= '0;
            open_row_q    <= '0;
        end else begin
            grant_q <= '0;
            if (pick_valid) begin
                last_q                <= pick;
                grant_q[pick]         <= 1'b1;
                granted_q[pick]       <= granted_q[pick] + 4'd1;
                victim_beat_q[pick]   <= victim_beat_q[pick] + 3'd1;
                open_row_q[pick]      <= grant_row;
            end
        end
    end

    assign slice_grant = grant_q;

    // -------------------------------------------------------------------------
    // Write pipeline
    // -------------------------------------------------------------------------
    // A beat granted in cycle k is held by the top's capture register in cycle
    // k+3, where stage 3 below names its row and beat.
    logic [3:0]      stage_valid_q;
    logic [3:0][1:0] stage_slice_q;
    logic [3:0][3:0] stage_row_q;
    logic [3:0][2:0] stage_beat_q;

    always_ff @(posedge clk) begin
        if (core_rst) begin
            stage_valid_q <= 4'b0000;
        end else begin
            stage_valid_q <= {stage_valid_q[2:0], pick_valid};
        end
    end

    always_ff @(posedge clk) begin
        stage_slice_q <= {stage_slice_q[2:0], pick};
        stage_row_q   <= {stage_row_q[2:0], grant_row};
        stage_beat_q  <= {stage_beat_q[2:0], victim_beat_q[pick]};
    end

    assign write_valid = stage_valid_q[3];
    assign write_slice = stage_slice_q[3];
    assign write_row   = stage_row_q[3];
    assign write_beat  = stage_beat_q[3];

endmodule
