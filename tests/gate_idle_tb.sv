// =============================================================================
// gate_idle_tb.sv
// Slice root gate closing and reopening around idle periods
// =============================================================================
`timescale 1ns/1ps

// signoff supplies the clock gate model. A run of this bench on its own,
// outside signoff, defines GATE_IDLE_OWN_ICG to take the project's model.
`ifdef GATE_IDLE_OWN_ICG
`include "tests/scan/icg_model.v"
`SCAN_ICG_MODEL(ICGx1_ASAP7_75t_R)
`endif

package gate_idle_probes;

    longint slice_edges [4] = '{0, 0, 0, 0};

endpackage

// Bound into every copy of the kit clock gate. Only the four slice root gates
// count, found by instance name, because RTL runs keep the hierarchy and
// mutant runs flatten it into escaped names that still contain it.
module gate_idle_probe (
    input wire gated_clk
);

    int    slice = -1;
    string path;

    initial begin
        path = $sformatf("%m");
        for (int i = 0; i + 13 < path.len(); i++) begin
            if (path.substr(i, i + 12) == "u_slice_gate_") begin
                slice = path.getc(i + 13) - "0";
            end
        end
    end

    always @(posedge gated_clk) begin
        if (slice >= 0 && slice < 4) begin
            gate_idle_probes::slice_edges[slice]++;
        end
    end

endmodule

module gate_idle_tb;

    import gate_idle_probes::*;

    localparam int CLOSE_BOUND   = 64;
    localparam int QUEUE_CLOSE   = 52;
    localparam int RESTART_EDGES = 3;
    localparam int IDLE_CYCLES   = 100;
    localparam int RESET_CYCLES  = 16;
    localparam int WATCHDOG      = 20000;

    localparam logic [11:0] CTRL  = 12'h000;
    localparam logic [11:0] ERROR = 12'h008;

    // -------------------------------------------------------------------------
    // Ports
    // -------------------------------------------------------------------------
    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         axil_rst_n = 1'b0;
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

    sae_top dut (.*);

    bind ICGx1_ASAP7_75t_R gate_idle_probe u_gate_idle_probe (.gated_clk(GCLK));

    // -------------------------------------------------------------------------
    // Clock
    // -------------------------------------------------------------------------
    real period_ns = 1.111;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            #(period_ns / 2.0) clk = ~clk;
        end
    end

    // -------------------------------------------------------------------------
    // Failure and watchdog
    // -------------------------------------------------------------------------
    longint edge_number = 0;

    task automatic fail(input string message);
        $display("BENCH FAIL edge %0d: %s", edge_number, message);
        $fatal(1, "gate_idle_tb failed");
    endtask

    initial begin
        repeat (WATCHDOG) @(posedge clk);
        fail("watchdog expired");
    end

    // -------------------------------------------------------------------------
    // Expected sums
    // -------------------------------------------------------------------------
    // Every element is a whole number below 2^24, so FP32 holds each sum
    // exactly and the order of additions does not matter.
    typedef logic [63:0][23:0] row_sums_t;

    row_sums_t staged [logic [23:0]];
    int        seed = 1;

    function automatic logic [31:0] fp32_of(input int value);
        int exponent = 23;
        int mantissa = value;
        if (value == 0) begin
            return 32'h8000_0000;
        end
        while (mantissa >= (1 << 24)) begin
            mantissa = mantissa >> 1;
            exponent++;
        end
        while (mantissa < (1 << 23)) begin
            mantissa = mantissa << 1;
            exponent--;
        end
        return {1'b0, 8'(exponent + 127), mantissa[22:0]};
    endfunction

    function automatic int next_element();
        seed = seed * 1103515245 + 12345;
        return 1 + ((seed >>> 16) & 32'hFF) % 255;
    endfunction

    function automatic logic [23:0] make_index(input int slice, input int set, input int tag);
        return {19'(tag), 3'(set), 2'(slice)};
    endfunction

    // -------------------------------------------------------------------------
    // Activity and slice clock edges
    // -------------------------------------------------------------------------
    longint last_activity = 0;
    bit     axi_edge = 1'b0;
    longint seen_edges [4] = '{0, 0, 0, 0};
    longint last_slice_edge [4] = '{0, 0, 0, 0};
    longint restart_due [4] = '{-1, -1, -1, -1};
    int     longest_close = 0;
    int     ready_waits = 0;

    // Port values before each edge, so that every transfer is dated by the
    // edge that takes it.
    always @(posedge clk) begin
        edge_number++;
        axi_edge = axil_phase === 1'b1;
        if ((in_valid && in_ready)
            || out_valid
            || (axil_awvalid && axil_awready && axil_phase)
            || !rst_n) begin
            last_activity = edge_number;
        end
    end

    // The probes count at the same edge, so they are read half a cycle later
    always @(negedge clk) begin
        for (int s = 0; s < 4; s++) begin
            if (slice_edges[s] != seen_edges[s]) begin
                seen_edges[s] = slice_edges[s];
                last_slice_edge[s] = edge_number;
                if (edge_number - last_activity > CLOSE_BOUND) begin
                    fail($sformatf("slice %0d clock edge %0d cycles after the last activity (edge %0d), bound %0d",
                                   s, edge_number - last_activity, last_activity, CLOSE_BOUND));
                end
                if (edge_number - last_activity > longest_close) begin
                    longest_close = int'(edge_number - last_activity);
                end
                restart_due[s] = -1;
            end else if (restart_due[s] >= 0 && edge_number >= restart_due[s]) begin
                fail($sformatf("slice %0d clock did not restart by edge %0d for its command", s, restart_due[s]));
            end
        end
    end

    // -------------------------------------------------------------------------
    // Drain stream
    // -------------------------------------------------------------------------
    int          out_beat = 0;
    int          out_element;
    logic [31:0] out_expected;

    always @(posedge clk) begin
        if (out_valid && out_ready) begin
            if (!staged.exists(out_index)) begin
                fail($sformatf("row %h leaves without being staged", out_index));
            end
            if (out_last != (out_beat == 7)) begin
                fail($sformatf("row %h beat %0d has out_last %b", out_index, out_beat, out_last));
            end
            for (int j = 0; j < 8; j++) begin
                out_element  = 8 * out_beat + j;
                out_expected = fp32_of(int'(staged[out_index][out_element]));
                if (out_data[32 * j +: 32] != out_expected) begin
                    fail($sformatf("row %h element %0d is %h, expected %h",
                                   out_index, out_element, out_data[32 * j +: 32], out_expected));
                end
            end
            if (out_beat == 7) begin
                staged.delete(out_index);
                out_beat = 0;
            end else begin
                out_beat++;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Stimulus
    // -------------------------------------------------------------------------
    task automatic cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    // A slice whose clock has been stopped for a while must restart for the
    // edge that captures beat 0, which is three edges after the port takes it.
    task automatic send_row(input logic [23:0] index, input int last_pause = 0);
        int slice = int'(index[1:0]);
        row_sums_t sums = staged.exists(index) ? staged[index] : '0;
        for (int beat = 0; beat < 4; beat++) begin
            if (beat == 3 && last_pause > 0) begin
                in_valid = 1'b0;
                cycles(last_pause);
            end
            in_valid = 1'b1;
            in_last  = beat == 3;
            in_index = index;
            for (int j = 0; j < 16; j++) begin
                int element = next_element();
                in_data[16 * j +: 16] = fp32_of(element)[31:16];
                sums[16 * beat + j] = sums[16 * beat + j] + 24'(element);
            end
            while (in_ready !== 1'b1) begin
                ready_waits++;
                @(negedge clk);
            end
            if (beat == 0
                && slice_edges[slice] == seen_edges[slice]
                && edge_number - last_slice_edge[slice] > 4) begin
                restart_due[slice] = edge_number + 1 + RESTART_EDGES;
            end
            @(negedge clk);
        end
        in_valid = 1'b0;
        in_last  = 1'b0;
        staged[index] = sums;
    endtask

    task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
        while (!axi_edge) begin
            @(negedge clk);
        end
        axil_awvalid = 1'b1;
        axil_wvalid  = 1'b1;
        axil_awaddr  = address;
        axil_wdata   = data;
        axil_wstrb   = 4'hF;
        while (!(axil_awready && axil_phase)) begin
            @(negedge clk);
        end
        @(negedge clk);
        axil_awvalid = 1'b0;
        axil_wvalid  = 1'b0;
    endtask

    task automatic drain();
        axi_write(CTRL, 32'h1);
        while (staged.size() != 0 || out_valid) begin
            @(negedge clk);
        end
    endtask

    task automatic expect_quiet(input longint since[4], input string what);
        for (int s = 0; s < 4; s++) begin
            if (seen_edges[s] != since[s]) begin
                fail($sformatf("slice %0d clock ran %0d edges during %s", s, seen_edges[s] - since[s], what));
            end
        end
    endtask

    // -------------------------------------------------------------------------
    // Patterns
    // -------------------------------------------------------------------------
    initial begin
        longint edges_before [4];
        longint last_beat;
        int     queue_close;
        int     worst_close;
        void'($value$plusargs("seed=%d", seed));

        // joint reset from power-up
        cycles(RESET_CYCLES + 4);
        rst_n      = 1'b1;
        axil_rst_n = 1'b1;
        cycles(IDLE_CYCLES);

        // one row to each slice alone, the other clocks stay stopped
        for (int s = 0; s < 4; s++) begin
            edges_before = seen_edges;
            send_row(make_index(s, 1, 1));
            cycles(IDLE_CYCLES);
            for (int t = 0; t < 4; t++) begin
                if (t != s && seen_edges[t] != edges_before[t]) begin
                    fail($sformatf("slice %0d clock ran for a row of slice %0d", t, s));
                end
            end
        end

        // four rows back to back fill the router credits and the queue
        for (int s = 0; s < 4; s++) begin
            send_row(make_index(s, 1, 1));
            send_row(make_index(s, 2, 1));
            send_row(make_index(s, 2, 2));
            send_row(make_index(s, 2, 3));
            cycles(IDLE_CYCLES);
        end

        // spread over the slices, half of the rows hitting
        for (int r = 0; r < 16; r++) begin
            send_row(make_index(r % 4, 4, 1 + (r / 4) % 2));
        end
        cycles(IDLE_CYCLES);

        // evictions from one set, with the drain stream held for a while
        out_ready = 1'b0;
        for (int tag = 1; tag <= 6; tag++) begin
            send_row(make_index(1, 3, tag));
        end
        cycles(40);
        out_ready = 1'b1;
        cycles(IDLE_CYCLES);

        // batch-end drain of everything staged
        drain();
        cycles(IDLE_CYCLES);

        // register writes and a drain with nothing staged
        edges_before = seen_edges;
        axi_write(CTRL, 32'h2);
        axi_write(ERROR, 32'h1);
        cycles(IDLE_CYCLES);
        expect_quiet(edges_before, "register writes");
        drain();
        cycles(IDLE_CYCLES);

        // core reset alone with rows staged, which it discards
        for (int s = 0; s < 4; s++) begin
            send_row(make_index(s, 5, 3));
        end
        cycles(10);
        rst_n = 1'b0;
        cycles(RESET_CYCLES);
        rst_n = 1'b1;
        staged.delete();
        cycles(IDLE_CYCLES);

        // traffic after the reset, then a final drain
        for (int s = 0; s < 4; s++) begin
            send_row(make_index(s, 5, 3));
            send_row(make_index(s, 6, 1));
        end
        cycles(IDLE_CYCLES);
        drain();
        cycles(IDLE_CYCLES);

        // Slice 3 alone with its queue kept full, every row hitting so that no
        // eviction follows. The last beat is held back 0 to 3 cycles, so that
        // it is taken in every phase of the slice's four-cycle beat rate. With
        // 11 beats queued the gate may stay open up to QUEUE_CLOSE cycles.
        for (int tag = 1; tag <= 4; tag++) begin
            send_row(make_index(3, 7, tag));
        end
        cycles(IDLE_CYCLES);
        worst_close = 0;
        for (int pause = 0; pause < 4; pause++) begin
            for (int r = 0; r < 15; r++) begin
                send_row(make_index(3, 7, 1 + r % 4));
            end
            ready_waits = 0;
            send_row(make_index(3, 7, 4), pause);
            last_beat = last_activity;
            cycles(IDLE_CYCLES);
            if (ready_waits == 0) begin
                fail($sformatf("the sender never waited on the last row (pause %0d), so slice 3's queue was not full",
                               pause));
            end
            if (last_activity != last_beat) begin
                fail($sformatf("port activity at edge %0d after the last beat at edge %0d", last_activity, last_beat));
            end
            queue_close = int'(last_slice_edge[3] - last_beat);
            $display("gate_idle: slice 3 queue full, last beat held %0d cycles: last slice edge %0d cycles after it",
                     pause, queue_close);
            if (queue_close > worst_close) begin
                worst_close = queue_close;
            end
        end
        $display("gate_idle: slice 3 queue full, worst closing time %0d cycles, %0d with 11 beats queued, bound %0d",
                 worst_close, QUEUE_CLOSE, CLOSE_BOUND);
        if (worst_close > QUEUE_CLOSE) begin
            fail($sformatf("slice 3 clock ran %0d cycles after the last beat, more than the %0d of 11 queued beats",
                           worst_close, QUEUE_CLOSE));
        end
        drain();
        cycles(IDLE_CYCLES);

        $display("gate_idle: slice clocks stopped at most %0d cycles after traffic, bound %0d",
                 longest_close, CLOSE_BOUND);
        $display("BENCH PASS");
        $finish;
    end

endmodule
