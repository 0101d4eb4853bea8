// =============================================================================
// sae_fp32_add.sv
// Three-stage FP32 adder lane with flush to zero
// =============================================================================

module sae_fp32_add (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        enable_align,
    input  logic        enable_add,
    input  logic        enable_round,
    input  logic [31:0] operand_a,
    input  logic [31:0] operand_b,
    output logic [31:0] sum
);

    localparam logic [31:0] CANONICAL_NAN = 32'h7fc0_0000;
    localparam logic [30:0] INFINITY      = 31'h7f80_0000;

    // Magnitude taken on overflow. ECO 1 replaces this constant with the
    // largest finite value (31'h7f7f_ffff).
    localparam logic [30:0] OVERFLOW_MAGNITUDE = INFINITY;

    // -------------------------------------------------------------------------
    // Stage clock gates
    // -------------------------------------------------------------------------
    logic align_clk;
    logic add_clk;
    logic round_clk;

    sae_clock_gate u_align_gate (
        .clk         (clk),
        .enable      (enable_align),
        .scan_enable (scan_en),
        .gated_clk   (align_clk)
    );

    sae_clock_gate u_add_gate (
        .clk         (clk),
        .enable      (enable_add),
        .scan_enable (scan_en),
        .gated_clk   (add_clk)
    );

    sae_clock_gate u_round_gate (
        .clk         (clk),
        .enable      (enable_round),
        .scan_enable (scan_en),
        .gated_clk   (round_clk)
    );

    // -------------------------------------------------------------------------
    // Stage 1: classify, order and align
    // -------------------------------------------------------------------------
    logic        sign_a;
    logic        sign_b;
    logic [7:0]  exponent_a;
    logic [7:0]  exponent_b;
    logic        zero_a;
    logic        zero_b;
    logic        nan_a;
    logic        nan_b;
    logic        infinite_a;
    logic        infinite_b;
    logic [30:0] magnitude_a;
    logic [30:0] magnitude_b;
    logic        a_larger;
    logic [30:0] larger;
    logic [30:0] smaller;
    logic [7:0]  difference_ab;
    logic [7:0]  difference_ba;
    logic [7:0]  difference;
    logic [4:0]  shift;
    logic [23:0] small_mantissa;
    logic [50:0] small_shifted;
    logic [26:0] aligned;

    assign sign_a     = operand_a[31];
    assign sign_b     = operand_b[31];
    assign exponent_a = operand_a[30:23];
    assign exponent_b = operand_b[30:23];
    assign zero_a     = exponent_a == 8'h00;
    assign zero_b     = exponent_b == 8'h00;
    assign nan_a      = (exponent_a == 8'hff) & (operand_a[22:0] != 23'd0);
    assign nan_b      = (exponent_b == 8'hff) & (operand_b[22:0] != 23'd0);
    assign infinite_a = (exponent_a == 8'hff) & (operand_a[22:0] == 23'd0);
    assign infinite_b = (exponent_b == 8'hff) & (operand_b[22:0] == 23'd0);

    // Subnormal inputs flush to zero
    assign magnitude_a = zero_a ? 31'd0 : operand_a[30:0];
    assign magnitude_b = zero_b ? 31'd0 : operand_b[30:0];

    // Both exponent differences are formed beside the compare
    assign a_larger      = magnitude_a >= magnitude_b;
    assign difference_ab = magnitude_a[30:23] - magnitude_b[30:23];
    assign difference_ba = magnitude_b[30:23] - magnitude_a[30:23];
    assign larger        = a_larger ? magnitude_a : magnitude_b;
    assign smaller       = a_larger ? magnitude_b : magnitude_a;
    assign difference    = a_larger ? difference_ab : difference_ba;

    // Every shift of 27 or more leaves only the sticky bit
    assign shift = (difference > 8'd27) ? 5'd27 : difference[4:0];

    assign small_mantissa = {smaller[30:23] != 8'h00, smaller[22:0]};
    assign small_shifted  = {small_mantissa, 27'd0} >> shift;
    assign aligned        = {small_shifted[50:25], small_shifted[24] | (small_shifted[23:0] != 24'd0)};

    logic        align_sign_q;
    logic        align_subtract_q;
    logic [7:0]  align_exponent_q;
    logic [23:0] align_mantissa_q;
    logic [26:0] align_small_q;
    logic        align_nan_q;
    logic        align_infinite_q;
    logic        align_infinite_sign_q;

    always_ff @(posedge align_clk) begin
        align_sign_q          <= a_larger ? sign_a : sign_b;
        align_subtract_q      <= sign_a ^ sign_b;
        align_exponent_q      <= larger[30:23];
        align_mantissa_q      <= {larger[30:23] != 8'h00, larger[22:0]};
        align_small_q         <= aligned;
        align_nan_q           <= nan_a | nan_b | (infinite_a & infinite_b & (sign_a ^ sign_b));
        align_infinite_q      <= infinite_a | infinite_b;
        align_infinite_sign_q <= infinite_a ? sign_a : sign_b;
    end

    // -------------------------------------------------------------------------
    // Stage 2: add and count leading zeros
    // -------------------------------------------------------------------------
    logic [27:0] large_extended;
    logic [27:0] small_extended;
    logic [27:0] total;
    logic [4:0]  leading_zeros;

    assign large_extended = {1'b0, align_mantissa_q, 3'b000};
    assign small_extended = {1'b0, align_small_q};
    assign total          = align_subtract_q ? large_extended - small_extended
                                             : large_extended + small_extended;

    always_comb begin
        leading_zeros = 5'd28;
        for (int bit_index = 0; bit_index < 28; bit_index++) begin
            if (total[bit_index]) begin
                leading_zeros = 5'(27 - bit_index);
            end
        end
    end

    logic        add_sign_q;
    logic        add_subtract_q;
    logic [7:0]  add_exponent_q;
    logic [27:0] add_total_q;
    logic [4:0]  add_leading_zeros_q;
    logic        add_nan_q;
    logic        add_infinite_q;
    logic        add_infinite_sign_q;

    always_ff @(posedge add_clk) begin
        add_sign_q          <= align_sign_q;
        add_subtract_q      <= align_subtract_q;
        add_exponent_q      <= align_exponent_q;
        add_total_q         <= total;
        add_leading_zeros_q <= leading_zeros;
        add_nan_q           <= align_nan_q;
        add_infinite_q      <= align_infinite_q;
        add_infinite_sign_q <= align_infinite_sign_q;
    end

    // -------------------------------------------------------------------------
    // Stage 3: normalize, round and pack
    // -------------------------------------------------------------------------
    logic [27:0] normalized;
    logic [22:0] fraction;
    logic        round_up;
    logic [23:0] fraction_rounded;
    logic [9:0]  exponent_plain;
    logic [9:0]  exponent_carry;
    logic [9:0]  exponent_final;
    logic        result_zero;
    logic        underflow;
    logic        overflow;
    logic [31:0] result;

    assign normalized       = add_total_q << add_leading_zeros_q;
    assign fraction         = normalized[26:4];
    assign round_up         = normalized[3] & ((normalized[2:0] != 3'd0) | fraction[0]);
    assign fraction_rounded = {1'b0, fraction} + {23'd0, round_up};

    // The leading one is always set, so a carry out of the fraction means the
    // mantissa rounded up to 2.0. Both exponents are formed in parallel and
    // the carry picks one.
    assign exponent_plain = {2'b00, add_exponent_q} + 10'd1 - {5'd0, add_leading_zeros_q};
    assign exponent_carry = {2'b00, add_exponent_q} + 10'd2 - {5'd0, add_leading_zeros_q};
    assign exponent_final = fraction_rounded[23] ? exponent_carry : exponent_plain;

    assign result_zero = ~normalized[27];
    assign underflow   = exponent_final[9] | (exponent_final == 10'd0);
    assign overflow    = ~exponent_final[9] & (exponent_final >= 10'd255);

    always_comb begin
        if (add_nan_q) begin
            result = CANONICAL_NAN;
        end else if (add_infinite_q) begin
            result = {add_infinite_sign_q, INFINITY};
        end else if (result_zero) begin
            result = {add_sign_q & ~add_subtract_q, 31'd0};
        end else if (underflow) begin
            result = {add_sign_q, 31'd0};
        end else if (overflow) begin
            result = {add_sign_q, OVERFLOW_MAGNITUDE};
        end else begin
            result = {add_sign_q, exponent_final[7:0], fraction_rounded[22:0]};
        end
    end

    logic [31:0] round_sum_q;

    always_ff @(posedge round_clk) begin
        round_sum_q <= result;
    end

    assign sum = round_sum_q;

endmodule
