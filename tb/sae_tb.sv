// =============================================================================
// sae_tb.sv
// Self-checking testbench of the scatter-add engine
// =============================================================================

`timescale 1ns/1ps

package sae_tb_pkg;

  // ===========================================================================
  // Register map and sizes
  // ===========================================================================

  localparam logic [11:0] ADDR_CTRL         = 12'h000;
  localparam logic [11:0] ADDR_STATUS       = 12'h004;
  localparam logic [11:0] ADDR_ERROR        = 12'h008;
  localparam logic [11:0] ADDR_WB_THRESHOLD = 12'h00C;
  localparam logic [11:0] ADDR_ROWS_IN      = 12'h010;
  localparam logic [11:0] ADDR_HITS         = 12'h014;
  localparam logic [11:0] ADDR_MISSES       = 12'h018;
  localparam logic [11:0] ADDR_ROWS_OUT     = 12'h01C;

  localparam int WB_ROWS    = 16;
  localparam int SLOTS      = 32;
  localparam int WATCHDOG   = 100000;
  localparam int WAIT_LIMIT = 20000;

  // A row whose beat 0 is taken more than this many cycles after the
  // DRAIN_START handshake cannot belong to that drain, because in_ready falls
  // at the next row boundary once the write strobe has reached the core.
  localparam int DRAIN_CUT  = 6;

  // Row request kinds: the index is resolved when the row starts
  localparam int ROW_INDEX  = 0;
  localparam int ROW_HIT    = 1;
  localparam int ROW_MISS   = 2;
  localparam int ROW_RANDOM = 3;

  typedef struct packed {
    int            kind;
    int            slice;
    int            hit_percent;
    logic [23:0]   index;
    logic [3:0]    last_flags;
    logic [63:0]   pause;
    logic [1023:0] data;
  } row_request_t;

  typedef struct packed {
    bit            write;
    logic [11:0]   addr;
    logic [31:0]   data;
    logic [3:0]    strb;
    int            w_delay;
  } axi_request_t;

  typedef struct packed {
    bit            ok;
    logic [31:0]   data;
    longint        at;
  } axi_result_t;

  typedef struct packed {
    longint        seq;
    logic [23:0]   index;
    logic [2047:0] data;
  } row_t;

  // ===========================================================================
  // Reference model, stimulus source and checker state
  // ===========================================================================

  // Model code lives in a class because Verilator inlines module tasks at
  // every call, which made the build take many minutes.
  class engine_model;

    longint          now = 0;
    int              errors = 0;
    longint unsigned rng_state = 64'h1;

    // Loop bounds are variables so that Verilator keeps the loops rolled
    int slices   = 4;
    int slots    = SLOTS;
    int ways     = 4;
    int elements = 64;

    // Slice state
    logic [2047:0] stage_data  [4][SLOTS];
    bit            stage_valid [4][SLOTS];
    logic [18:0]   stage_tag   [4][SLOTS];
    longint        stage_stamp [4][SLOTS];
    longint        stamp_count = 0;
    int            tag_count = 1;
    int            next_set [4] = '{0, 0, 0, 0};
    row_t          expected [4][$];

    // Registers and counter events since the last core reset
    bit            model_framing = 1'b0;
    longint        framing_event_cycle = -1000;
    longint        log_in_cycle [$];
    bit            log_in_hit [$];
    longint        log_out_cycle [$];
    longint        clear_cycle = -1000000;
    bit            quiet = 1'b0;

    // Batch drain
    bit            drain_pending = 1'b0;
    bit            drain_applied = 1'b0;

    // Rows expected by the reference model's vectors
    row_t          vector_expect [4][$];
    int            vector_rows = 0;
    longint        drain_write_cycle = 0;
    longint        drain_seq = 0;
    longint        push_count = 0;
    int            drains_done = 0;
    int            out_row_count = 0;

    function void fail(input string message);
      errors++;
      $display("CHECK FAIL cycle %0d: %s", now, message);
      if (errors >= 25) begin
        $display("too many failed checks, run stopped");
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    function logic [31:0] rand32();
      rng_state = rng_state ^ (rng_state << 13);
      rng_state = rng_state ^ (rng_state >> 7);
      rng_state = rng_state ^ (rng_state << 17);
      return rng_state[47:16];
    endfunction

    function int rand_below(input int limit);
      return int'(rand32() % limit);
    endfunction

    function bit chance(input int percent);
      return rand_below(100) < percent;
    endfunction

    function logic [31:0] fp_flush(input logic [31:0] x);
      if (x[30:23] == 8'd0)
        return {x[31], 31'd0};
      return x;
    endfunction

    function bit fp_is_nan(input logic [31:0] x);
      return x[30:23] == 8'hFF && x[22:0] != 23'd0;
    endfunction

    function bit fp_is_inf(input logic [31:0] x);
      return x[30:23] == 8'hFF && x[22:0] == 23'd0;
    endfunction

    // Both operands are aligned 30 bits above the hidden bit, and bits shifted
    // out of the smaller one are kept as a sticky LSB, so the sum is rounded once.
    function logic [31:0] fp_add(input logic [31:0] a_in, input logic [31:0] b_in);
      logic [31:0] a, b, t;
      logic [63:0] major, minor, full, sum, mantissa, remainder, half;
      int exponent_difference, msb, shift, exponent;
      bit sign;

      a = fp_flush(a_in);
      b = fp_flush(b_in);

      if (fp_is_nan(a) || fp_is_nan(b))
        return 32'h7FC0_0000;
      if (fp_is_inf(a) && fp_is_inf(b))
        return (a[31] == b[31]) ? a : 32'h7FC0_0000;
      if (fp_is_inf(a))
        return a;
      if (fp_is_inf(b))
        return b;
      if (a[30:0] == 0 && b[30:0] == 0)
        return {a[31] & b[31], 31'd0};
      if (a[30:0] == 0)
        return b;
      if (b[30:0] == 0)
        return a;

      if (b[30:0] > a[30:0]) begin
        t = a;
        a = b;
        b = t;
      end

      exponent_difference = int'(a[30:23]) - int'(b[30:23]);
      major = {40'd1, a[22:0]} << 30;
      full = {40'd1, b[22:0]} << 30;
      if (exponent_difference >= 60) begin
        minor = 64'd1;
      end else begin
        minor = full >> exponent_difference;
        if ((full & ((64'd1 << exponent_difference) - 64'd1)) != 64'd0)
          minor = minor | 64'd1;
      end
      sum = (a[31] != b[31]) ? major - minor : major + minor;
      sign = a[31];
      if (sum == 64'd0)
        return 32'd0;

      msb = 63;
      while (sum[msb] == 1'b0)
        msb--;
      exponent = msb + int'(a[30:23]) - 53;
      if (exponent <= 0)
        return {sign, 31'd0};

      shift = msb - 23;
      if (shift > 0) begin
        mantissa = sum >> shift;
        remainder = sum & ((64'd1 << shift) - 64'd1);
        half = 64'd1 << (shift - 1);
        if (remainder > half || (remainder == half && mantissa[0]))
          mantissa = mantissa + 64'd1;
        if (mantissa == (64'd1 << 24)) begin
          mantissa = mantissa >> 1;
          exponent++;
        end
      end else begin
        mantissa = sum << (-shift);
      end
      if (exponent >= 255)
        return {sign, 8'hFF, 23'd0};
      return {sign, exponent[7:0], mantissa[22:0]};
    endfunction

    function logic [31:0] bf16_widen(input logic [15:0] x);
      return {x, 16'd0};
    endfunction

    function int slot_of(input int set, input int way);
      return set * 4 + way;
    endfunction

    function logic [23:0] slot_index(input int slice, input int slot);
      return {stage_tag[slice][slot], 3'(slot / 4), 2'(slice)};
    endfunction

    function int find_way(input logic [23:0] index);
      int slice;
      int set;
      slice = int'(index[1:0]);
      set = int'(index[4:2]);
      for (int way = 0; way < ways; way++)
        if (stage_valid[slice][slot_of(set, way)] && stage_tag[slice][slot_of(set, way)] == index[23:5])
          return way;
      return -1;
    endfunction

    function int victim_way(input int slice, input int set);
      int way;
      longint oldest;
      for (int w = 0; w < ways; w++)
        if (!stage_valid[slice][slot_of(set, w)])
          return w;
      way = 0;
      oldest = stage_stamp[slice][slot_of(set, 0)];
      for (int w = 1; w < ways; w++)
        if (stage_stamp[slice][slot_of(set, w)] < oldest) begin
          oldest = stage_stamp[slice][slot_of(set, w)];
          way = w;
        end
      return way;
    endfunction

    function void push_row(input int slice, input logic [23:0] index, input logic [2047:0] data);
      row_t row;
      row.seq = ++push_count;
      row.index = index;
      row.data = data;
      expected[slice].push_back(row);
    endfunction

    // Every valid slot leaves in slot order, slot = {set, way}
    function void apply_drain();
      for (int slice = 0; slice < slices; slice++)
        for (int slot = 0; slot < slots; slot++)
          if (stage_valid[slice][slot]) begin
            push_row(slice, slot_index(slice, slot), stage_data[slice][slot]);
            stage_valid[slice][slot] = 1'b0;
          end
      drain_applied = 1'b1;
      drain_seq = push_count;
    endfunction

    function int rows_before(input longint seq);
      int total = 0;
      for (int slice = 0; slice < slices; slice++)
        foreach (expected[slice][k])
          if (expected[slice][k].seq <= seq)
            total++;
      return total;
    endfunction

    // A row started this late after DRAIN_START follows a finished drain
    function void drain_finished(input string evidence);
      if (!drain_applied)
        apply_drain();
      drain_pending = 1'b0;
      if (rows_before(drain_seq) != 0)
        fail($sformatf("%s with %0d rows of the drain not sent", evidence, rows_before(drain_seq)));
    endfunction

    function void commit_row(input logic [23:0] index, input logic [1023:0] data, input longint accept_cycle);
      int slice;
      int set;
      int way;
      int slot;
      bit hit;
      logic [2047:0] sum;

      slice = int'(index[1:0]);
      set = int'(index[4:2]);
      way = find_way(index);
      hit = way >= 0;
      if (!hit) begin
        way = victim_way(slice, set);
        slot = slot_of(set, way);
        if (stage_valid[slice][slot])
          push_row(slice, slot_index(slice, slot), stage_data[slice][slot]);
        stage_valid[slice][slot] = 1'b1;
        stage_tag[slice][slot] = index[23:5];
        for (int e = 0; e < elements; e++)
          stage_data[slice][slot][32*e +: 32] = 32'h8000_0000;
      end
      slot = slot_of(set, way);
      for (int e = 0; e < elements; e++)
        sum[32*e +: 32] = fp_add(stage_data[slice][slot][32*e +: 32], bf16_widen(data[16*e +: 16]));
      stage_data[slice][slot] = sum;
      stage_stamp[slice][slot] = ++stamp_count;

      log_in_cycle.push_back(accept_cycle);
      log_in_hit.push_back(hit);
    endfunction

    function void clear_model();
      for (int slice = 0; slice < slices; slice++) begin
        expected[slice].delete();
        for (int slot = 0; slot < slots; slot++)
          stage_valid[slice][slot] = 1'b0;
      end
      model_framing = 1'b0;
      log_in_cycle.delete();
      log_in_hit.delete();
      log_out_cycle.delete();
      clear_cycle = -1000000;
      drain_pending = 1'b0;
      drain_applied = 1'b0;
    endfunction

    function int staged_rows(input int slice);
      int total = 0;
      for (int slot = 0; slot < slots; slot++)
        total += stage_valid[slice][slot];
      return total;
    endfunction

    function logic [15:0] random_bf16();
      logic [15:0] value;
      value[15] = rand32() % 2;
      value[14:7] = 8'(120 + rand_below(16));
      value[6:0] = 7'(rand32());
      return value;
    endfunction

    function logic [1023:0] random_row_data();
      logic [1023:0] data;
      for (int e = 0; e < elements; e++)
        data[16*e +: 16] = random_bf16();
      return data;
    endfunction

    function logic [23:0] make_index(input int slice, input int set, input int tag);
      return {19'(tag), 3'(set), 2'(slice)};
    endfunction

    // A tag never used before, so the row misses
    function logic [23:0] miss_index(input int slice, input int set);
      tag_count++;
      return make_index(slice, set, tag_count);
    endfunction

    function logic [23:0] hit_index(input int slice);
      int start;
      int slot;
      start = rand_below(SLOTS);
      for (int k = 0; k < slots; k++) begin
        slot = (start + k) % SLOTS;
        if (stage_valid[slice][slot])
          return slot_index(slice, slot);
      end
      return miss_index(slice, rand_below(8));
    endfunction

    // Misses go round the sets of a slice, so a full slice evicts on every miss
    function logic [23:0] rotating_miss(input int slice);
      int set;
      set = next_set[slice];
      next_set[slice] = (set + 1) % 8;
      return miss_index(slice, set);
    endfunction

    function logic [23:0] resolve_index(input row_request_t request);
      int slice;
      slice = (request.slice < 0) ? rand_below(4) : request.slice;
      case (request.kind)
        ROW_HIT:
          return hit_index(slice);
        ROW_MISS:
          return rotating_miss(slice);
        ROW_RANDOM:
          if (chance(request.hit_percent) && staged_rows(slice) > 0)
            return hit_index(slice);
          else
            return miss_index(slice, rand_below(8));
        default:
          return request.index;
      endcase
    endfunction

    function void check_out_row(input logic [23:0] index, input logic [2047:0] data, input longint at);
      int slice;
      row_t head;
      slice = int'(index[1:0]);
      if (expected[slice].size() == 0 && drain_pending && !drain_applied)
        apply_drain();
      if (expected[slice].size() == 0) begin
        fail($sformatf("unexpected drained row, index %h", index));
        return;
      end
      head = expected[slice].pop_front();
      if (head.index != index) begin
        fail($sformatf("slice %0d drained index %h, expected %h", slice, index, head.index));
        return;
      end
      for (int e = 0; e < elements; e++)
        if (head.data[32*e +: 32] !== data[32*e +: 32]) begin
          fail($sformatf("row %h element %0d is %h, expected %h", index, e,
                         data[32*e +: 32], head.data[32*e +: 32]));
          return;
        end
      log_out_cycle.push_back(at);
      out_row_count++;
    endfunction

    function void check_vector_row(input logic [23:0] index, input logic [2047:0] data);
      int slice;
      row_t head;
      slice = int'(index[1:0]);
      if (vector_expect[slice].size() == 0) begin
        fail($sformatf("drained row %h is not in the reference vectors", index));
        return;
      end
      head = vector_expect[slice].pop_front();
      if (head.index !== index)
        fail($sformatf("vector row %0d: slice %0d drained index %h, expected %h", head.seq, slice, index,
                       head.index));
      else if (head.data !== data)
        for (int e = 0; e < elements; e++)
          if (head.data[32*e +: 32] !== data[32*e +: 32]) begin
            fail($sformatf("vector row %0d: index %h element %0d is %h, expected %h", head.seq, index, e,
                           data[32*e +: 32], head.data[32*e +: 32]));
            return;
          end
      vector_rows++;
    endfunction

    function void write_effect(input logic [11:0] addr, input logic [31:0] data,
                                         input logic [3:0] strb, input longint at);
      case ({addr[11:2], 2'b00})
        ADDR_CTRL: begin
          if (strb[0] && data[0] && !drain_pending) begin
            drain_pending = 1'b1;
            drain_applied = 1'b0;
            drain_write_cycle = at;
          end
          if (strb[0] && data[1]) begin
            clear_cycle = at;
          end
        end
        ADDR_ERROR: begin
          if (strb[0] && data[0]) begin
            model_framing = 1'b0;
            framing_event_cycle = at;
          end
        end
        default: ;
      endcase
    endfunction

    // Events after clear_cycle + 10 are surely counted and those before
    // clear_cycle - 10 surely not. A lookup can trail its row by the queued rows.
    function void counter_bounds(input logic [11:0] addr, output longint low, output longint high);
      int first_maybe;
      low = 0;
      high = 0;
      case (addr)
        ADDR_ROWS_IN: begin
          foreach (log_in_cycle[k]) begin
            if (log_in_cycle[k] > clear_cycle + 10)
              low++;
            if (log_in_cycle[k] > clear_cycle - 10)
              high++;
          end
        end
        ADDR_HITS, ADDR_MISSES: begin
          first_maybe = log_in_cycle.size();
          foreach (log_in_cycle[k])
            if (log_in_cycle[k] > clear_cycle - 10 && k < first_maybe)
              first_maybe = k;
          first_maybe = (first_maybe > 24) ? first_maybe - 24 : 0;
          foreach (log_in_cycle[k]) begin
            if (log_in_hit[k] == (addr == ADDR_HITS)) begin
              if (log_in_cycle[k] > clear_cycle + 10)
                low++;
              if (k >= first_maybe)
                high++;
            end
          end
        end
        default: begin
          foreach (log_out_cycle[k]) begin
            if (log_out_cycle[k] > clear_cycle + 10)
              low++;
            if (log_out_cycle[k] > clear_cycle - 10)
              high++;
          end
        end
      endcase
    endfunction

    function void check_register(input logic [11:0] addr, input logic [31:0] value, input longint ar_at);
      logic [11:0] word;
      longint low;
      longint high;
      word = {addr[11:2], 2'b00};
      case (word)
        ADDR_CTRL, ADDR_WB_THRESHOLD:
          if (value !== 32'd0)
            fail($sformatf("register %h reads %h, expected 0", word, value));
        ADDR_STATUS: begin
          if ((value & ~32'h0000_1F01) != 0 || value[12:8] > WB_ROWS)
            fail($sformatf("STATUS reads %h", value));
          if (quiet && value !== (32'(WB_ROWS) << 8))
            fail($sformatf("STATUS reads %h when idle, expected %h", value, 32'(WB_ROWS) << 8));
        end
        ADDR_ERROR: begin
          if (value[31:1] !== '0)
            fail($sformatf("ERROR reads %h", value));
          if (ar_at > framing_event_cycle + 12 && value[0] !== model_framing)
            fail($sformatf("ERROR.FRAMING is %b, expected %b", value[0], model_framing));
        end
        ADDR_ROWS_IN, ADDR_HITS, ADDR_MISSES, ADDR_ROWS_OUT: begin
          counter_bounds(word, low, high);
          if (quiet && (longint'(value) < low || longint'(value) > high))
            fail($sformatf("counter %h reads %0d, expected %0d to %0d", word, value, low, high));
          if (!quiet && longint'(value) > high)
            fail($sformatf("counter %h reads %0d, more than the %0d events so far", word, value, high));
        end
        default:
          if (value !== 32'd0)
            fail($sformatf("unmapped address %h reads %h", addr, value));
      endcase
    endfunction

    function logic [15:0] special_bf16();
      logic [15:0] pool [24] = '{
        16'h0000, 16'h8000, 16'h0001, 16'h8001, 16'h007F, 16'h0080, 16'h8080, 16'h00C0,
        16'h80C0, 16'h0100, 16'h7F7F, 16'hFF7F, 16'h7F80, 16'hFF80, 16'h7FC0, 16'h7F81,
        16'hFFC1, 16'h3F80, 16'hBF80, 16'h3380, 16'h3400, 16'h3300, 16'h4B00, 16'h3F81
      };
      return pool[rand_below(24)];
    endfunction

    function logic [1023:0] special_row(input int special_percent);
      logic [1023:0] data;
      for (int e = 0; e < elements; e++)
        data[16*e +: 16] = chance(special_percent) ? special_bf16() : random_bf16();
      return data;
    endfunction

    // Four operands a column, so the third or fourth add cancels. Case 0
    // must end on -0.0, because only the drained sum is seen. Cases 2 to
    // 24 leave 2^-1 to 2^-23 of the larger operand and case 25 leaves 2^-24,
    // so the sums need every normalization shift that cancellation can give.
    function logic [63:0] cancel_column(input int column);
      int kind;
      int offset;
      logic [15:0] value;
      logic [63:0] operands;
      kind = column % 27;
      offset = rand_below(201) - 100;
      case (kind)
        0: operands = {16'h8000, 16'h8001, 16'h8000, 16'h8000};
        1: begin
          value = {1'b0, 8'(1 + rand_below(254)), 7'(rand32())};
          operands = {16'h8000, 16'h8000, value ^ 16'h8000, value};
        end
        25: operands = {16'h3F80, 16'hB77F, 16'hBB7F, 16'hBF7F};
        26: operands = {16'hC080, 16'h4000, 16'h3F80, 16'h3F80};
        default: operands = {16'h8000, 16'hBF80, 1'b0, 8'(128 - kind), 7'd0, 16'h3F80};
      endcase
      for (int k = 0; k < 4; k++) begin
        if (kind >= 2 && operands[16*k +: 15] != 15'd0)
          operands[16*k + 7 +: 8] = 8'(int'(operands[16*k + 7 +: 8]) + offset);
        if (column >= 27)
          operands[16*k + 15] = ~operands[16*k + 15];
      end
      return operands;
    endfunction

  endclass

endpackage

module sae_tb;

  import sae_tb_pkg::*;

  engine_model m = new();

  // ===========================================================================
  // Clock, resets and design
  // ===========================================================================

  real          period_ns;
  real          quarter_ns;
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axil_rst_n = 1'b0;
  longint       cycle = 0;

  logic         scan_en = 1'b0;
  logic [39:0]  scan_in = '0;
  logic [39:0]  scan_out;

  logic         in_valid = 1'b0;
  logic         in_ready;
  logic         in_last = 1'b0;
  logic [23:0]  in_index = '0;
  logic [255:0] in_data = '0;

  logic         out_valid;
  logic         out_ready = 1'b0;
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
  logic         axil_bready = 1'b0;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [11:0]  axil_araddr = '0;
  logic         axil_rvalid;
  logic         axil_rready = 1'b0;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         axil_phase;

  sae_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .axil_rst_n   (axil_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_last      (in_last),
    .in_index     (in_index),
    .in_data      (in_data),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_last     (out_last),
    .out_index    (out_index),
    .out_data     (out_data),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_phase   (axil_phase)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    quarter_ns = period_ns / 4.0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Cycle n is the time between core edges n and n+1. Stimulus changes a
  // quarter period after an edge and monitors sample at the falling edge, so
  // an event sampled in cycle n takes place at edge n+1.
  always @(posedge clk) begin
    cycle++;
    m.now = cycle;
    if (cycle == WATCHDOG) begin
      $display("watchdog expired at cycle %0d", cycle);
      $display("BENCH FAIL");
      $fatal(1, "watchdog expired");
    end
  end

  task automatic step();
    @(posedge clk);
    #(quarter_ns);
  endtask

  task automatic steps(input int count);
    repeat (count)
      step();
  endtask

  // ===========================================================================
  // Reset control
  // ===========================================================================

  bit      core_pin_low = 1'b1;
  bit      axi_pin_low = 1'b1;
  longint  core_fall = 0;
  longint  core_rise = -1;
  longint  axi_fall = 0;
  longint  axi_rise = -1;
  bit      ingress_abort = 1'b1;
  bit      axi_abort = 1'b1;
  int      writes_open = 0;
  int      reads_open = 0;
  int      out_row_beat = 0;

  // Pins change at stimulus time, a quarter period after an edge
  task automatic set_core_reset(input bit asserted);
    if (asserted) begin
      rst_n = 1'b0;
      core_pin_low = 1'b1;
      core_fall = cycle;
      ingress_abort = 1'b1;
    end else begin
      rst_n = 1'b1;
      core_pin_low = 1'b0;
      core_rise = cycle;
      m.clear_model();
      out_row_beat = 0;
      ingress_abort = 1'b0;
    end
  endtask

  task automatic set_axi_reset(input bit asserted);
    if (asserted) begin
      axil_rst_n = 1'b0;
      axi_pin_low = 1'b1;
      axi_fall = cycle;
      axi_abort = 1'b1;
      writes_open = 0;
      reads_open = 0;
    end else begin
      axil_rst_n = 1'b1;
      axi_pin_low = 1'b0;
      axi_rise = cycle;
      axi_abort = 1'b0;
    end
  endtask

  // Two synchronizer stages and a registered output
  function automatic bit core_reset_window(input longint n);
    return n >= core_fall + 4 && (core_pin_low || n <= core_rise + 2);
  endfunction

  function automatic bit core_reset_near(input longint n);
    return n >= core_fall && (core_pin_low || n <= core_rise + 4);
  endfunction

  // With P = axi_fall + 1, the readies are held from cycle P+3 at the latest
  // and the responses from P+7, after a read taken at the last edge. Both are
  // free again from cycle Q+4.
  function automatic bit axi_reset_window(input longint n, input int held_from);
    return n >= axi_fall + 1 + held_from && (axi_pin_low || n <= axi_rise + 4);
  endfunction

  function automatic bit axi_reset_near(input longint n);
    return n >= axi_fall && (axi_pin_low || n <= axi_rise + 6);
  endfunction

  // While both synchronized resets are asserted the divider toggle stays at 1
  function automatic bit joint_reset_window(input longint n, output bit hold);
    longint later_fall;
    longint earlier_rise;
    later_fall = (core_fall > axi_fall) ? core_fall : axi_fall;
    if (core_pin_low && axi_pin_low)
      earlier_rise = 64'h3FFF_FFFF_FFFF_FFFF;
    else if (core_pin_low)
      earlier_rise = axi_rise;
    else if (axi_pin_low)
      earlier_rise = core_rise;
    else
      earlier_rise = (core_rise < axi_rise) ? core_rise : axi_rise;
    if (earlier_rise < later_fall)
      earlier_rise = -10;
    hold = n >= later_fall + 3 && n <= earlier_rise + 2;
    return n >= later_fall + 2 && n <= earlier_rise + 3;
  endfunction

  // ===========================================================================
  // Ingress driver
  // ===========================================================================

  row_request_t ingress_queue [$];
  int           rows_queued = 0;
  int           rows_finished = 0;
  int           rows_sent = 0;
  longint       row_first_beat [$];
  longint       row_last_beat [$];
  int           in_gap_percent = 0;
  longint       beat0_at = 0;
  int           beat0_count = 0;

  // A core reset abandons the row in progress, and the next row starts at beat 0
  initial begin : ingress_driver
    row_request_t request;
    logic [23:0]  index;
    bit           accepted;
    bit           framing_bad;
    bit           aborted;
    longint       first_beat;

    step();
    forever begin
      if (ingress_abort || ingress_queue.size() == 0) begin
        in_valid = 1'b0;
        step();
        continue;
      end

      request = ingress_queue.pop_front();
      index = m.resolve_index(request);
      framing_bad = 1'b0;
      aborted = 1'b0;
      first_beat = 0;

      for (int beat = 0; beat < 4 && !aborted; beat++) begin
        for (int idle = 0; idle < int'(request.pause[16*beat +: 16]) && !aborted; idle++) begin
          in_valid = 1'b0;
          step();
          aborted = ingress_abort;
        end
        while (!aborted && in_gap_percent > 0 && m.chance(in_gap_percent)) begin
          in_valid = 1'b0;
          step();
          aborted = ingress_abort;
        end
        if (aborted)
          break;

        in_valid = 1'b1;
        in_last = request.last_flags[beat];
        in_index = (beat == 0) ? index : 24'(m.rand32());
        in_data = request.data[256*beat +: 256];
        accepted = 1'b0;
        while (!accepted && !aborted) begin
          @(negedge clk);
          accepted = in_ready === 1'b1;
          step();
          aborted = ingress_abort;
        end
        if (aborted)
          break;

        if (request.last_flags[beat] != (beat == 3)) begin
          framing_bad = 1'b1;
          m.framing_event_cycle = cycle;
        end
        if (beat == 0) begin
          first_beat = cycle;
          beat0_at = cycle;
          beat0_count++;
          if (m.drain_pending && cycle > m.drain_write_cycle + DRAIN_CUT)
            m.drain_finished("row accepted during the drain");
        end
      end

      in_valid = 1'b0;
      in_last = 1'b0;
      if (!aborted) begin
        if (framing_bad)
          m.model_framing = 1'b1;
        m.commit_row(index, request.data, cycle);
        row_first_beat.push_back(first_beat);
        row_last_beat.push_back(cycle);
        rows_sent++;
      end
      rows_finished++;
    end
  end

  task automatic queue_row(input int kind, input int slice, input int hit_percent, input logic [23:0] index,
                           input logic [1023:0] data, input logic [3:0] last_flags, input logic [63:0] pause);
    row_request_t request;
    request.kind = kind;
    request.slice = slice;
    request.hit_percent = hit_percent;
    request.index = index;
    request.data = data;
    request.last_flags = last_flags;
    request.pause = pause;
    ingress_queue.push_back(request);
    rows_queued++;
  endtask

  task automatic send(input logic [23:0] index, input logic [1023:0] data);
    queue_row(ROW_INDEX, 0, 0, index, data, 4'b1000, '0);
  endtask

  task automatic send_kind(input int kind, input int slice);
    queue_row(kind, slice, 0, '0, m.random_row_data(), 4'b1000, '0);
  endtask

  task automatic send_random(input int slice, input int hit_percent);
    queue_row(ROW_RANDOM, slice, hit_percent, '0, m.random_row_data(), 4'b1000, '0);
  endtask

  task automatic send_framed(input logic [23:0] index, input logic [3:0] last_flags);
    queue_row(ROW_INDEX, 0, 0, index, m.random_row_data(), last_flags, '0);
  endtask

  task automatic send_paused(input logic [23:0] index, input int pause0, input int pause1,
                             input int pause2, input int pause3);
    queue_row(ROW_INDEX, 0, 0, index, m.random_row_data(), 4'b1000,
              {16'(pause3), 16'(pause2), 16'(pause1), 16'(pause0)});
  endtask

  task automatic wait_rows();
    wait (rows_finished == rows_queued);
  endtask

  // ===========================================================================
  // Drain stream
  // ===========================================================================

  int            out_ready_mode = 0;   // 0 ready, 1 random, 2 held low
  int            out_ready_percent = 70;
  logic [23:0]   out_row_index;
  logic [2047:0] out_row_data;
  bit            out_hold = 1'b0;
  logic [280:0]  out_hold_value;
  bit            vector_active = 1'b0;

  always @(posedge clk) begin
    #(quarter_ns);
    case (out_ready_mode)
      0:       out_ready = 1'b1;
      1:       out_ready = m.chance(out_ready_percent);
      default: out_ready = 1'b0;
    endcase
  end

  always @(negedge clk) begin
    logic [280:0] value;
    value = {out_valid, out_last, out_index, out_data};

    if (core_reset_window(cycle) && out_valid !== 1'b0)
      m.fail("out_valid high during core reset");
    if (!core_pin_low && cycle > core_rise + 4 && $isunknown(out_valid))
      m.fail("out_valid unknown");

    // Stalled outputs hold
    if (out_hold && !core_reset_near(cycle) && value !== out_hold_value)
      m.fail("out_* changed while out_valid was high and out_ready low");
    out_hold = out_valid && !out_ready;
    out_hold_value = value;

    if (out_valid && out_ready && !core_reset_near(cycle)) begin
      if (out_row_beat == 0)
        out_row_index = out_index;
      else if (out_index !== out_row_index)
        m.fail($sformatf("out_index changed within a row, %h then %h", out_row_index, out_index));
      if (out_last !== (out_row_beat == 7))
        m.fail($sformatf("out_last is %b on drain beat %0d", out_last, out_row_beat));
      out_row_data[256*out_row_beat +: 256] = out_data;
      if (out_row_beat == 7) begin
        m.check_out_row(out_row_index, out_row_data, cycle + 1);
        if (vector_active)
          m.check_vector_row(out_row_index, out_row_data);
        out_row_beat = 0;
      end else begin
        out_row_beat++;
      end
    end
  end

  // ===========================================================================
  // Port rules around resets
  // ===========================================================================

  bit prev_phase = 1'b0;

  always @(negedge clk) begin
    bit hold;
    bit exempt;

    if (core_reset_window(cycle)) begin
      if (in_ready !== 1'b0)
        m.fail("in_ready high during core reset");
      if (axil_awready !== 1'b0 || axil_wready !== 1'b0 || axil_arready !== 1'b0)
        m.fail("AXI ready high during core reset");
    end
    if (!core_pin_low && cycle > core_rise + 4 && $isunknown(in_ready))
      m.fail("in_ready unknown");

    if (axi_reset_window(cycle, 3) && {axil_awready, axil_wready, axil_arready} !== '0)
      m.fail("AXI ready high during AXI reset");
    if (axi_reset_window(cycle, 7) && {axil_bvalid, axil_rvalid, axil_rdata, axil_bresp, axil_rresp} !== '0)
      m.fail("AXI outputs not zero during AXI reset");

    exempt = joint_reset_window(cycle, hold);
    if (hold && axil_phase !== 1'b1)
      m.fail("axil_phase low while both resets are asserted");
    if (cycle > 40 && $isunknown(axil_phase))
      m.fail("axil_phase unknown");
    else if (cycle > 40 && !exempt && axil_phase === prev_phase)
      m.fail("axil_phase did not alternate");
    prev_phase = axil_phase;
  end

  // ===========================================================================
  // AXI4-Lite master
  // ===========================================================================

  axi_request_t axi_queue [$];
  axi_result_t  axi_results [int];
  int           axi_issued = 0;
  int           axi_completed = 0;
  bit           b_hold = 1'b0;
  bit           r_hold = 1'b0;
  logic [34:0]  r_hold_value;

  // Slave rules, checked at each AXI edge
  always @(negedge clk) begin
    if (axil_phase === 1'b1 && !axi_reset_near(cycle)) begin
      if (axil_awready !== axil_wready)
        m.fail("awready and wready differ");
      if (b_hold && axil_bvalid !== 1'b1)
        m.fail("bvalid dropped before bready");
      if (r_hold && {axil_rvalid, axil_rresp, axil_rdata} !== r_hold_value)
        m.fail($sformatf("read response changed before rready, %h then %h", r_hold_value,
                         {axil_rvalid, axil_rresp, axil_rdata}));
      if (axil_bvalid && axil_bresp !== 2'b00)
        m.fail($sformatf("bresp %b", axil_bresp));
      if (axil_rvalid && axil_rresp !== 2'b00)
        m.fail($sformatf("rresp %b", axil_rresp));
      if (axil_awready && axil_wready && axil_awvalid && axil_wvalid && core_reset_window(cycle))
        m.fail("write accepted during core reset");
      if (axil_arready && axil_arvalid && core_reset_window(cycle))
        m.fail("read accepted during core reset");
      if (axil_bvalid && axil_bready) begin
        if (writes_open == 0)
          m.fail("write response without a write");
        else
          writes_open--;
      end
      if (axil_rvalid && axil_rready) begin
        if (reads_open == 0)
          m.fail("read response without a read");
        else
          reads_open--;
      end
      b_hold = axil_bvalid && !axil_bready;
      r_hold = axil_rvalid && !axil_rready;
      r_hold_value = {axil_rvalid, axil_rresp, axil_rdata};
    end
    if (axi_reset_near(cycle)) begin
      b_hold = 1'b0;
      r_hold = 1'b0;
    end
  end

  // Waits for the end of a cycle with axil_phase at 1, and returns at the
  // stimulus time after that AXI edge
  task automatic axi_edge();
    do
      @(negedge clk);
    while (axil_phase !== 1'b1);
    step();
  endtask

  task automatic drop_axi_valids();
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b0;
    axil_arvalid = 1'b0;
    axil_rready = 1'b0;
  endtask

  task automatic master_write(input axi_request_t request, output axi_result_t result);
    bit handshake;
    int edges;
    result = '0;

    axi_edge();
    if (axi_abort)
      return;
    axil_awvalid = 1'b1;
    axil_awaddr = request.addr;
    if (request.w_delay == 0) begin
      axil_wvalid = 1'b1;
      axil_wdata = request.data;
      axil_wstrb = request.strb;
    end
    handshake = 1'b0;
    edges = 0;
    while (!handshake) begin
      do
        @(negedge clk);
      while (axil_phase !== 1'b1);
      handshake = axil_awready && axil_wready && axil_awvalid && axil_wvalid;
      step();
      if (handshake) begin
        result.ok = 1'b1;
        result.at = cycle;
        writes_open++;
        m.write_effect(request.addr, request.data, request.strb, cycle);
      end
      if (axi_abort) begin
        drop_axi_valids();
        return;
      end
      edges++;
      if (edges == request.w_delay) begin
        axil_wvalid = 1'b1;
        axil_wdata = request.data;
        axil_wstrb = request.strb;
      end
      if (edges > WAIT_LIMIT) begin
        m.fail($sformatf("write to %h never accepted", request.addr));
        drop_axi_valids();
        return;
      end
    end
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_awaddr = 12'(m.rand32());
    axil_wdata = m.rand32();

    axil_bready = m.chance(70);
    handshake = 1'b0;
    edges = 0;
    while (!handshake) begin
      do
        @(negedge clk);
      while (axil_phase !== 1'b1);
      handshake = axil_bvalid && axil_bready;
      step();
      if (axi_abort) begin
        drop_axi_valids();
        return;
      end
      axil_bready = handshake ? 1'b0 : m.chance(70);
      if (++edges > WAIT_LIMIT) begin
        m.fail("write response never came");
        return;
      end
    end
  endtask

  task automatic master_read(input axi_request_t request, output axi_result_t result);
    bit handshake;
    int edges;
    result = '0;

    axi_edge();
    if (axi_abort)
      return;
    axil_arvalid = 1'b1;
    axil_araddr = request.addr;
    handshake = 1'b0;
    edges = 0;
    while (!handshake) begin
      do
        @(negedge clk);
      while (axil_phase !== 1'b1);
      handshake = axil_arready && axil_arvalid;
      step();
      if (handshake) begin
        result.at = cycle;
        reads_open++;
      end
      if (axi_abort) begin
        drop_axi_valids();
        return;
      end
      if (++edges > WAIT_LIMIT) begin
        m.fail($sformatf("read of %h never accepted", request.addr));
        drop_axi_valids();
        return;
      end
    end
    axil_arvalid = 1'b0;
    axil_araddr = 12'(m.rand32());

    axil_rready = m.chance(70);
    handshake = 1'b0;
    edges = 0;
    while (!handshake) begin
      do
        @(negedge clk);
      while (axil_phase !== 1'b1);
      handshake = axil_rvalid && axil_rready;
      if (handshake)
        result.data = axil_rdata;
      step();
      if (axi_abort) begin
        drop_axi_valids();
        return;
      end
      axil_rready = handshake ? 1'b0 : m.chance(70);
      if (++edges > WAIT_LIMIT) begin
        m.fail("read data never came");
        return;
      end
    end
    result.ok = 1'b1;
  endtask

  // The master waits while the AXI reset is asserted
  initial begin : axi_master
    axi_request_t request;
    axi_result_t  result;
    step();
    forever begin
      if (axi_abort || axi_queue.size() == 0) begin
        step();
        continue;
      end
      request = axi_queue.pop_front();
      if (request.write)
        master_write(request, result);
      else
        master_read(request, result);
      axi_completed++;
      axi_results[axi_completed] = result;
    end
  end

  task automatic axi_transfer(input axi_request_t request, output axi_result_t result);
    int ticket;
    axi_queue.push_back(request);
    ticket = ++axi_issued;
    wait (axi_completed >= ticket);
    result = axi_results[ticket];
    axi_results.delete(ticket);
  endtask

  // w_delay: AXI edges between the AW and W presentation
  task automatic axi_write_full(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                input int w_delay, output bit accepted, output longint at);
    axi_request_t request;
    axi_result_t  result;
    request.write = 1'b1;
    request.addr = addr;
    request.data = data;
    request.strb = strb;
    request.w_delay = w_delay;
    axi_transfer(request, result);
    accepted = result.ok;
    at = result.at;
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF);
    bit accepted;
    longint at;
    axi_write_full(addr, data, strb, 0, accepted, at);
    if (!accepted && !axi_abort && !axi_pin_low)
      m.fail($sformatf("write to %h lost", addr));
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] value, output bit ok, output longint at);
    axi_request_t request;
    axi_result_t  result;
    request = '0;
    request.addr = addr;
    axi_transfer(request, result);
    value = result.data;
    ok = result.ok;
    at = result.at;
  endtask

  // ===========================================================================
  // Register checks
  // ===========================================================================

  task automatic read_check(input logic [11:0] addr, output logic [31:0] value);
    bit ok;
    longint at;
    axi_read(addr, value, ok, at);
    if (ok)
      m.check_register(addr, value, at);
    else if (!axi_abort && !axi_pin_low)
      m.fail($sformatf("read of %h failed", addr));
  endtask

  task automatic read_all();
    logic [31:0] value;
    for (int word = 0; word < 8; word++)
      read_check(12'(4 * word), value);
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] want);
    logic [31:0] value;
    read_check(addr, value);
    if (value !== want)
      m.fail($sformatf("register %h reads %h, expected %h", addr, value, want));
  endtask

  task automatic expect_framing(input bit want);
    logic [31:0] value;
    read_check(ADDR_ERROR, value);
    if (value[0] !== want)
      m.fail($sformatf("ERROR.FRAMING is %b, expected %b", value[0], want));
  endtask

  // Polls STATUS until DRAIN_BUSY clears
  task automatic wait_drain_done();
    logic [31:0] value;
    bit ok;
    longint at;
    int polls;
    polls = 0;
    while (m.drain_pending) begin
      axi_read(ADDR_STATUS, value, ok, at);
      if (ok) begin
        m.check_register(ADDR_STATUS, value, at);
        if (!value[0] && at > m.drain_write_cycle + DRAIN_CUT && m.drain_pending)
          m.drain_finished("DRAIN_BUSY cleared");
      end
      if (++polls > WAIT_LIMIT / 8) begin
        m.fail("drain never completed");
        m.drain_pending = 1'b0;
      end
    end
    m.drains_done++;
  endtask

  task automatic drain_and_check();
    wait_rows();
    axi_write(ADDR_CTRL, 32'h1);
    wait_drain_done();
  endtask

  task automatic wait_idle(input int cycles);
    wait_rows();
    steps(cycles);
  endtask

  // Waits until the drain stream has been empty for 40 cycles
  task automatic wait_quiet();
    int empty;
    wait_rows();
    empty = 0;
    while (empty < 40) begin
      @(negedge clk);
      empty = out_valid ? 0 : empty + 1;
    end
    step();
  endtask

  // Every row out, registers exact, ingress open
  task automatic final_check();
    logic [31:0] rows_in;
    logic [31:0] hits;
    logic [31:0] misses;
    in_gap_percent = 0;
    if (out_ready_mode == 2)
      out_ready_mode = 0;
    wait_idle(20);
    drain_and_check();
    steps(40);
    if (out_valid !== 1'b0)
      m.fail("out_valid high after the final drain");
    if (in_ready !== 1'b1)
      m.fail("in_ready low with the engine idle");
    m.quiet = 1'b1;
    read_all();
    read_check(ADDR_ROWS_IN, rows_in);
    read_check(ADDR_HITS, hits);
    read_check(ADDR_MISSES, misses);
    if (m.clear_cycle < 0 && hits + misses !== rows_in)
      m.fail($sformatf("HITS %0d plus MISSES %0d is not ROWS_IN %0d when idle", hits, misses, rows_in));
    m.quiet = 1'b0;
    for (int slice = 0; slice < 4; slice++)
      if (m.staged_rows(slice) != 0)
        m.fail("model holds rows after the drain");
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  // Four rows a slice per set, so that every slot is valid
  task automatic fill_slices();
    for (int n = 0; n < 4 * SLOTS; n++)
      send_kind(ROW_MISS, n % 4);
  endtask

  // Hits and slices of one placement, rows counted from its first row. Slices
  // go in rotation unless the placement pairs rows or shuffles each group of
  // four. A shuffled order comes from the bench's random source, so a run of
  // one seed always sends the same order.
  task automatic queue_placement(input string placement, input int rows);
    int  order [4];
    int  slice;
    int  pick;
    int  swap;
    bit  hit;
    bit  shuffled;
    bit  paired;

    shuffled = placement == "blocks_4_shuffled" || placement == "alternate_shuffled";
    paired = placement.substr(0, 4) == "pairs";
    for (int n = 0; n < rows; n++) begin

      // Slice of the row
      if (n % 4 == 0) begin
        for (int k = 0; k < 4; k++)
          order[k] = k;
        if (shuffled)
          for (int k = 3; k > 0; k--) begin
            pick = m.rand_below(k + 1);
            swap = order[k];
            order[k] = order[pick];
            order[pick] = swap;
          end
      end
      slice = paired ? (n / 2) % 4 : order[n % 4];

      // Hit or miss
      case (placement)
        "alternate", "pairs", "alternate_shuffled":
          hit = n % 2 == 1;
        "blocks_4", "blocks_4_shuffled":
          hit = n % 8 >= 4;
        "misses_5_hits_15":
          hit = n % 20 >= 5;
        "blocks_8", "pairs_blocks_8":
          hit = n % 16 >= 8;
        "blocks_16":
          hit = n % 32 >= 16;
        "random_75", "pairs_random_75":
          hit = m.rand_below(8) < 6;
        "random_62_5":
          hit = m.rand_below(8) < 5;
        "random_50":
          hit = m.rand_below(8) < 4;
        default: begin
          m.fail($sformatf("unknown placement %s", placement));
          return;
        end
      endcase
      send_kind(hit ? ROW_HIT : ROW_MISS, slice);
    end
  endtask

  // Cycles from beat 0 of the first row to beat 3 of the last, plus one
  function automatic longint window_cycles(input int first, input int rows);
    return row_last_beat[first + rows - 1] - row_first_beat[first] + 1;
  endfunction

  // R1, R2 and R8: the sustained rate under every placement of an even spread.
  // Each placement takes 320 rows, so the next one starts at the beginning of
  // its own pattern. Blocks of eight follow the 75% placement, which leaves no
  // backlog of eviction beats. At exactly half hits that pattern has no slack,
  // and entered behind a backlog (after random hits or shuffled blocks of
  // four) it can settle above 4 cycles a row and stay there.
  task automatic test_workload();
    localparam int WARM_ROWS   = 64;
    localparam int WINDOW_ROWS = 256;
    string  placements [6] = '{"alternate", "blocks_4", "pairs", "misses_5_hits_15", "blocks_8",
                               "blocks_4_shuffled"};
    int     first [6];
    longint cycles;
    real    rate;
    real    slowest;

    out_ready_mode = 0;
    fill_slices();
    foreach (placements[p]) begin
      queue_placement(placements[p], WARM_ROWS + WINDOW_ROWS);
      first[p] = rows_queued - WINDOW_ROWS;
    end
    wait_rows();

    // One steady window a placement
    slowest = 0.0;
    foreach (placements[p]) begin
      cycles = window_cycles(first[p], WINDOW_ROWS);
      rate = real'(cycles) / real'(WINDOW_ROWS);
      $display("workload %-18s %0d cycles for %0d rows, %0.3f cycles a row", placements[p], cycles,
               WINDOW_ROWS, rate);
      if (rate > slowest)
        slowest = rate;
      if (cycles > 4 * WINDOW_ROWS)
        m.fail($sformatf("placement %s at %0.3f cycles a row, 4.0 required", placements[p], rate));
    end
    $display("FIGURE cycles_per_row %0.3f", slowest);
    final_check();
  endtask

  task automatic test_random_spread();
    int base;
    real rate;

    out_ready_mode = 0;
    fill_slices();
    base = rows_queued;
    for (int n = 0; n < 384; n++)
      send_kind((n % 2) ? ROW_HIT : ROW_MISS, -1);
    wait_rows();
    rate = real'(row_last_beat[base + 383] - row_first_beat[base] + 1) / 384.0;
    $display("FIGURE cycles_per_row_random %0.3f", rate);
    final_check();
  endtask

  // Rate of one placement over a long window, for the record only. A lead-in
  // placement of 320 rows can go first, to start behind its backlog.
  task automatic test_rate_study();
    localparam int LEAD_ROWS   = 320;
    localparam int WARM_ROWS   = 32;
    localparam int WINDOW_ROWS = 2000;
    string  placement;
    string  lead_in;
    int     first;
    longint cycles;

    if (!$value$plusargs("placement=%s", placement))
      placement = "random_50";
    out_ready_mode = 0;
    fill_slices();
    if ($value$plusargs("lead_in=%s", lead_in))
      queue_placement(lead_in, LEAD_ROWS);
    queue_placement(placement, WARM_ROWS + WINDOW_ROWS);
    first = rows_queued - WINDOW_ROWS;
    wait_rows();
    cycles = window_cycles(first, WINDOW_ROWS);
    $display("rate_study %s: %0d cycles for %0d rows, %0.3f cycles a row", placement, cycles, WINDOW_ROWS,
             real'(cycles) / real'(WINDOW_ROWS));
    final_check();
  endtask

  task automatic register_access();
    logic [31:0] value;
    int pick;
    pick = m.rand_below(100);
    if (pick < 50) begin
      read_check(12'(4 * m.rand_below(10)), value);
    end else if (pick < 60) begin
      axi_write(ADDR_ERROR, 32'h1, 4'(m.rand32()));
    end else if (pick < 68) begin
      axi_write(ADDR_WB_THRESHOLD, m.rand32(), 4'(m.rand32()));
    end else if (pick < 76) begin
      axi_write(12'h040 + 12'(4 * m.rand_below(16)), m.rand32(), 4'hF);
    end else if (pick < 82) begin
      axi_write(ADDR_CTRL, 32'h2, 4'hF);
    end else if (pick < 86) begin
      axi_write(ADDR_CTRL, 32'h1, 4'hF);
      wait_drain_done();
    end else begin
      axi_write(12'(4 * m.rand_below(8)), 32'h0, 4'hF);
    end
    steps(m.rand_below(30));
  endtask

  task automatic test_random();
    bit traffic_done;
    for (int block = 0; block < 4; block++) begin
      in_gap_percent = m.rand_below(50);
      out_ready_mode = (block == 0) ? 0 : 1;
      out_ready_percent = 30 + m.rand_below(70);
      traffic_done = 1'b0;
      fork
        begin
          for (int n = 0; n < 250; n++)
            queue_row(ROW_RANDOM, -1, 50, '0, m.random_row_data(),
                      m.chance(4) ? 4'(m.rand32()) : 4'b1000,
                      m.chance(3) ? 64'(m.rand_below(40)) << (16 * m.rand_below(4)) : 64'd0);
          wait_rows();
          traffic_done = 1'b1;
        end
        begin
          while (!traffic_done)
            register_access();
        end
      join
    end
    final_check();
  endtask

  task automatic test_same_index();
    logic [23:0] index [8];
    logic [23:0] other;

    // Back-to-back rows of one index, hitting a row still in the adders
    index[0] = m.miss_index(0, 1);
    for (int n = 0; n < 8; n++)
      send(index[0], m.random_row_data());
    other = m.miss_index(1, 1);
    for (int n = 0; n < 8; n++) begin
      send(index[0], m.random_row_data());
      send(other, m.random_row_data());
    end
    drain_and_check();

    // Eviction and reallocation of one index
    for (int k = 0; k < 5; k++)
      index[k] = m.miss_index(2, 3);
    for (int k = 0; k < 5; k++)
      send(index[k], m.random_row_data());
    send(index[0], m.random_row_data());
    send(index[0], m.random_row_data());
    send(index[1], m.random_row_data());
    send(index[4], m.random_row_data());
    send(index[0], m.random_row_data());
    drain_and_check();

    // Many indices of one set, with hits that reorder the LRU
    for (int k = 0; k < 8; k++)
      index[k] = m.miss_index(1, 5);
    for (int n = 0; n < 160; n++)
      send(index[m.rand_below(m.chance(50) ? 3 : 8)], m.random_row_data());
    drain_and_check();

    // One index in every slice, back to back
    for (int k = 0; k < 4; k++)
      index[k] = m.miss_index(k, 6);
    for (int n = 0; n < 32; n++)
      send(index[n % 4], m.random_row_data());
    final_check();
  endtask

  // Holds the drain stream until the ingress stalls for good, then lets every
  // slice restart at once, so that several slices report events in one cycle
  task automatic stall_and_release(input int count, input int hit_percent);
    longint last_accept;
    logic [31:0] value;

    out_ready_mode = 2;
    for (int n = 0; n < count; n++)
      send_random(n % 4, hit_percent);
    last_accept = cycle;
    while (cycle - last_accept < 300) begin
      @(negedge clk);
      if (in_valid && in_ready)
        last_accept = cycle;
    end
    step();
    if (rows_finished == rows_queued)
      m.fail("rows finished without filling the writeback buffer");
    read_check(ADDR_STATUS, value);
    if (value[12:8] !== 5'd0)
      m.fail($sformatf("WB_FREE_ROWS is %0d with the drain stream stalled", value[12:8]));
    if (out_valid !== 1'b1)
      m.fail("no drain row offered while stalled");
    $display("drain stream stalled: ingress stopped after %0d rows", rows_sent);
    out_ready_mode = 0;
    wait_quiet();
  endtask

  // Slices 0 to 2 miss on every row and keep the writeback port busy, while
  // slice 3 misses on its first row and hits from then on. The victim of that
  // one miss must still leave while the others miss.
  task automatic lone_victim(input int rows);
    // Eight grants of at most 34 cycles each, then the write and the drain.
    // The victim took 170 cycles with the arbiter's wait limit and 1,214
    // without it, when it left only after the ingress stopped.
    localparam int VICTIM_BOUND = 300;
    int          first;
    int          set;
    int          slot;
    logic [23:0] victim;
    longint      miss_done;
    bit          seen;

    // Victim of slice 3's miss
    set = m.next_set[3];
    slot = m.slot_of(set, m.victim_way(3, set));
    if (!m.stage_valid[3][slot])
      m.fail("slice 3 has no row to evict");
    victim = m.slot_index(3, slot);

    first = rows_queued;
    for (int n = 0; n < rows; n++)
      send_kind((n % 4 == 3 && n != 3) ? ROW_HIT : ROW_MISS, n % 4);

    // Cycles from the miss row's last beat to the victim's beat 7
    wait (rows_finished > first + 3);
    miss_done = row_last_beat[first + 3];
    seen = 1'b0;
    while (!seen && cycle < miss_done + VICTIM_BOUND) begin
      @(negedge clk);
      seen = out_valid && out_ready && out_last && out_index == victim;
    end
    if (seen)
      $display("lone victim %h drained %0d cycles after its miss row", victim, cycle + 1 - miss_done);
    else
      m.fail($sformatf("slice 3 victim %h not drained within %0d cycles of its miss row", victim,
                       VICTIM_BOUND));
    wait_quiet();
  endtask

  task automatic test_evict_storm();
    out_ready_mode = 0;
    fill_slices();
    wait_idle(100);
    lone_victim(200);
    stall_and_release(160, 0);
    m.quiet = 1'b1;
    read_all();
    m.quiet = 1'b0;
    fill_slices();
    stall_and_release(320, 50);
    final_check();
  endtask

  // R4: DRAIN_START lands offset cycles into a stream of rows to every slice
  task automatic drain_during_rows(input int offset);
    axi_edge();
    fork
      begin
        steps(offset % 2);
        for (int n = 0; n < 16; n++)
          send_random(n % 4, 50);
        wait_rows();
      end
      begin
        steps(8 + 2 * (offset / 2));
        axi_write(ADDR_CTRL, 32'h1);
        wait_drain_done();
      end
    join
  endtask

  // DRAIN_BUSY must stay set while drained rows wait in the writeback buffer
  task automatic expect_drain_busy(input int free_rows);
    logic [31:0] value;
    bit ok;
    longint at;
    axi_read(ADDR_STATUS, value, ok, at);
    if (!ok || value[0] !== 1'b1)
      m.fail($sformatf("STATUS reads %h with drained rows held by the stalled drain stream", value));
    if (free_rows >= 0 && value[12:8] !== 5'(free_rows))
      m.fail($sformatf("WB_FREE_ROWS is %0d with the drain stream stalled, expected %0d", value[12:8], free_rows));
    if (in_ready !== 1'b0)
      m.fail("in_ready high during a drain");
  endtask

  // Drain with the drain stream stalled, with fewer rows than the buffer
  // holds and with more
  task automatic drain_stalled(input int rows);
    for (int n = 0; n < rows; n++)
      send(m.miss_index(n % 4, n / 4), m.random_row_data());
    wait_idle(60);
    out_ready_mode = 2;
    axi_write(ADDR_CTRL, 32'h1);
    send_random(2, 0);
    for (int poll = 0; poll < 3; poll++) begin
      steps(150);
      expect_drain_busy((rows <= WB_ROWS) ? WB_ROWS - rows : 0);
    end
    out_ready_mode = 1;
    out_ready_percent = 40;
    wait_drain_done();
    out_ready_mode = 0;
    wait_idle(40);
  endtask

  // Rows wait in front of the router for slice 0 credits while its
  // evictions are stalled, and DRAIN_START arrives then
  task automatic drain_behind_credits();
    longint last_accept;
    for (int n = 0; n < 32; n++)
      send_kind(ROW_MISS, 0);
    wait_idle(40);
    out_ready_mode = 2;
    for (int n = 0; n < 40; n++)
      send_kind(ROW_MISS, 0);
    last_accept = cycle;
    while (cycle - last_accept < 200) begin
      @(negedge clk);
      if (in_valid && in_ready)
        last_accept = cycle;
    end
    step();
    if (rows_finished == rows_queued)
      m.fail("ingress did not stall behind the slice 0 credits");
    axi_write(ADDR_CTRL, 32'h1);
    steps(100);
    expect_drain_busy(0);
    out_ready_mode = 0;
    wait_drain_done();
    wait_idle(40);
  endtask

  // R3 and R4
  task automatic test_drain();
    logic [31:0] value;

    // Right after reset, then a second drain after an empty one
    drain_and_check();
    drain_and_check();
    steps(10);

    // After a long idle with rows staged in every slice
    for (int n = 0; n < 24; n++)
      send_random(n % 4, 40);
    wait_idle(400);
    drain_and_check();
    drain_and_check();

    // At each beat position and divider phase, with and without idle
    // cycles inside the rows
    for (int gaps = 0; gaps < 2; gaps++)
      for (int offset = 0; offset < 16; offset++) begin
        in_gap_percent = 35 * gaps;
        drain_during_rows(offset);
      end
    in_gap_percent = 0;
    wait_idle(20);
    drain_and_check();

    // Stalled drain stream, then rows held behind exhausted credits
    drain_stalled(8);
    drain_stalled(24);
    drain_behind_credits();
    drain_and_check();

    // A second start while busy has no effect and queues nothing
    fill_slices();
    wait_rows();
    axi_write(ADDR_CTRL, 32'h1);
    steps(6);
    axi_write(ADDR_CTRL, 32'h1);
    wait_drain_done();
    for (int n = 0; n < 8; n++)
      send(m.miss_index(n % 4, 2), m.random_row_data());
    wait_idle(300);
    read_check(ADDR_STATUS, value);
    if (value[0])
      m.fail("a second drain ran after DRAIN_START while busy");
    final_check();
  endtask

  // Known sums of the number format
  task automatic check_fp_model();
    logic [31:0] sums [14][3] = '{
      '{32'h3F80_0000, 32'h3380_0000, 32'h3F80_0000},
      '{32'h3F80_0001, 32'h3380_0000, 32'h3F80_0002},
      '{32'h7F7F_0000, 32'h7F7F_0000, 32'h7F80_0000},
      '{32'hFF7F_0000, 32'hFF7F_0000, 32'hFF80_0000},
      '{32'h7F80_0000, 32'hFF80_0000, 32'h7FC0_0000},
      '{32'h7F81_0000, 32'h3F80_0000, 32'h7FC0_0000},
      '{32'hFFC1_0000, 32'h7F80_0000, 32'h7FC0_0000},
      '{32'h00C0_0000, 32'h8080_0000, 32'h0000_0000},
      '{32'h80C0_0000, 32'h0080_0000, 32'h8000_0000},
      '{32'h8000_0000, 32'h0000_0000, 32'h0000_0000},
      '{32'h8000_0000, 32'h8000_0000, 32'h8000_0000},
      '{32'h3F80_0000, 32'hBF80_0000, 32'h0000_0000},
      '{32'h8000_0000, 32'h0001_0000, 32'h0000_0000},
      '{32'h4000_0000, 32'h3400_0000, 32'h4000_0000}
    };
    for (int k = 0; k < 14; k++)
      if (m.fp_add(sums[k][0], sums[k][1]) !== sums[k][2])
        m.fail($sformatf("bench number model: %h + %h gave %h, expected %h", sums[k][0], sums[k][1],
                         m.fp_add(sums[k][0], sums[k][1]), sums[k][2]));
  endtask

  // Reference model vectors, sent from reset in file order
  logic [255:0] vector_word [1024];

  task automatic replay_vectors();
    logic [255:0] header;
    row_t         row;
    int           records;
    int           expected;

    for (int k = 0; k < 1024; k++)
      vector_word[k] = 'x;
    $readmemh("tests/cases/numerics.hex", vector_word);

    // Expected rows are queued first, because an eviction can leave before
    // the record after its send is reached
    records = -1;
    expected = 0;
    for (int k = 0; k < 1024 / 9 && records < 0; k++) begin
      header = vector_word[9 * k];
      if (header[31:0] === 32'd4) begin
        records = k;
      end else if (header[31:0] === 32'd2) begin
        row.seq = k;
        row.index = header[55:32];
        for (int w = 0; w < 8; w++)
          row.data[256*w +: 256] = vector_word[9 * k + 1 + w];
        m.vector_expect[int'(header[33:32])].push_back(row);
        expected++;
      end
    end
    if (records < 0) begin
      m.fail("reference vectors have no end record");
      return;
    end

    vector_active = 1'b1;
    for (int k = 0; k < records; k++) begin
      header = vector_word[9 * k];
      case (header[31:0])
        32'd1: send(header[55:32], {vector_word[9 * k + 4], vector_word[9 * k + 3], vector_word[9 * k + 2],
                                    vector_word[9 * k + 1]});
        32'd2: ;
        32'd3: begin
          drain_and_check();
          steps(8);
          expect_read(ADDR_ROWS_IN, header[95:64]);
          expect_read(ADDR_HITS, header[127:96]);
          expect_read(ADDR_MISSES, header[159:128]);
          expect_read(ADDR_ROWS_OUT, header[191:160]);
        end
        default: m.fail($sformatf("reference vector record %0d has kind %h", k, header[31:0]));
      endcase
    end
    wait_quiet();
    vector_active = 1'b0;
    for (int slice = 0; slice < 4; slice++)
      if (m.vector_expect[slice].size() != 0)
        m.fail($sformatf("%0d reference rows of slice %0d never drained", m.vector_expect[slice].size(), slice));
    $display("reference vectors: %0d records, %0d of %0d expected rows matched", records, m.vector_rows,
             expected);
  endtask

  // Every cancellation column in every element position of every slice
  task automatic cancellation_sweep();
    logic [23:0]   index [4];
    logic [1023:0] rows [4][4];
    logic [63:0]   column;

    for (int group = 0; group < 54; group++) begin
      for (int slice = 0; slice < 4; slice++) begin
        index[slice] = m.miss_index(slice, group % 8);
        for (int e = 0; e < 64; e++) begin
          column = m.cancel_column((e + group + 13 * slice) % 54);
          for (int r = 0; r < 4; r++)
            rows[slice][r][16*e +: 16] = column[16*r +: 16];
        end
      end
      for (int r = 0; r < 4; r++)
        for (int slice = 0; slice < 4; slice++)
          send(index[slice], rows[slice][r]);
      if (group % 18 == 17)
        drain_and_check();
    end
  endtask

  task automatic test_numerics();
    logic [23:0] index [8];
    logic [1023:0] data;
    check_fp_model();
    replay_vectors();
    cancellation_sweep();

    // Directed columns: ties, overflow, infinities, NaN payloads, signed
    // zeros and subnormal inputs and results
    for (int k = 0; k < 4; k++)
      index[k] = m.miss_index(k, 0);
    for (int n = 0; n < 4; n++) begin
      data = m.random_row_data();
      case (n)
        0: data[255:0] = {16'h8001, 16'h0001, 16'h3F80, 16'h8000, 16'h0000, 16'h80C0, 16'h00C0, 16'hFFC1,
                          16'h7F81, 16'h7F80, 16'hFF7F, 16'h7F7F, 16'h3F80, 16'h3F80, 16'h3F80, 16'h7F80};
        1: data[255:0] = {16'h8000, 16'h8000, 16'hBF80, 16'h8000, 16'h0000, 16'h0080, 16'h8080, 16'h3F80,
                          16'h3F80, 16'hFF80, 16'hFF7F, 16'h7F7F, 16'h3400, 16'h3400, 16'h3380, 16'h3F80};
        2: data[255:0] = {16'h0000, 16'h8000, 16'h8000, 16'h0000, 16'h8000, 16'h0000, 16'h0000, 16'h7F80,
                          16'h0000, 16'h3F80, 16'h0000, 16'h0000, 16'h3380, 16'h3380, 16'h0000, 16'h7FC0};
        default: data[255:0] = {16{16'h3300}};
      endcase
      for (int k = 0; k < 4; k++)
        send(index[k], data);
    end
    drain_and_check();

    // Random mixes of special values with many hits
    for (int k = 0; k < 8; k++)
      index[k] = m.miss_index(k % 4, k / 4);
    for (int n = 0; n < 200; n++) begin
      send(index[m.rand_below(8)], m.special_row(30));
      if (n % 50 == 49)
        drain_and_check();
    end
    for (int n = 0; n < 100; n++)
      send_random(m.rand_below(4), 70);
    final_check();
  endtask

  task automatic settle();
    wait_rows();
    steps(12);
  endtask

  task automatic test_framing();
    bit sweep [24];
    int offset;
    longint written;
    longint error_at;
    bit accepted;
    bit ok;
    longint at;
    logic [31:0] value;

    expect_framing(1'b0);
    send_random(0, 0);
    settle();
    expect_framing(1'b0);

    // Early, with its clear rules
    send_framed(m.miss_index(1, 2), 4'b1010);
    settle();
    expect_framing(1'b1);
    axi_write(ADDR_ERROR, 32'h1, 4'b0000);
    expect_framing(1'b1);
    axi_write(ADDR_ERROR, 32'h0, 4'hF);
    expect_framing(1'b1);
    axi_write(ADDR_ERROR, 32'h1, 4'b1110);
    expect_framing(1'b1);
    axi_write(ADDR_ERROR, 32'hFFFF_FFFF, 4'b0001);
    expect_framing(1'b0);

    // Missing, then late
    send_framed(m.miss_index(2, 2), 4'b0000);
    send_framed(m.miss_index(3, 2), 4'b1001);
    settle();
    expect_framing(1'b1);
    axi_write(ADDR_ERROR, 32'h1);
    expect_framing(1'b0);

    // On beat 0 only, and on beats 2 and 3
    send_framed(m.miss_index(0, 3), 4'b1001);
    settle();
    expect_framing(1'b1);
    axi_write(ADDR_ERROR, 32'h1);
    send_framed(m.miss_index(0, 4), 4'b1100);
    settle();
    expect_framing(1'b1);
    axi_write(ADDR_ERROR, 32'h1);

    // Later rows stay aligned
    for (int n = 0; n < 8; n++)
      send_random(n % 4, 50);
    settle();
    expect_framing(1'b0);
    drain_and_check();

    // Set against clear: an error after the clear must stay set
    for (int k = 0; k < 24; k++) begin
      axi_write(ADDR_ERROR, 32'h1);
      steps(10);
      expect_framing(1'b0);
      axi_edge();
      fork
        begin
          steps(k);
          send_framed(m.miss_index(k % 4, 5), 4'b1001);
          wait_rows();
          error_at = row_first_beat[row_first_beat.size() - 1];
        end
        begin
          steps(8);
          axi_write_full(ADDR_ERROR, 32'h1, 4'hF, 0, accepted, written);
        end
      join
      steps(16);
      axi_read(ADDR_ERROR, value, ok, at);
      offset = int'(error_at - written);
      sweep[k] = value[0];
      $display("framing error %0d cycles after the clear: FRAMING %b", offset, value[0]);
      if (offset <= -6 && value[0] !== 1'b0)
        m.fail("an error well before the clear survived it");
      if (offset >= 6 && value[0] !== 1'b1)
        m.fail("an error well after the clear was lost");
      if (k > 0 && sweep[k] < sweep[k - 1])
        m.fail("FRAMING against a clear is not monotonic in time");
      m.model_framing = value[0];
    end
    axi_write(ADDR_ERROR, 32'h1);
    final_check();
  endtask

  // Traffic that runs on while a reset is applied
  bit background_stop = 1'b0;
  bit background_done = 1'b0;

  task automatic background_traffic();
    background_done = 1'b0;
    fork
      begin
        while (!background_stop) begin
          send_random(-1, 50);
          wait_rows();
        end
        background_done = 1'b1;
      end
    join_none
  endtask

  task automatic stop_background();
    background_stop = 1'b1;
    wait (background_done);
    background_stop = 1'b0;
  endtask

  // rst_n and axil_rst_n, each asserted for exactly 16 cycles
  task automatic reset_pair(input int core_start, input int axi_start);
    int core_end;
    int axi_end;
    int last;
    core_end = core_start + 16;
    axi_end = axi_start + 16;
    last = (core_end > axi_end) ? core_end : axi_end;
    for (int t = 0; t <= last; t++) begin
      if (t == core_start)
        set_core_reset(1'b1);
      if (t == axi_start) begin
        set_axi_reset(1'b1);
        drop_axi_valids();
      end
      if (t == core_end)
        set_core_reset(1'b0);
      if (t == axi_end)
        set_axi_reset(1'b0);
      if (t < last)
        step();
    end
  endtask

  // An access in the first cycle after a reset ends
  task automatic access_after_reset();
    logic [31:0] value;
    read_check(ADDR_ROWS_IN, value);
    read_check(ADDR_ERROR, value);
    read_check(ADDR_STATUS, value);
  endtask

  task automatic core_reset_pulse();
    set_core_reset(1'b1);
    steps(16);
    set_core_reset(1'b0);
  endtask

  // Every set of every slice is left with ways 1, 2 and 3 newer than way 0
  // before a core reset. An age that missed its reset would then be lower
  // than its reset value, and the victims after the reset would differ.
  task automatic lru_after_reset();
    logic [23:0] index [4][8][4];

    for (int way = 0; way < 4; way++)
      for (int set = 0; set < 8; set++)
        for (int slice = 0; slice < 4; slice++) begin
          index[slice][set][way] = m.miss_index(slice, set);
          send(index[slice][set][way], m.random_row_data());
        end
    for (int way = 3; way > 0; way--)
      for (int set = 0; set < 8; set++)
        for (int slice = 0; slice < 4; slice++)
          send(index[slice][set][way], m.random_row_data());
    wait_idle(60);
    core_reset_pulse();

    for (int round = 0; round < 7; round++)
      for (int set = 0; set < 8; set++)
        for (int slice = 0; slice < 4; slice++)
          send(m.miss_index(slice, set), m.random_row_data());
    wait_quiet();
    m.quiet = 1'b1;
    expect_read(ADDR_ROWS_IN, 32'd224);
    expect_read(ADDR_MISSES, 32'd224);
    expect_read(ADDR_ROWS_OUT, 32'd96);
    m.quiet = 1'b0;
    final_check();
  endtask

  // A core reset while lookups are in flight in every slice, and the first
  // rows a few cycles after ingress opens again
  task automatic reset_during_lookups(input int offset, input int delay);
    for (int n = 0; n < 16; n++)
      send_kind(ROW_HIT, n % 4);
    wait_idle(40);
    for (int n = 0; n < 24; n++)
      send_kind((n % 3 == 0) ? ROW_MISS : ROW_HIT, n % 4);
    steps(30 + offset);
    rows_queued -= ingress_queue.size();
    ingress_queue.delete();
    core_reset_pulse();
    wait_rows();

    // No event of the old traffic may be counted
    wait (in_ready === 1'b1);
    steps(delay);
    for (int n = 0; n < 8; n++)
      send_kind(n < 4 ? ROW_MISS : ROW_HIT, n % 4);
    wait_quiet();
    m.quiet = 1'b1;
    expect_read(ADDR_ROWS_IN, 32'd8);
    expect_read(ADDR_HITS, 32'd4);
    expect_read(ADDR_MISSES, 32'd4);
    expect_read(ADDR_ROWS_OUT, 32'd0);
    m.quiet = 1'b0;
    drain_and_check();
  endtask

  // R5 and R6
  task automatic test_resets();
    logic [31:0] value;
    bit accepted;
    longint at;
    int pairs [6][2] = '{'{0, 0}, '{0, 5}, '{5, 0}, '{0, 3}, '{3, 0}, '{2, 2}};

    // LRU order after a reset, and counters after a reset in mid-lookup
    lru_after_reset();
    for (int k = 0; k < 8; k++)
      reset_during_lookups(k, k % 6);

    // Core reset alone in mid-traffic; the row in flight is abandoned
    out_ready_mode = 1;
    background_traffic();
    steps(200 + m.rand_below(10));
    set_core_reset(1'b1);
    steps(20);
    set_core_reset(1'b0);
    access_after_reset();
    steps(200);
    stop_background();
    final_check();

    // AXI reset alone in mid-traffic and mid-read; the core runs on
    background_traffic();
    steps(100);
    fork
      begin
        read_check(ADDR_ROWS_IN, value);
      end
      begin
        steps(3);
        set_axi_reset(1'b1);
        drop_axi_valids();
        steps(20);
        set_axi_reset(1'b0);
        access_after_reset();
      end
    join
    steps(100);
    stop_background();
    final_check();

    // AXI reset alone in mid-write: the clear acts only if it was accepted
    for (int k = 0; k < 6; k++) begin
      send_framed(m.miss_index(k % 4, 1), 4'b1001);
      settle();
      expect_framing(1'b1);
      fork
        begin
          axi_write_full(ADDR_ERROR, 32'h1, 4'hF, 0, accepted, at);
        end
        begin
          axi_edge();
          steps(k);
          set_axi_reset(1'b1);
          drop_axi_valids();
          steps(16);
          set_axi_reset(1'b0);
        end
      join
      access_after_reset();
      $display("AXI reset %0d cycles into a write: accepted %b", k, accepted);
      expect_framing(accepted ? 1'b0 : 1'b1);
      axi_write(ADDR_ERROR, 32'h1);
    end
    final_check();

    // Core reset between AW and W: the write acts once, after the reset
    send_random(1, 0);
    wait_rows();
    fork
      begin
        axi_write_full(ADDR_CTRL, 32'h1, 4'hF, 4, accepted, at);
      end
      begin
        axi_edge();
        steps(2);
        set_core_reset(1'b1);
        steps(16);
        set_core_reset(1'b0);
      end
    join
    if (!accepted)
      m.fail("write presented across a core reset was lost");
    if (at <= core_rise + 2)
      m.fail("write accepted before the core reset ended");
    wait_drain_done();
    for (int n = 0; n < 8; n++)
      send_random(n % 4, 0);
    wait_idle(100);
    final_check();

    // Both resets at the minimum length, together and in each order, from
    // random traffic, in each divider phase
    for (int phase = 0; phase < 2; phase++)
      foreach (pairs[k]) begin
        out_ready_mode = m.chance(50) ? 1 : 0;
        background_traffic();
        steps(60 + m.rand_below(60));
        do
          @(negedge clk);
        while (axil_phase !== 1'(phase));
        step();
        reset_pair(pairs[k][0], pairs[k][1]);
        access_after_reset();
        steps(80);
        stop_background();
        final_check();
      end
  endtask

  task automatic rows_at_rate(input int count, input int slice_offset);
    for (int n = 0; n < count; n++)
      send_kind((n % 2) ? ROW_HIT : ROW_MISS, (n + slice_offset) % 4);
  endtask

  // R6: every register, byte strobes, clears against events
  task automatic test_registers();
    logic [11:0] unmapped [6] = '{12'h020, 12'h024, 12'h100, 12'h7FC, 12'h800, 12'hFFC};

    // Values after reset, and writes that must do nothing
    m.quiet = 1'b1;
    read_all();
    expect_read(ADDR_STATUS, 32'h0000_1000);
    foreach (unmapped[k])
      expect_read(unmapped[k], 32'h0);
    expect_read(12'h005, 32'h0000_1000);
    expect_read(12'h013, 32'h0);
    axi_write(ADDR_WB_THRESHOLD, 32'h1F);
    expect_read(ADDR_WB_THRESHOLD, 32'h0);
    axi_write(ADDR_STATUS, 32'hFFFF_FFFF);
    axi_write(ADDR_ROWS_IN, 32'hFFFF_FFFF);
    axi_write(ADDR_ROWS_OUT, 32'h1234_5678);
    foreach (unmapped[k])
      axi_write(unmapped[k], 32'hFFFF_FFFF);
    read_all();
    m.quiet = 1'b0;

    // Counters at the sustained rate, in both divider phases
    for (int phase = 0; phase < 2; phase++) begin
      axi_edge();
      steps(phase);
      rows_at_rate(64, phase);
      wait_quiet();
      m.quiet = 1'b1;
      read_all();
      m.quiet = 1'b0;
    end
    drain_and_check();
    m.quiet = 1'b1;
    read_all();
    m.quiet = 1'b0;

    // CTRL byte strobes
    for (int n = 0; n < 8; n++)
      send(m.miss_index(n % 4, 7), m.random_row_data());
    wait_idle(30);
    axi_write(ADDR_CTRL, 32'h3, 4'b1110);
    steps(200);
    m.quiet = 1'b1;
    read_all();
    axi_write(ADDR_CTRL, 32'h2, 4'b0001);
    read_all();
    expect_read(ADDR_ROWS_IN, 32'h0);
    m.quiet = 1'b0;
    axi_write(ADDR_CTRL, 32'h3, 4'b0001);
    wait_drain_done();
    steps(20);
    m.quiet = 1'b1;
    read_all();
    expect_read(ADDR_ROWS_OUT, 32'd8);
    expect_read(12'h00A, 32'h0);
    m.quiet = 1'b0;

    // Counters when every slice restarts at once
    fill_slices();
    stall_and_release(320, 50);
    m.quiet = 1'b1;
    read_all();
    m.quiet = 1'b0;
    drain_and_check();

    // COUNT_CLEAR against ingress and lookup events
    for (int k = 0; k < 12; k++) begin
      fork
        begin
          rows_at_rate(24, k);
          wait_rows();
        end
        begin
          steps(6 + 7 * k);
          axi_write(ADDR_CTRL, 32'h2);
        end
      join
      wait_quiet();
      m.quiet = 1'b1;
      read_all();
      m.quiet = 1'b0;
      drain_and_check();
      m.quiet = 1'b1;
      read_all();
      m.quiet = 1'b0;
      axi_write(ADDR_CTRL, 32'h2);
    end

    // COUNT_CLEAR against the drain stream
    out_ready_mode = 1;
    fill_slices();
    wait_rows();
    axi_write(ADDR_CTRL, 32'h1);
    steps(300);
    axi_write(ADDR_CTRL, 32'h2);
    wait_drain_done();
    m.quiet = 1'b1;
    read_all();
    m.quiet = 1'b0;
    out_ready_mode = 0;
    final_check();
  endtask

  // With the engine idle, the lookup event of a row whose beat 0 is taken at
  // edge A reaches HITS or MISSES at edge A+7, and a read handshake at AXI
  // edge E returns the registers of cycle E+1. Beat 1 is held back, so that
  // only the slice root gate's own hold keeps the slice clocked after beat 0.
  task automatic event_edge_sweep();
    logic [23:0] index;
    logic [11:0] addr;
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] want;
    string       name;
    bit          ok;
    bit          hit;
    int          slice;
    int          count;
    int          offset;
    int          seen [2] = '{0, 0};
    longint      taken;
    longint      at;

    // Misses first, so that every slice has a row to hit
    for (int trial = 0; trial < 16; trial++) begin
      slice = trial % 4;
      hit = trial >= 8;
      wait_idle(40);
      index = hit ? m.hit_index(slice) : m.rotating_miss(slice);
      addr = hit ? ADDR_HITS : ADDR_MISSES;
      name = hit ? "HITS" : "MISSES";
      axi_read(addr, previous, ok, at);
      steps((trial / 4) % 2);
      count = beat0_count;
      send_paused(index, 0, 30, 0, 0);
      fork
        begin
          wait (beat0_count != count);
          taken = beat0_at;
        end
        begin
          step();
          axi_read(addr, value, ok, at);
        end
      join
      offset = int'(at - taken);
      want = previous + ((offset >= 6) ? 32'd1 : 32'd0);
      if (!ok)
        m.fail($sformatf("read of %h failed", addr));
      else if (value !== want)
        m.fail($sformatf("slice %0d %s: read at edge A+%0d gives %0d, expected %0d (event due at edge A+7)",
                         slice, name, offset, value, want));
      if (offset == 5 || offset == 6)
        seen[offset - 5]++;
    end
    $display("event edge sweep: %0d reads at edge A+5, %0d at edge A+6", seen[0], seen[1]);
    if (seen[0] == 0 || seen[1] == 0)
      m.fail("event edge sweep missed edge A+5 or A+6");
  endtask

  // R3: the slice clock gate around beats after long pauses
  task automatic test_gate_idle();
    logic [23:0] index;

    wait_idle(300);

    // Beat 3 after a long pause, then nothing but the drain
    index = m.miss_index(2, 4);
    send_paused(index, 0, 0, 0, 400);
    wait_idle(300);
    drain_and_check();

    // Every beat alone after a long idle
    send_paused(m.miss_index(1, 0), 300, 300, 300, 300);
    wait_idle(300);
    send_paused(index, 0, 0, 200, 0);
    wait_idle(300);
    drain_and_check();

    // One slice only, with evictions, then a drain after a long idle
    for (int n = 0; n < 60; n++)
      send_random(3, 40);
    wait_idle(500);
    drain_and_check();
    wait_idle(300);
    for (int n = 0; n < 8; n++)
      send_paused(m.miss_index(0, n), 150, 0, 0, 0);
    wait_idle(300);

    event_edge_sweep();
    final_check();
  endtask

  // ===========================================================================
  // AXI handshakes against a reset
  // ===========================================================================

  // Handshakes at AXI edges, dated by the edge that takes them
  bit          watch_on = 1'b0;
  int          writes_taken = 0;
  int          reads_taken = 0;
  int          b_taken = 0;
  int          r_taken = 0;
  longint      write_taken_at = 0;
  longint      read_taken_at = 0;
  logic [31:0] r_taken_data;

  always @(negedge clk) begin
    if (watch_on && axil_phase === 1'b1) begin
      if (axil_awvalid && axil_wvalid && axil_awready === 1'b1 && axil_wready === 1'b1) begin
        writes_taken++;
        writes_open++;
        write_taken_at = cycle + 1;
      end
      if (axil_arvalid && axil_arready === 1'b1) begin
        reads_taken++;
        reads_open++;
        read_taken_at = cycle + 1;
      end
      if (axil_bready && axil_bvalid === 1'b1)
        b_taken++;
      if (axil_rready && axil_rvalid === 1'b1) begin
        r_taken++;
        r_taken_data = axil_rdata;
      end
    end
  end

  function automatic string edge_name(input string base, input longint offset);
    if (offset < 0)
      return $sformatf("%s-%0d", base, -offset);
    return $sformatf("%s+%0d", base, offset);
  endfunction

  function automatic string phase_name(input bit on_axi_edge);
    if (on_axi_edge)
      return "on an AXI edge";
    return "between AXI edges";
  endfunction

  task automatic watch_start();
    writes_taken = 0;
    reads_taken = 0;
    b_taken = 0;
    r_taken = 0;
    axil_bready = 1'b1;
    axil_rready = 1'b1;
    watch_on = 1'b1;
  endtask

  // No transfer of the master is open when a watched trial ends
  task automatic watch_stop();
    watch_on = 1'b0;
    drop_axi_valids();
    writes_open = 0;
    reads_open = 0;
  endtask

  // The master drops each valid once its handshake has been seen
  task automatic step_watched();
    step();
    if (writes_taken != 0) begin
      axil_awvalid = 1'b0;
      axil_wvalid = 1'b0;
    end
    if (reads_taken != 0)
      axil_arvalid = 1'b0;
  endtask

  // C6: the valids rise after AXI edge E, and the AXI synchronizer first
  // samples axil_rst_n low at edge P = E + lead. The readies rise at E+2, so
  // a lead of 1 or 2 puts the handshake at P+3 or P+2, after the synchronizer
  // has seen the reset. The master gives up in mid-reset, so nothing can be
  // taken after it.
  task automatic axi_reset_trial(input int kind, input int lead);
    logic [31:0] previous;
    logic [31:0] value;
    logic [11:0] addr;
    logic [31:0] data;
    longint      sampled;
    longint      at;
    bit          ok;
    bit          on_axi_edge;
    bit          ready_late;
    int          taken;
    int          responses;
    int          taken_edge;
    string       what;
    string       outcome;

    // State for the write to change
    case (kind)
      0: begin
        send_framed(m.miss_index(lead % 4, 6), 4'b1001);
        settle();
        expect_framing(1'b1);
        addr = ADDR_ERROR;
        data = 32'h1;
        what = "ERROR write";
      end
      1: begin
        send_random(lead % 4, 50);
        settle();
        addr = ADDR_CTRL;
        data = 32'h2;
        what = "COUNT_CLEAR";
      end
      default: begin
        addr = ADDR_ROWS_IN;
        data = 32'h0;
        what = "ROWS_IN read";
      end
    endcase
    axi_read(ADDR_ROWS_IN, previous, ok, at);

    watch_start();
    axi_edge();
    ready_late = 1'b0;
    for (int t = 0; t <= lead + 30; t++) begin
      if (t == 2 && kind == 2) begin
        axil_arvalid = 1'b1;
        axil_araddr = addr;
      end else if (t == 2) begin
        axil_awvalid = 1'b1;
        axil_wvalid = 1'b1;
        axil_awaddr = addr;
        axil_wdata = data;
        axil_wstrb = 4'hF;
      end
      if (t == lead + 1) begin
        on_axi_edge = axil_phase === 1'b1;
        set_axi_reset(1'b1);
        sampled = cycle + 1;
      end
      if (t == lead + 3)
        ready_late = (kind == 2) ? axil_arready === 1'b1 : axil_awready === 1'b1;
      if (t == lead + 9) begin
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;
        axil_arvalid = 1'b0;
      end
      if (t == lead + 17)
        set_axi_reset(1'b0);
      step_watched();
    end
    watch_stop();

    taken = (kind == 2) ? reads_taken : writes_taken;
    responses = (kind == 2) ? r_taken : b_taken;
    taken_edge = int'(((kind == 2) ? read_taken_at : write_taken_at) - sampled);
    if (taken != 0 && kind != 2)
      m.write_effect(addr, data, 4'hF, write_taken_at);
    if (taken > 1)
      m.fail($sformatf("AXI reset at E+%0d: %s taken %0d times", lead, what, taken));
    if (taken != responses)
      m.fail($sformatf("AXI reset at E+%0d: %s taken at edge %s, %0d responses", lead, what,
                       edge_name("P", taken_edge), responses));

    // The write acts exactly when it was taken
    if (taken != 0)
      outcome = $sformatf("taken at edge %s", edge_name("P", taken_edge));
    else
      outcome = "not taken";
    steps(4);
    case (kind)
      0: begin
        axi_read(ADDR_ERROR, value, ok, at);
        if (value[0] !== (taken == 0))
          m.fail($sformatf("AXI reset at E+%0d: %s %s, FRAMING reads %b", lead, what, outcome, value[0]));
        if (taken == 0)
          axi_write(ADDR_ERROR, 32'h1);
      end
      1: begin
        axi_read(ADDR_ROWS_IN, value, ok, at);
        if (value !== ((taken != 0) ? 32'd0 : previous))
          m.fail($sformatf("AXI reset at E+%0d: %s %s, ROWS_IN reads %0d, was %0d", lead, what, outcome, value,
                           previous));
      end
      default:
        if (r_taken != 0 && r_taken_data !== previous)
          m.fail($sformatf("AXI reset at E+%0d: ROWS_IN read gives %0d, expected %0d", lead, r_taken_data,
                           previous));
    endcase
    if (!ok)
      m.fail("register read after the AXI reset failed");

    $display("AXI reset at P = E+%0d (P %s): %s %s, ready high in cycle P+1 %0d, responses %0d", lead,
             phase_name(on_axi_edge), what, outcome, ready_late, responses);
  endtask

  task automatic test_axi_reset_edge();
    for (int lead = 0; lead < 6; lead++)
      for (int kind = 0; kind < 3; kind++)
        axi_reset_trial(kind, lead);
    final_check();
  endtask

  // C7: AW and W carry DRAIN_START and are held from AXI edge E until taken,
  // and the core synchronizer first samples rst_n low at edge P = E + lead.
  // A write taken before the reset is cleared with the core state, so no
  // drain may follow the reset, and it still gets its response.
  task automatic core_reset_trial(input int lead, output int taken_edge, output bit on_axi_edge);
    longint      sampled;
    longint      released;
    longint      at;
    logic [31:0] value;
    bit          ok;
    int          waited;

    wait_idle(20);
    watch_start();
    axi_edge();
    for (int t = 0; t <= lead + 17; t++) begin
      if (t == 2) begin
        axil_awvalid = 1'b1;
        axil_wvalid = 1'b1;
        axil_awaddr = ADDR_CTRL;
        axil_wdata = 32'h1;
        axil_wstrb = 4'hF;
      end
      if (t == lead + 1) begin
        on_axi_edge = axil_phase === 1'b1;
        set_core_reset(1'b1);
        sampled = cycle + 1;
      end
      if (t == lead + 17) begin
        set_core_reset(1'b0);
        released = cycle + 1;
      end
      step_watched();
    end

    waited = 0;
    while ((writes_taken == 0 || b_taken < writes_taken) && waited < 40) begin
      step_watched();
      waited++;
    end
    watch_stop();

    taken_edge = int'(write_taken_at - sampled);
    if (writes_taken != 1)
      m.fail($sformatf("core reset at E+%0d: write taken %0d times", lead, writes_taken));
    if (b_taken != writes_taken)
      m.fail($sformatf("core reset at E+%0d: write taken at edge %s without its response", lead,
                       edge_name("P", taken_edge)));

    if (write_taken_at < released) begin
      if (taken_edge > (on_axi_edge ? 2 : 3))
        m.fail($sformatf("core reset at E+%0d: write taken at edge %s, last allowed P+%0d", lead,
                         edge_name("P", taken_edge), on_axi_edge ? 2 : 3));
      wait (in_ready === 1'b1);
      repeat (30) begin
        @(negedge clk);
        if (in_ready !== 1'b1)
          m.fail($sformatf("core reset at E+%0d: DRAIN_START taken at edge %s acted after the reset", lead,
                           edge_name("P", taken_edge)));
      end
      step();
      axi_read(ADDR_STATUS, value, ok, at);
      if (value !== (32'(WB_ROWS) << 8))
        m.fail($sformatf("core reset at E+%0d: STATUS reads %h after the reset", lead, value));
      $display("core reset at P = E+%0d (P %s): write taken at edge %s, answered and cleared", lead,
               phase_name(on_axi_edge), edge_name("P", taken_edge));
    end else begin
      if (write_taken_at < released + 5)
        m.fail($sformatf("core reset at E+%0d: write taken at edge %s", lead,
                         edge_name("Q", write_taken_at - released)));
      m.write_effect(ADDR_CTRL, 32'h1, 4'hF, write_taken_at);
      wait_drain_done();
      $display("core reset at P = E+%0d (P %s): write taken at edge %s after the reset", lead,
               phase_name(on_axi_edge), edge_name("Q", write_taken_at - released));
      taken_edge = -1;
    end
  endtask

  task automatic test_core_reset_edge();
    int taken_edge;
    bit on_axi_edge;
    int last_edge [2] = '{-1, -1};

    for (int n = 0; n < 8; n++)
      send_random(n % 4, 50);
    for (int lead = 0; lead < 6; lead++) begin
      core_reset_trial(lead, taken_edge, on_axi_edge);
      if (taken_edge > last_edge[on_axi_edge])
        last_edge[on_axi_edge] = taken_edge;
    end
    $display("last write before a core reset: edge P+%0d with P on an AXI edge, P+%0d with P between AXI edges",
             last_edge[1], last_edge[0]);
    if (last_edge[1] != 2 || last_edge[0] != 3)
      m.fail("core reset scan did not reach the last handshake edge in both divider phases");
    final_check();
  endtask

  // ===========================================================================
  // Counter clears against one row
  // ===========================================================================

  // C8: COUNT_CLEAR, taken at AXI edge E, reaches the counters at C = E+2.
  // With the engine idle, beat 3 taken at A3 reaches ROWS_IN at A3+1 and the
  // lookup of beat 0 taken at A0 reaches HITS or MISSES at A0+7, and each
  // counter must hold exactly its events at or after C.
  task automatic clear_against_row(input bit hit_row, input int row_delay, input int write_delay, input int pause,
                                   output int clear_after_beat3, output int clear_after_beat0,
                                   output bit sums_differ);
    logic [23:0] index;
    logic [31:0] rows_in;
    logic [31:0] hits;
    logic [31:0] misses;
    logic [31:0] want_rows_in;
    logic [31:0] want_lookup;
    longint      written;
    longint      clear_edge;
    longint      beat0;
    longint      beat3;
    longint      at;
    bit          accepted;
    bit          ok;
    bit          hit;
    int          slice;
    string       kind;

    wait_idle(40);
    slice = row_delay % 4;
    index = hit_row ? m.hit_index(slice) : m.rotating_miss(slice);
    axi_edge();
    fork
      begin
        steps(row_delay);
        send_paused(index, 0, pause, 0, 0);
        wait_rows();
      end
      begin
        steps(write_delay);
        axi_write_full(ADDR_CTRL, 32'h2, 4'hF, 0, accepted, written);
      end
    join
    beat0 = row_first_beat[row_first_beat.size() - 1];
    beat3 = row_last_beat[row_last_beat.size() - 1];
    hit = m.log_in_hit[m.log_in_hit.size() - 1];
    kind = hit ? "hitting" : "missing";
    clear_edge = written + 2;
    clear_after_beat3 = int'(clear_edge - beat3);
    clear_after_beat0 = int'(clear_edge - beat0);

    wait_idle(30);
    axi_read(ADDR_ROWS_IN, rows_in, ok, at);
    axi_read(ADDR_HITS, hits, ok, at);
    axi_read(ADDR_MISSES, misses, ok, at);
    want_rows_in = (beat3 + 1 >= clear_edge) ? 32'd1 : 32'd0;
    want_lookup = (beat0 + 7 >= clear_edge) ? 32'd1 : 32'd0;
    if (!accepted || !ok)
      m.fail("COUNT_CLEAR or counter read failed");
    if (rows_in !== want_rows_in || (hit ? hits : misses) !== want_lookup || (hit ? misses : hits) !== 32'd0)
      m.fail($sformatf("clear at edge %s, %s of a %s row: ROWS_IN %0d HITS %0d MISSES %0d, expected %0d and %0d",
                       edge_name("A3", clear_after_beat3), edge_name("A0", clear_after_beat0), kind, rows_in, hits,
                       misses, want_rows_in, want_lookup));
    sums_differ = hits + misses !== rows_in;
    $display("clear at edge %s, %s of a %s row paused %0d: ROWS_IN %0d, HITS %0d, MISSES %0d",
             edge_name("A3", clear_after_beat3), edge_name("A0", clear_after_beat0), kind, pause, rows_in, hits,
             misses);
  endtask

  task automatic test_count_clear();
    int clear_after_beat3;
    int clear_after_beat0;
    bit sums_differ;
    int differ = 0;
    int trials = 0;
    bit seen_beat3 [16];
    bit seen_beat0 [16];
    logic [31:0] rows_in;
    logic [31:0] hits;
    logic [31:0] misses;

    // Misses first, so that every slice has rows to hit
    for (int n = 0; n < 8; n++)
      send_kind(ROW_MISS, n % 4);

    // Back-to-back beats, clear from before beat 3 to after the lookup
    for (int delay = 0; delay <= 12; delay++) begin
      clear_against_row(delay % 2, delay, 4, 0, clear_after_beat3, clear_after_beat0, sums_differ);
      if (clear_after_beat3 >= 0 && clear_after_beat3 < 16)
        seen_beat3[clear_after_beat3] = 1'b1;
      differ += sums_differ;
      trials++;
    end

    // Beat 1 held back 30 cycles, clear around the lookup and in the pause
    for (int delay = 0; delay <= 10; delay++) begin
      clear_against_row(delay % 2, delay, 4, 30, clear_after_beat3, clear_after_beat0, sums_differ);
      if (clear_after_beat0 >= 0 && clear_after_beat0 < 16)
        seen_beat0[clear_after_beat0] = 1'b1;
      differ += sums_differ;
      trials++;
    end
    clear_against_row(1'b0, 0, 20, 30, clear_after_beat3, clear_after_beat0, sums_differ);
    differ += sums_differ;
    trials++;
    $display("HITS plus MISSES differs from ROWS_IN after %0d of %0d clears written in mid-row", differ, trials);

    // Same edge as each event, and one edge either side
    for (int k = 0; k <= 3; k++)
      if (!seen_beat3[k])
        m.fail($sformatf("clear scan missed edge A3+%0d", k));
    for (int k = 6; k <= 8; k++)
      if (!seen_beat0[k])
        m.fail($sformatf("clear scan missed edge A0+%0d", k));

    // Counts since a clear written while idle
    wait_idle(40);
    axi_write(ADDR_CTRL, 32'h2);
    for (int n = 0; n < 24; n++)
      send_random(-1, 50);
    wait_quiet();
    read_check(ADDR_ROWS_IN, rows_in);
    read_check(ADDR_HITS, hits);
    read_check(ADDR_MISSES, misses);
    if (rows_in !== 32'd24 || hits + misses !== rows_in)
      m.fail($sformatf("since an idle clear: ROWS_IN %0d, HITS %0d plus MISSES %0d", rows_in, hits, misses));
    final_check();
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  string test_name;
  int    seed;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    m.rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    m.clear_model();

    // Both resets from time zero
    steps(20);
    set_core_reset(1'b0);
    set_axi_reset(1'b0);
    steps(10);
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload":        test_workload();
      "random_spread":   test_random_spread();
      "random":          test_random();
      "same_index":      test_same_index();
      "evict_storm":     test_evict_storm();
      "drain":           test_drain();
      "numerics":        test_numerics();
      "framing":         test_framing();
      // The edge scans ride on these runs to keep the bench at twelve runs
      "resets": begin
        test_resets();
        test_axi_reset_edge();
        test_core_reset_edge();
      end
      "registers": begin
        test_registers();
        test_count_clear();
      end
      "gate_idle":       test_gate_idle();
      "axi_reset_edge":  test_axi_reset_edge();
      "core_reset_edge": test_core_reset_edge();
      "count_clear":     test_count_clear();
      "rate_study":      test_rate_study();
      default:           m.fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%0d rows sent, %0d rows drained, %0d drains, %0d cycles", rows_sent, m.out_row_count,
             m.drains_done, cycle);
    if (m.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("checks failed: %0d", m.errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
