// =============================================================================
// scan_shift_tb.sv
// Scan shift of a gate-level sae_slice or sae_top
// =============================================================================

`ifdef SCAN_TOP
`define SCAN_CHAINS 40
`else
`define SCAN_CHAINS 8
`endif

module scan_shift_tb;

    localparam int Chains = `SCAN_CHAINS;

    logic              clk;
    logic              rst_n;
    logic              axil_rst_n;
    logic              scan_en;
    logic [Chains-1:0] scan_in;
    logic [Chains-1:0] scan_out;
    logic [63:0]       pattern;
    int                cycles;
    int                dump;
    string             dump_path;

    // -------------------------------------------------------------------------
    // Design
    // -------------------------------------------------------------------------
`ifdef SCAN_TOP
    sae_top dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .axil_rst_n   (axil_rst_n),
        .in_valid     (1'b0),
        .in_last      (1'b0),
        .in_index     (24'd0),
        .in_data      (256'd0),
        .in_ready     (),
        .out_valid    (),
        .out_ready    (1'b0),
        .out_last     (),
        .out_index    (),
        .out_data     (),
        .axil_awvalid (1'b0),
        .axil_awready (),
        .axil_awaddr  (12'd0),
        .axil_wvalid  (1'b0),
        .axil_wready  (),
        .axil_wdata   (32'd0),
        .axil_wstrb   (4'd0),
        .axil_bvalid  (),
        .axil_bready  (1'b0),
        .axil_bresp   (),
        .axil_arvalid (1'b0),
        .axil_arready (),
        .axil_araddr  (12'd0),
        .axil_rvalid  (),
        .axil_rready  (1'b0),
        .axil_rdata   (),
        .axil_rresp   (),
        .axil_phase   (),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );
`else
    sae_slice dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .in_valid   (1'b0),
        .in_last    (1'b0),
        .in_index   (22'd0),
        .in_data    (256'd0),
        .in_credit  (),
        .ev_grant   (1'b0),
        .ev_count   (),
        .ev_valid   (),
        .ev_last    (),
        .ev_index   (),
        .ev_data    (),
        .drain_req  (1'b0),
        .drain_done (),
        .busy       (),
        .hit_event  (),
        .miss_event (),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );
`endif

    // -------------------------------------------------------------------------
    // Shift
    // -------------------------------------------------------------------------

    // Each dump line holds the input applied in the low phase and the output
    // sampled at the same time, so a chain of N flops returns the input of
    // line t at line t + N. Resets are asserted for the first half of the
    // shift and released for the second, because shift must not depend on them.
    initial begin
        if (!$value$plusargs("cycles=%d", cycles)) begin
            $fatal(1, "scan_shift_tb: +cycles=N is required");
        end
        if (!$value$plusargs("dump=%s", dump_path)) begin
            $fatal(1, "scan_shift_tb: +dump=FILE is required");
        end
        dump = $fopen(dump_path, "w");
        if (dump == 0) begin
            $fatal(1, "scan_shift_tb: cannot write %s", dump_path);
        end

        clk        = 1'b0;
        scan_en    = 1'b1;
        rst_n      = 1'b0;
        axil_rst_n = 1'b0;
        scan_in    = '0;
        pattern    = 64'h9e37_79b9_7f4a_7c15;

        for (int cycle = 0; cycle < cycles; cycle++) begin
            if (cycle == cycles / 2) begin
                rst_n      = 1'b1;
                axil_rst_n = 1'b1;
            end
            pattern = pattern ^ (pattern << 13);
            pattern = pattern ^ (pattern >> 7);
            pattern = pattern ^ (pattern << 17);
            scan_in = pattern[Chains-1:0];
            $fwrite(dump, "%b %b\n", scan_in, scan_out);
            #5 clk = 1'b1;
            #5 clk = 1'b0;
        end

        $fclose(dump);
        $display("scan_shift_tb: %0d shift cycles written to %s", cycles, dump_path);
        $finish;
    end

endmodule
