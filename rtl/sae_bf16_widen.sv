// =============================================================================
// sae_bf16_widen.sv
// BF16 to FP32 widening of a vector
// =============================================================================

module sae_bf16_widen #(
    parameter int ELEMENTS = 1
) (
    input  logic [16*ELEMENTS-1:0] bf16,
    output logic [32*ELEMENTS-1:0] fp32
);

    for (genvar element = 0; element < ELEMENTS; element++) begin : gen_element
        assign fp32[32*element +: 32] = {bf16[16*element +: 16], 16'h0000};
    end

endmodule
