// =============================================================================
// sae_tag_array.sv
// Eight-set four-way tag array with LRU replacement
// =============================================================================

module sae_tag_array (
    input  logic        clk,
    input  logic        rst,

    input  logic [21:0] lookup_index,
    output logic        lookup_hit,
    output logic [1:0]  lookup_way,
    output logic        lookup_victim,
    output logic [21:0] victim_index,
    input  logic        access,

    input  logic [4:0]  drain_slot,
    output logic [21:0] drain_index,
    output logic        any_valid,
    output logic [4:0]  first_valid_slot,
    input  logic        invalidate
);

    localparam int SETS = 8;
    localparam int WAYS = 4;

    logic            valid_q [SETS][WAYS];
    logic [18:0]     tag_q   [SETS][WAYS];
    logic [1:0]      age_q   [SETS][WAYS];

    // -------------------------------------------------------------------------
    // Lookup
    // -------------------------------------------------------------------------
    logic [2:0]  set;
    logic [18:0] tag;
    logic [3:0]  hit_ways;
    logic [1:0]  hit_way;
    logic [1:0]  replace_way;
    logic        set_full;

    assign set = lookup_index[2:0];
    assign tag = lookup_index[21:3];

    for (genvar way = 0; way < WAYS; way++) begin : gen_compare
        assign hit_ways[way] = valid_q[set][way] & (tag_q[set][way] == tag);
    end

    assign lookup_hit = hit_ways != 4'd0;

    always_comb begin
        hit_way = 2'd0;
        for (int way = WAYS - 1; way >= 0; way--) begin
            if (hit_ways[way]) begin
                hit_way = 2'(way);
            end
        end
    end

    // Lowest invalid way first, else the oldest. A row still in the pipeline
    // holds the newest way of its set, so it is never the victim.
    always_comb begin
        set_full    = 1'b1;
        replace_way = 2'd0;
        for (int way = WAYS - 1; way >= 0; way--) begin
            if (age_q[set][way] == 2'd3) begin
                replace_way = 2'(way);
            end
        end
        for (int way = WAYS - 1; way >= 0; way--) begin
            if (!valid_q[set][way]) begin
                set_full    = 1'b0;
                replace_way = 2'(way);
            end
        end
    end

    assign lookup_way    = lookup_hit ? hit_way : replace_way;
    assign lookup_victim = ~lookup_hit & set_full;
    assign victim_index  = {tag_q[set][replace_way], set};

    // -------------------------------------------------------------------------
    // Drain scan
    // -------------------------------------------------------------------------
    // Slots are invalidated in order, so the lowest valid slot is always the
    // next one to drain.
    always_comb begin
        any_valid        = 1'b0;
        first_valid_slot = 5'd0;
        for (int slot = SETS * WAYS - 1; slot >= 0; slot--) begin
            if (valid_q[slot / WAYS][slot % WAYS]) begin
                any_valid        = 1'b1;
                first_valid_slot = 5'(slot);
            end
        end
    end

    assign drain_index = {tag_q[drain_slot[4:2]][drain_slot[1:0]], drain_slot[4:2]};

    // -------------------------------------------------------------------------
    // Update
    // -------------------------------------------------------------------------
    // Every access makes its way the newest. Ages stay a permutation of 0..3.
    always_ff @(posedge clk) begin
        if (rst) begin
            for (int s = 0; s < SETS; s++) begin
                for (int w = 0; w < WAYS; w++) begin
                    valid_q[s][w] <= 1'b0;
                    age_q[s][w]   <= 2'(w);
                end
            end
        end else begin
            if (access) begin
                for (int w = 0; w < WAYS; w++) begin
                    if (2'(w) == lookup_way) begin
                        age_q[set][w] <= 2'd0;
                    end else if (age_q[set][w] < age_q[set][lookup_way]) begin
                        age_q[set][w] <= age_q[set][w] + 2'd1;
                    end
                end
                valid_q[set][lookup_way] <= 1'b1;
            end
            if (invalidate) begin
                valid_q[drain_slot[4:2]][drain_slot[1:0]] <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (access & ~lookup_hit) begin
            tag_q[set][lookup_way] <= tag;
        end
    end

endmodule
