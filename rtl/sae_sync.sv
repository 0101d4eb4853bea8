// =============================================================================
// sae_sync.sv
// Two-register synchronizer for asynchronous inputs
// =============================================================================

module sae_sync (
    input  logic clk,
    input  logic async_in,
    output logic sync_out
);

    // Neither stage has a reset, so the pin reaches only the first D input.
    logic meta_q;
    logic sync_q;

    always_ff @(posedge clk) begin
        meta_q <= async_in;
        sync_q <= meta_q;
    end

    assign sync_out = sync_q;

endmodule
