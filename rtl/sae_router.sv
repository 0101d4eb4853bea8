// =============================================================================
// sae_router.sv
// Row steering, slice credits and slice input registers
// =============================================================================

module sae_router (
    input  logic              clk,
    input  logic              core_rst,
    input  logic              scan_en,

    input  logic              bus_valid,
    output logic              bus_ready,
    input  logic              bus_last,
    input  logic [23:0]       bus_index,
    input  logic [255:0]      bus_data,

    input  logic [3:0]        slice_credit,
    output logic [3:0]        slice_valid,
    output logic [3:0]        slice_last,
    output logic [3:0][21:0]  slice_index,
    output logic [3:0][255:0] slice_data,

    output logic              idle
);

    // -------------------------------------------------------------------------
    // Credits
    // -------------------------------------------------------------------------
    logic [3:0]      credit_return_q;
    logic [3:0][3:0] credit_q;
    logic [3:0]      has_credit;
    logic [3:0]      send;

    always_ff @(posedge clk) begin
        if (core_rst) begin
            credit_return_q <= 4'b0000;
        end else begin
            credit_return_q <= slice_credit;
        end
    end

    for (genvar s = 0; s < 4; s++) begin : gen_credit
        always_ff @(posedge clk) begin
            if (core_rst) begin
                credit_q[s] <= 4'd8;
            end else begin
                credit_q[s] <= credit_q[s] - {3'd0, send[s]} + {3'd0, credit_return_q[s]};
            end
        end

        assign has_credit[s] = credit_q[s] != 4'd0;
        assign send[s]       = bus_valid & (bus_index[1:0] == s) & has_credit[s];
    end

    assign bus_ready = has_credit[bus_index[1:0]];

    // -------------------------------------------------------------------------
    // Slice input registers
    // -------------------------------------------------------------------------
    logic [3:0] valid_q;

    always_ff @(posedge clk) begin
        if (core_rst) begin
            valid_q <= 4'b0000;
        end else begin
            valid_q <= send;
        end
    end

    for (genvar s = 0; s < 4; s++) begin : gen_stage
        logic         stage_clk;
        logic         last_q;
        logic [21:0]  index_q;
        logic [255:0] data_q;

        sae_clock_gate u_gate (
            .clk         (clk),
            .enable      (send[s]),
            .scan_enable (scan_en),
            .gated_clk   (stage_clk)
        );

        always_ff @(posedge stage_clk) begin
            last_q  <= bus_last;
            index_q <= bus_index[23:2];
            data_q  <= bus_data;
        end

        assign slice_last[s]  = last_q;
        assign slice_index[s] = index_q;
        assign slice_data[s]  = data_q;
    end

    assign slice_valid = valid_q;

    assign idle = valid_q == 4'b0000;

endmodule
