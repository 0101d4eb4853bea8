// =============================================================================
// sae_reset_xcheck_tb.sv
// Four-state check of control outputs after reset
// =============================================================================
`timescale 1ns/1ps

module sae_reset_xcheck_tb;

    localparam real PERIOD = 1.111;
    localparam int  RESET_CYCLES = 16;

    logic         clk = 1'b0;
    logic         rst_n;
    logic         axil_rst_n;
    logic         scan_en = 1'b0;
    logic [39:0]  scan_in = '0;
    logic [39:0]  scan_out;
    logic         in_valid = 1'b0;
    logic         in_ready;
    logic         in_last = 1'b0;
    logic [23:0]  in_index = '0;
    logic [255:0] in_data = '0;
    logic         out_valid;
    logic         out_ready = 1'b1;
    logic         out_last;
    logic [23:0]  out_index;
    logic [255:0] out_data;
    logic         axil_awvalid = 1'b0;
    logic         axil_awready;
    logic [11:0]  axil_awaddr = '0;
    logic         axil_wvalid = 1'b0;
    logic         axil_wready;
    logic [31:0]  axil_wdata = '0;
    logic [3:0]   axil_wstrb = '0;
    logic         axil_bvalid;
    logic         axil_bready = 1'b1;
    logic [1:0]   axil_bresp;
    logic         axil_arvalid = 1'b0;
    logic         axil_arready;
    logic [11:0]  axil_araddr = '0;
    logic         axil_rvalid;
    logic         axil_rready = 1'b1;
    logic [31:0]  axil_rdata;
    logic [1:0]   axil_rresp;
    logic         axil_phase;

    int errors = 0;

    always #(PERIOD / 2.0) clk = ~clk;

    sae_top dut (.*);

    // control outputs
    task automatic check_controls(input string when);
        logic [7:0] controls;
        controls = {in_ready, out_valid, axil_awready, axil_wready, axil_bvalid,
                    axil_arready, axil_rvalid, axil_phase};
        if ($isunknown(controls)) begin
            $display("XCHECK FAIL %s: in_ready=%b out_valid=%b awready=%b wready=%b bvalid=%b arready=%b rvalid=%b phase=%b",
                     when, in_ready, out_valid, axil_awready, axil_wready, axil_bvalid,
                     axil_arready, axil_rvalid, axil_phase);
            errors++;
        end
    endtask

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk);
        #(PERIOD / 4.0);
    endtask

    // Both resets from power-up, released with the given offset in cycles:
    // positive releases the core reset first, negative the AXI reset first.
    task automatic reset_release(input int offset, input string name);
        rst_n = 1'b0;
        axil_rst_n = 1'b0;
        wait_cycles(RESET_CYCLES);
        if (offset >= 0) begin
            rst_n = 1'b1;
            wait_cycles(offset);
            axil_rst_n = 1'b1;
        end else begin
            axil_rst_n = 1'b1;
            wait_cycles(-offset);
            rst_n = 1'b1;
        end

        // the synchronizers, the AXI release delay and the slice reset stage
        wait_cycles(8);
        for (int cycle = 0; cycle < 32; cycle++) begin
            check_controls(name);
            wait_cycles(1);
        end
    endtask

    initial begin
        rst_n = 1'b0;
        axil_rst_n = 1'b0;
        reset_release(0, "released together");
        reset_release(3, "core first");
        reset_release(-3, "AXI first");
        if (errors == 0) begin
            $display("XCHECK PASS");
        end else begin
            $display("XCHECK FAIL %0d unknown samples", errors);
        end
        $finish;
    end

endmodule
