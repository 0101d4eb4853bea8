// =============================================================================
// icg_model.v
// Clock gate model for the kit's ICG cells
// =============================================================================

// Yosys read_liberty leaves the clock-gating cells out, so each ICG master in
// a netlist is declared with this macro. The enable latch is open while CLK
// is low, as in the Liberty's latch_posedge_precontrol.
`define SCAN_ICG_MODEL(name) \
module name (CLK, ENA, SE, GCLK); \
    input  CLK; \
    input  ENA; \
    input  SE; \
    output GCLK; \
    reg    enable_latch; \
    always @(CLK or ENA or SE) \
        if (!CLK) enable_latch = ENA | SE; \
    assign GCLK = CLK & enable_latch; \
endmodule
