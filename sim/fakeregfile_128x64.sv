// =============================================================================
// fakeregfile_128x64.sv
// Behavioural model of the 128 x 64 register file
// =============================================================================

module fakeregfile_128x64 (
    input  logic        rclk,
    input  logic        ren_in,
    input  logic [6:0]  raddr_in,
    output logic [63:0] rdata_out,
    input  logic        wclk,
    input  logic        wen_in,
    input  logic [6:0]  waddr_in,
    input  logic [63:0] wdata_in,
    input  logic [63:0] wmask_in
);

    logic [63:0] memory [128];
    logic [63:0] read_word;
    logic        read_collision;
    logic [31:0] read_number;
    logic [31:0] poisoned_read;

    initial begin
        read_collision = 1'b0;
        read_number    = 32'd0;
        poisoned_read  = 32'hffff_ffff;
    end

    // Read port
    always_ff @(posedge rclk) begin
        if (ren_in) begin
            read_word      <= memory[raddr_in];
            read_number    <= read_number + 32'd1;
            read_collision <= wclk & wen_in & (waddr_in == raddr_in);
        end
    end

    // Write port
    always_ff @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // Both clocks rise in the same time step, in either order. Whichever port
    // runs second sees the other clock high, so a same-address collision is
    // caught on both sides. The write side marks the read that this edge
    // completes.
    always_ff @(posedge wclk) begin
        if (wen_in & rclk & ren_in & (raddr_in == waddr_in)) begin
            poisoned_read <= read_number + 32'd1;
        end
    end

    assign rdata_out = (read_collision | (poisoned_read == read_number)) ? 64'bx : read_word;

endmodule
