// =============================================================================
// sae_axil_slave.sv
// AXI4-Lite slave on axi_clk with core write strobe
// =============================================================================

module sae_axil_slave (
    input  logic        clk,
    input  logic        axi_clk,
    input  logic        core_rst,
    input  logic        core_rst_ahead,
    input  logic        axi_rst,
    input  logic        axi_rst_ahead,
    input  logic        div_toggle,
    input  logic        scan_en,

    input  logic        axil_awvalid,
    output logic        axil_awready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0] axil_awaddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        axil_wvalid,
    output logic        axil_wready,
    input  logic [31:0] axil_wdata,
    input  logic [3:0]  axil_wstrb,
    output logic        axil_bvalid,
    input  logic        axil_bready,
    output logic [1:0]  axil_bresp,
    input  logic        axil_arvalid,
    output logic        axil_arready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0] axil_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        axil_rvalid,
    input  logic        axil_rready,
    output logic [31:0] axil_rdata,
    output logic [1:0]  axil_rresp,

    output logic        write_strobe,
    output logic [9:0]  write_address,
    output logic [31:0] write_data,
    output logic [3:0]  write_byte_enable,
    output logic [9:0]  read_address,
    input  logic [31:0] read_data
);

    // -------------------------------------------------------------------------
    // Write channel
    // -------------------------------------------------------------------------
    logic        write_ready_q;
    logic        write_accept;
    logic        write_pending_q;
    logic        bvalid_q;
    logic        write_clk;
    logic [9:0]  write_address_q;
    logic [31:0] write_data_q;
    logic [3:0]  write_byte_enable_q;

    assign axil_awready = write_ready_q;
    assign axil_wready  = write_ready_q;
    assign write_accept = write_ready_q & axil_awvalid & axil_wvalid;

    // Ready drives the pins straight from its flop, so each reset clears it
    // two core cycles early. It is then already 0 when core_rst or axi_rst
    // rises in either divider phase, and it cannot rise before both fall.
    always_ff @(posedge axi_clk) begin
        if (axi_rst_ahead | core_rst_ahead) begin
            write_ready_q <= 1'b0;
        end else begin
            write_ready_q <= ~write_ready_q & ~write_pending_q & ~bvalid_q
                           & axil_awvalid & axil_wvalid;
        end
    end

    always_ff @(posedge axi_clk) begin
        if (axi_rst) begin
            write_pending_q <= 1'b0;
            bvalid_q        <= 1'b0;
        end else begin
            write_pending_q <= write_accept;
            if (write_accept) begin
                bvalid_q <= 1'b1;
            end else if (axil_bready) begin
                bvalid_q <= 1'b0;
            end
        end
    end

    sae_clock_gate u_write_gate (
        .clk         (axi_clk),
        .enable      (write_accept),
        .scan_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
        write_address_q     <= axil_awaddr[11:2];
        write_data_q        <= axil_wdata;
        write_byte_enable_q <= axil_wstrb;
    end

    assign axil_bvalid = bvalid_q;
    assign axil_bresp  = 2'b00;

    // -------------------------------------------------------------------------
    // Core write strobe
    // -------------------------------------------------------------------------
    // write_pending_q spans two core cycles, and the first has div_toggle low,
    // so the strobe is exactly one core cycle long.
    logic write_strobe_q;

    always_ff @(posedge clk) begin
        if (core_rst) begin
            write_strobe_q <= 1'b0;
        end else begin
            write_strobe_q <= write_pending_q & ~div_toggle;
        end
    end

    assign write_strobe      = write_strobe_q;
    assign write_address     = write_address_q;
    assign write_data        = write_data_q;
    assign write_byte_enable = write_byte_enable_q;

    // -------------------------------------------------------------------------
    // Read channel
    // -------------------------------------------------------------------------
    logic        read_ready_q;
    logic        read_accept;
    logic        read_pending_q;
    logic        rvalid_q;
    logic        address_clk;
    logic [9:0]  read_address_q;
    logic        data_enable;
    logic        data_clk;
    logic [31:0] rdata_q;

    assign axil_arready = read_ready_q;
    assign read_accept  = read_ready_q & axil_arvalid;

    // Cleared ahead of both resets like the write ready
    always_ff @(posedge axi_clk) begin
        if (axi_rst_ahead | core_rst_ahead) begin
            read_ready_q <= 1'b0;
        end else begin
            read_ready_q <= ~read_ready_q & ~read_pending_q & ~rvalid_q & axil_arvalid;
        end
    end

    always_ff @(posedge axi_clk) begin
        if (axi_rst) begin
            read_pending_q <= 1'b0;
        end else begin
            read_pending_q <= read_accept;
        end
    end

    // A read taken at the last edge before axi_rst reaches the slave is
    // answered at the first reset edge, so the load wins over the reset here
    // and in rdata_q. The next reset edge clears both.
    always_ff @(posedge axi_clk) begin
        if (read_pending_q) begin
            rvalid_q <= 1'b1;
        end else if (axi_rst | axil_rready) begin
            rvalid_q <= 1'b0;
        end
    end

    sae_clock_gate u_address_gate (
        .clk         (axi_clk),
        .enable      (read_accept),
        .scan_enable (scan_en),
        .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
        read_address_q <= axil_araddr[11:2];
    end

    assign read_address = read_address_q;

    // Read data is cleared by the AXI reset, so its gate opens for the reset too
    assign data_enable = read_pending_q | axi_rst;

    sae_clock_gate u_data_gate (
        .clk         (axi_clk),
        .enable      (data_enable),
        .scan_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
        if (read_pending_q) begin
            rdata_q <= read_data;
        end else begin
            rdata_q <= 32'd0;
        end
    end

    assign axil_rvalid = rvalid_q;
    assign axil_rdata  = rdata_q;
    assign axil_rresp  = 2'b00;

endmodule
