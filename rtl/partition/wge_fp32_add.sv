// Pipelined FP32 adder, round to nearest even, taking a new pair every cycle. The larger
// magnitude leads, the smaller is shifted right onto guard, round and sticky bits, and the
// sum is renormalized by a leading-zero count and rounded. Every NaN result is 0x7FC00000
// and an exact zero sum is +0 unless both operands are -0. Operands are never subnormal and
// results below 2^-126 do not arise from them, so neither is supported.
module wge_fp32_add (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic [31:0] in_a,
    input  logic [31:0] in_b,
    output logic        out_valid,
    output logic [31:0] out_sum
);

    // Result latency
    localparam int ADD_LATENCY = 4;

    // Operand classes
    logic a_nan;
    logic b_nan;
    logic a_infinite;
    logic b_infinite;

    assign a_nan = in_a[30:23] == 8'hFF && in_a[22:0] != 23'd0;
    assign b_nan = in_b[30:23] == 8'hFF && in_b[22:0] != 23'd0;
    assign a_infinite = in_a[30:0] == 31'h7F800000;
    assign b_infinite = in_b[30:0] == 31'h7F800000;

    // Order by magnitude
    logic        swap;
    logic [31:0] larger;
    logic [31:0] smaller;
    logic [7:0]  difference;
    logic [4:0]  shift;

    assign swap = in_b[30:0] > in_a[30:0];
    assign larger = swap ? in_b : in_a;
    assign smaller = swap ? in_a : in_b;
    assign difference = swap ? in_b[30:23] - in_a[30:23] : in_a[30:23] - in_b[30:23];
    assign shift = difference > 8'd31 ? 5'd31 : difference[4:0];

    // A1 registers
    logic        a1_valid;
    logic        a1_nan;
    logic        a1_infinite;
    logic        a1_sign;
    logic        a1_subtract;
    logic        a1_both_negative;
    logic [7:0]  a1_exponent;
    logic [23:0] a1_larger_significand;
    logic [23:0] a1_smaller_significand;
    logic [4:0]  a1_shift;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            a1_valid <= 1'b0;
        end else begin
            a1_valid <= in_valid;
        end
    end

    // The infinite operand, if any, is the larger one, so a1_sign is also the sign of an infinite result.
    always_ff @(posedge clk) begin
        a1_nan <= a_nan | b_nan | (a_infinite & b_infinite & (in_a[31] ^ in_b[31]));
        a1_infinite <= a_infinite | b_infinite;
        a1_sign <= larger[31];
        a1_subtract <= in_a[31] ^ in_b[31];
        a1_both_negative <= in_a[31] & in_b[31];
        a1_exponent <= larger[30:23];
        a1_larger_significand <= {larger[30:23] != 8'd0, larger[22:0]};
        a1_smaller_significand <= {smaller[30:23] != 8'd0, smaller[22:0]} ^ {24{in_a[31] ^ in_b[31]}};
        a1_shift <= shift;
    end

    // Alignment onto guard, round and sticky
    // For a subtraction the smaller significand is stored inverted, so the shift fills with
    // ones and the sticky bit clears the lowest bit instead of setting it. Bit i of the
    // significand falls below the sticky position when i + 3 < shift.
    logic [58:0] aligned;
    logic [23:0] sticky_mask;
    logic        sticky;
    logic [26:0] addend;

    assign aligned = {{32{a1_subtract}}, a1_smaller_significand, {3{a1_subtract}}} >> a1_shift;
    assign sticky_mask = a1_shift > 5'd3 ? ~({24{1'b1}} << (a1_shift - 5'd3)) : 24'd0;
    assign sticky = |((a1_smaller_significand ^ {24{a1_subtract}}) & sticky_mask);
    assign addend[26:1] = aligned[26:1];
    assign addend[0] = a1_subtract ? aligned[0] & ~sticky : aligned[0] | sticky;

    // Add or subtract
    // The larger magnitude leads, so a difference is never negative.
    logic [28:0] total;

    assign total = {1'b0, a1_larger_significand, 3'd0, 1'b1} + {a1_subtract, addend, a1_subtract};

    // A2 registers
    logic        a2_valid;
    logic        a2_nan;
    logic        a2_infinite;
    logic        a2_sign;
    logic        a2_both_negative;
    logic [7:0]  a2_exponent;
    logic [27:0] a2_total;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            a2_valid <= 1'b0;
        end else begin
            a2_valid <= a1_valid;
        end
    end

    always_ff @(posedge clk) begin
        a2_nan <= a1_nan;
        a2_infinite <= a1_infinite;
        a2_sign <= a1_sign;
        a2_both_negative <= a1_both_negative;
        a2_exponent <= a1_exponent;
        a2_total <= total[28:1];
    end

    // Normalize
    logic [4:0]  leading_zeros;
    logic        total_zero;
    logic [27:0] normalized;
    logic [8:0]  exponent;

    wge_leading_zero_count #(
        .WIDTH(32)
    ) u_leading_zeros (
        .value({a2_total, 4'd0}),
        .count(leading_zeros),
        .zero (total_zero)
    );

    assign normalized = a2_total << leading_zeros;
    assign exponent = {1'b0, a2_exponent} + 9'd1 - {4'd0, leading_zeros};

    // Special results
    // NaN, infinity and zero leave here as finished patterns with a clear guard bit, so the
    // last stage only rounds.
    logic        overflow;
    logic        result_sign;
    logic [30:0] result_body;
    logic        result_guard;
    logic        result_sticky;

    assign overflow = exponent == 9'd255 & ~total_zero;

    always_comb begin
        result_sign = a2_sign;
        result_body = {exponent[7:0], normalized[26:4]};
        result_guard = normalized[3];
        result_sticky = normalized[2:0] != 3'd0;
        if (a2_nan) begin
            result_sign = 1'b0;
            result_body = 31'h7FC00000;
            result_guard = 1'b0;
        end else if (a2_infinite | overflow) begin
            result_body = 31'h7F800000;
            result_guard = 1'b0;
        end else if (total_zero) begin
            result_sign = a2_both_negative;
            result_body = 31'd0;
            result_guard = 1'b0;
        end
    end

    // A3 registers
    logic        a3_valid;
    logic        a3_sign;
    logic [30:0] a3_body;
    logic        a3_guard;
    logic        a3_sticky;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            a3_valid <= 1'b0;
        end else begin
            a3_valid <= a2_valid;
        end
    end

    always_ff @(posedge clk) begin
        a3_sign <= result_sign;
        a3_body <= result_body;
        a3_guard <= result_guard;
        a3_sticky <= result_sticky;
    end

    // Round to nearest even
    // A carry out of the mantissa moves into the exponent field, up to infinity at 255.
    logic round_up;

    assign round_up = a3_guard & (a3_sticky | a3_body[0]);

    // Output registers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= a3_valid;
        end
    end

    always_ff @(posedge clk) begin
        out_sum <= {a3_sign, a3_body + {30'd0, round_up}};
    end

endmodule
