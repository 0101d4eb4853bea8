// =============================================================================
// sae_top.sv
// Scatter-add engine top level with four slices
// =============================================================================

module sae_top (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         axil_rst_n,

    input  logic         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [39:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [39:0]  scan_out,

    input  logic         in_valid,
    output logic         in_ready,
    input  logic         in_last,
    input  logic [23:0]  in_index,
    input  logic [255:0] in_data,

    output logic         out_valid,
    input  logic         out_ready,
    output logic         out_last,
    output logic [23:0]  out_index,
    output logic [255:0] out_data,

    input  logic         axil_awvalid,
    output logic         axil_awready,
    input  logic [11:0]  axil_awaddr,
    input  logic         axil_wvalid,
    output logic         axil_wready,
    input  logic [31:0]  axil_wdata,
    input  logic [3:0]   axil_wstrb,
    output logic         axil_bvalid,
    input  logic         axil_bready,
    output logic [1:0]   axil_bresp,
    input  logic         axil_arvalid,
    output logic         axil_arready,
    input  logic [11:0]  axil_araddr,
    output logic         axil_rvalid,
    input  logic         axil_rready,
    output logic [31:0]  axil_rdata,
    output logic [1:0]   axil_rresp,
    output logic         axil_phase
);

    // -------------------------------------------------------------------------
    // Internal nets
    // -------------------------------------------------------------------------
    logic       core_rst;
    logic       core_rst_early;
    logic       core_rst_ahead;
    logic       axi_rst;
    logic       axi_rst_ahead;
    logic       axi_clk;
    logic       div_toggle;
    logic [3:0] slice_clk;
    logic [3:0] slice_rst_n;
    logic [3:0] slice_command;

    logic       drain_busy;
    logic [3:0] drain_wait;
    logic       drain_start;

    logic         bus_valid;
    logic         bus_ready;
    logic         bus_last;
    logic [23:0]  bus_index;
    logic [255:0] bus_data;
    logic         ingress_idle;
    logic         router_idle;
    logic         row_accepted;
    logic         framing_error;

    logic [3:0]        slice_in_valid;
    logic [3:0]        slice_in_last;
    logic [3:0][21:0]  slice_in_index;
    logic [3:0][255:0] slice_in_data;
    logic [3:0]        slice_in_credit;
    logic [3:0]        slice_ev_grant;
    logic [3:0][3:0]   slice_ev_count;
    logic [3:0]        slice_ev_valid;
    logic [3:0]        slice_ev_last;
    logic [3:0][21:0]  slice_ev_index;
    logic [3:0][255:0] slice_ev_data;
    logic [3:0]        slice_drain_req;
    logic [3:0]        slice_drain_done;
    logic [3:0]        slice_busy;
    logic [3:0]        slice_hit;
    logic [3:0]        slice_miss;

    logic        row_available;
    logic [3:0]  free_row;
    logic [4:0]  free_rows;
    logic        allocate;
    logic        write_valid;
    logic [1:0]  write_slice;
    logic [3:0]  write_row;
    logic [2:0]  write_beat;
    logic        writeback_empty;
    logic        release_row;
    logic [3:0]  released_row;
    logic        pop;
    logic        ready_valid;
    logic [3:0]  ready_row;
    logic [23:0] ready_index;
    logic        output_empty;
    logic        row_sent;

    logic         sram_write_clk;
    logic         sram_write_enable;
    logic [6:0]   sram_write_address;
    logic [255:0] sram_write_data;
    logic         sram_read_clk;
    logic         sram_read_enable;
    logic [6:0]   sram_read_address;
    logic [255:0] sram_read_data;

    logic        reg_write_strobe;
    logic [9:0]  reg_write_address;
    logic [31:0] reg_write_data;
    logic [3:0]  reg_write_byte_enable;
    logic [9:0]  reg_read_address;
    logic [31:0] reg_read_data;

    // -------------------------------------------------------------------------
    // Clocking and resets
    // -------------------------------------------------------------------------
    assign slice_command = slice_in_valid | slice_ev_grant | slice_drain_req;

    sae_clocking u_clocking (
        .clk            (clk),
        .rst_n          (rst_n),
        .axil_rst_n     (axil_rst_n),
        .scan_en        (scan_en),
        .slice_command  (slice_command),
        .slice_busy     (slice_busy),
        .drain_wait     (drain_wait),
        .core_rst       (core_rst),
        .core_rst_early (core_rst_early),
        .core_rst_ahead (core_rst_ahead),
        .axi_rst        (axi_rst),
        .axi_rst_ahead  (axi_rst_ahead),
        .axi_clk        (axi_clk),
        .div_toggle     (div_toggle),
        .axil_phase     (axil_phase),
        .slice_clk      (slice_clk),
        .slice_rst_n    (slice_rst_n)
    );

    // -------------------------------------------------------------------------
    // Ingress and router
    // -------------------------------------------------------------------------
    sae_ingress u_ingress (
        .clk            (clk),
        .core_rst       (core_rst),
        .core_rst_early (core_rst_early),
        .scan_en        (scan_en),
        .drain_stop     (drain_busy),
        .in_valid       (in_valid),
        .in_ready       (in_ready),
        .in_last        (in_last),
        .in_index       (in_index),
        .in_data        (in_data),
        .bus_valid      (bus_valid),
        .bus_ready      (bus_ready),
        .bus_last       (bus_last),
        .bus_index      (bus_index),
        .bus_data       (bus_data),
        .idle           (ingress_idle),
        .row_accepted   (row_accepted),
        .framing_error  (framing_error)
    );

    sae_router u_router (
        .clk          (clk),
        .core_rst     (core_rst),
        .scan_en      (scan_en),
        .bus_valid    (bus_valid),
        .bus_ready    (bus_ready),
        .bus_last     (bus_last),
        .bus_index    (bus_index),
        .bus_data     (bus_data),
        .slice_credit (slice_in_credit),
        .slice_valid  (slice_in_valid),
        .slice_last   (slice_in_last),
        .slice_index  (slice_in_index),
        .slice_data   (slice_in_data),
        .idle         (router_idle)
    );

    // -------------------------------------------------------------------------
    // Slices
    // -------------------------------------------------------------------------
    sae_slice u_slice_0 (
        .clk        (slice_clk[0]),
        .rst_n      (slice_rst_n[0]),
        .in_valid   (slice_in_valid[0]),
        .in_last    (slice_in_last[0]),
        .in_index   (slice_in_index[0]),
        .in_data    (slice_in_data[0]),
        .in_credit  (slice_in_credit[0]),
        .ev_count   (slice_ev_count[0]),
        .ev_grant   (slice_ev_grant[0]),
        .ev_valid   (slice_ev_valid[0]),
        .ev_last    (slice_ev_last[0]),
        .ev_index   (slice_ev_index[0]),
        .ev_data    (slice_ev_data[0]),
        .drain_req  (slice_drain_req[0]),
        .drain_done (slice_drain_done[0]),
        .busy       (slice_busy[0]),
        .hit_event  (slice_hit[0]),
        .miss_event (slice_miss[0]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[15:8]),
        .scan_out   (scan_out[15:8])
    );

    sae_slice u_slice_1 (
        .clk        (slice_clk[1]),
        .rst_n      (slice_rst_n[1]),
        .in_valid   (slice_in_valid[1]),
        .in_last    (slice_in_last[1]),
        .in_index   (slice_in_index[1]),
        .in_data    (slice_in_data[1]),
        .in_credit  (slice_in_credit[1]),
        .ev_count   (slice_ev_count[1]),
        .ev_grant   (slice_ev_grant[1]),
        .ev_valid   (slice_ev_valid[1]),
        .ev_last    (slice_ev_last[1]),
        .ev_index   (slice_ev_index[1]),
        .ev_data    (slice_ev_data[1]),
        .drain_req  (slice_drain_req[1]),
        .drain_done (slice_drain_done[1]),
        .busy       (slice_busy[1]),
        .hit_event  (slice_hit[1]),
        .miss_event (slice_miss[1]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[23:16]),
        .scan_out   (scan_out[23:16])
    );

    sae_slice u_slice_2 (
        .clk        (slice_clk[2]),
        .rst_n      (slice_rst_n[2]),
        .in_valid   (slice_in_valid[2]),
        .in_last    (slice_in_last[2]),
        .in_index   (slice_in_index[2]),
        .in_data    (slice_in_data[2]),
        .in_credit  (slice_in_credit[2]),
        .ev_count   (slice_ev_count[2]),
        .ev_grant   (slice_ev_grant[2]),
        .ev_valid   (slice_ev_valid[2]),
        .ev_last    (slice_ev_last[2]),
        .ev_index   (slice_ev_index[2]),
        .ev_data    (slice_ev_data[2]),
        .drain_req  (slice_drain_req[2]),
        .drain_done (slice_drain_done[2]),
        .busy       (slice_busy[2]),
        .hit_event  (slice_hit[2]),
        .miss_event (slice_miss[2]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[31:24]),
        .scan_out   (scan_out[31:24])
    );

    sae_slice u_slice_3 (
        .clk        (slice_clk[3]),
        .rst_n      (slice_rst_n[3]),
        .in_valid   (slice_in_valid[3]),
        .in_last    (slice_in_last[3]),
        .in_index   (slice_in_index[3]),
        .in_data    (slice_in_data[3]),
        .in_credit  (slice_in_credit[3]),
        .ev_count   (slice_ev_count[3]),
        .ev_grant   (slice_ev_grant[3]),
        .ev_valid   (slice_ev_valid[3]),
        .ev_last    (slice_ev_last[3]),
        .ev_index   (slice_ev_index[3]),
        .ev_data    (slice_ev_data[3]),
        .drain_req  (slice_drain_req[3]),
        .drain_done (slice_drain_done[3]),
        .busy       (slice_busy[3]),
        .hit_event  (slice_hit[3]),
        .miss_event (slice_miss[3]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[39:32]),
        .scan_out   (scan_out[39:32])
    );

    // Top chains are stitched by the scan step of the flow
    assign scan_out[7:0] = 8'd0;

    // -------------------------------------------------------------------------
    // Eviction and writeback
    // -------------------------------------------------------------------------
    sae_evict_arbiter u_evict_arbiter (
        .clk            (clk),
        .core_rst       (core_rst),
        .slice_ev_count (slice_ev_count),
        .slice_grant    (slice_ev_grant),
        .row_available  (row_available),
        .free_row       (free_row),
        .allocate       (allocate),
        .write_valid    (write_valid),
        .write_slice    (write_slice),
        .write_row      (write_row),
        .write_beat     (write_beat)
    );

    sae_writeback u_writeback (
        .clk                (clk),
        .core_rst           (core_rst),
        .scan_en            (scan_en),
        .slice_ev_valid     (slice_ev_valid),
        .slice_ev_last      (slice_ev_last),
        .slice_ev_index     (slice_ev_index),
        .slice_ev_data      (slice_ev_data),
        .allocate           (allocate),
        .write_valid        (write_valid),
        .write_slice        (write_slice),
        .write_row          (write_row),
        .write_beat         (write_beat),
        .row_available      (row_available),
        .free_row           (free_row),
        .free_rows          (free_rows),
        .empty              (writeback_empty),
        .release_row        (release_row),
        .released_row       (released_row),
        .pop                (pop),
        .ready_valid        (ready_valid),
        .ready_row          (ready_row),
        .ready_index        (ready_index),
        .sram_write_clk     (sram_write_clk),
        .sram_write_enable  (sram_write_enable),
        .sram_write_address (sram_write_address),
        .sram_write_data    (sram_write_data)
    );

    // Macro q holds bits 64q+63:64q of every drain beat
    for (genvar q = 0; q < 4; q++) begin : gen_wb_sram
        sae_sram_2p_128x64 u_sram (
            .clk_read      (sram_read_clk),
            .clk_write     (sram_write_clk),
            .read_enable   (sram_read_enable),
            .read_address  (sram_read_address),
            .read_data     (sram_read_data[64*q +: 64]),
            .write_enable  (sram_write_enable),
            .write_address (sram_write_address),
            .write_data    (sram_write_data[64*q +: 64]),
            .write_mask    ({64{1'b1}})
        );
    end

    // -------------------------------------------------------------------------
    // Drain stream
    // -------------------------------------------------------------------------
    sae_drain u_drain (
        .clk               (clk),
        .core_rst          (core_rst),
        .core_rst_early    (core_rst_early),
        .scan_en           (scan_en),
        .ready_valid       (ready_valid),
        .ready_row         (ready_row),
        .ready_index       (ready_index),
        .pop               (pop),
        .release_row       (release_row),
        .released_row      (released_row),
        .sram_read_clk     (sram_read_clk),
        .sram_read_enable  (sram_read_enable),
        .sram_read_address (sram_read_address),
        .sram_read_data    (sram_read_data),
        .out_valid         (out_valid),
        .out_ready         (out_ready),
        .out_last          (out_last),
        .out_index         (out_index),
        .out_data          (out_data),
        .row_sent          (row_sent),
        .empty             (output_empty)
    );

    sae_batch_drain u_batch_drain (
        .clk              (clk),
        .core_rst         (core_rst),
        .drain_start      (drain_start),
        .ingress_idle     (ingress_idle),
        .router_idle      (router_idle),
        .writeback_empty  (writeback_empty),
        .output_empty     (output_empty),
        .slice_drain_req  (slice_drain_req),
        .slice_drain_done (slice_drain_done),
        .drain_busy       (drain_busy),
        .drain_wait       (drain_wait)
    );

    // -------------------------------------------------------------------------
    // Registers
    // -------------------------------------------------------------------------
    sae_axil_slave u_axil_slave (
        .clk               (clk),
        .axi_clk           (axi_clk),
        .core_rst          (core_rst),
        .core_rst_ahead    (core_rst_ahead),
        .axi_rst           (axi_rst),
        .axi_rst_ahead     (axi_rst_ahead),
        .div_toggle        (div_toggle),
        .scan_en           (scan_en),
        .axil_awvalid      (axil_awvalid),
        .axil_awready      (axil_awready),
        .axil_awaddr       (axil_awaddr),
        .axil_wvalid       (axil_wvalid),
        .axil_wready       (axil_wready),
        .axil_wdata        (axil_wdata),
        .axil_wstrb        (axil_wstrb),
        .axil_bvalid       (axil_bvalid),
        .axil_bready       (axil_bready),
        .axil_bresp        (axil_bresp),
        .axil_arvalid      (axil_arvalid),
        .axil_arready      (axil_arready),
        .axil_araddr       (axil_araddr),
        .axil_rvalid       (axil_rvalid),
        .axil_rready       (axil_rready),
        .axil_rdata        (axil_rdata),
        .axil_rresp        (axil_rresp),
        .write_strobe      (reg_write_strobe),
        .write_address     (reg_write_address),
        .write_data        (reg_write_data),
        .write_byte_enable (reg_write_byte_enable),
        .read_address      (reg_read_address),
        .read_data         (reg_read_data)
    );

    sae_regs u_regs (
        .clk               (clk),
        .core_rst          (core_rst),
        .write_strobe      (reg_write_strobe),
        .write_address     (reg_write_address),
        .write_data        (reg_write_data),
        .write_byte_enable (reg_write_byte_enable),
        .read_address      (reg_read_address),
        .read_data         (reg_read_data),
        .row_accepted      (row_accepted),
        .row_sent          (row_sent),
        .framing_error     (framing_error),
        .slice_hit         (slice_hit),
        .slice_miss        (slice_miss),
        .drain_busy        (drain_busy),
        .free_rows         (free_rows),
        .drain_start       (drain_start)
    );

endmodule
