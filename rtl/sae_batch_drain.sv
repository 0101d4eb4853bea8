// =============================================================================
// sae_batch_drain.sv
// Batch-end drain control across the four slices
// =============================================================================

module sae_batch_drain (
    input  logic       clk,
    input  logic       core_rst,

    input  logic       drain_start,
    input  logic       ingress_idle,
    input  logic       router_idle,
    input  logic       writeback_empty,
    input  logic       output_empty,

    output logic [3:0] slice_drain_req,
    input  logic [3:0] slice_drain_done,

    output logic       drain_busy,
    output logic [3:0] drain_wait
);

    logic       busy_q;
    logic       sent_q;
    logic       send;
    logic       complete;
    logic [3:0] request_q;
    logic [3:0] done_q;
    logic [3:0] wait_q;

    // Requests leave only once no beat is left on its way to a slice
    assign send     = busy_q & ~sent_q & ingress_idle & router_idle;
    assign complete = sent_q & (wait_q == 4'b0000) & writeback_empty & output_empty;

    always_ff @(posedge clk) begin
        if (core_rst) begin
            busy_q    <= 1'b0;
            sent_q    <= 1'b0;
            request_q <= 4'b0000;
            done_q    <= 4'b0000;
            wait_q    <= 4'b0000;
        end else begin
            done_q    <= slice_drain_done;
            request_q <= {4{send}};
            if (drain_start & ~busy_q) begin
                busy_q <= 1'b1;
            end else if (complete) begin
                busy_q <= 1'b0;
            end
            if (send) begin
                sent_q <= 1'b1;
            end else if (complete) begin
                sent_q <= 1'b0;
            end
            wait_q <= ({4{send}} | wait_q) & ~done_q;
        end
    end

    assign slice_drain_req = request_q;
    assign drain_busy      = busy_q;
    assign drain_wait      = wait_q;

endmodule
