// One lane of a pass. Each valid step multiplies an E4M3 activation by an E5M2 gradient
// exactly and adds the product, in units of 2^-25, to a 56-bit two's-complement accumulator,
// while NaN and infinity products set sticky flags instead. The step with in_last hands the
// sum to a result pipeline that normalizes its magnitude and rounds it once to FP32, ties to
// even. out_valid pulses LANE_LATENCY (6) cycles after the step with in_last, and
// out_sum is meaningful only in that cycle.
module wge_lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic        in_first,
    input  logic        in_last,
    input  logic [7:0]  in_act,
    input  logic [7:0]  in_grad,
    output logic        out_valid,
    output logic [31:0] out_sum
);

    // Result latency
    localparam int LANE_LATENCY = 6;

    // Activation decode
    logic       act_sign;
    logic [3:0] act_exponent;
    logic [3:0] act_significand;
    logic       act_nan;

    assign act_sign = in_act[7];
    assign act_exponent = in_act[6:3] == 4'd0 ? 4'd1 : in_act[6:3];
    assign act_significand = {in_act[6:3] != 4'd0, in_act[2:0]};
    assign act_nan = in_act[6:0] == 7'h7F;

    // Gradient decode
    logic       grad_sign;
    logic [4:0] grad_exponent;
    logic [2:0] grad_significand;
    logic       grad_nan;
    logic       grad_infinite;

    assign grad_sign = in_grad[7];
    assign grad_exponent = in_grad[6:2] == 5'd0 ? 5'd1 : in_grad[6:2];
    assign grad_significand = {in_grad[6:2] != 5'd0, in_grad[1:0]};
    assign grad_nan = in_grad[6:2] == 5'h1F && in_grad[1:0] != 2'd0;
    assign grad_infinite = in_grad[6:0] == 7'h7C;

    // Step product
    logic       product_sign;
    logic       product_nan;
    logic       product_infinite;
    logic       product_kept;
    logic [6:0] product_significand;
    logic [5:0] product_shift;

    assign product_sign = act_sign ^ grad_sign;
    assign product_nan = act_nan | grad_nan | (grad_infinite & act_significand == 4'd0);
    assign product_infinite = grad_infinite & ~act_nan & act_significand != 4'd0;
    assign product_kept = in_valid & ~act_nan & ~grad_nan & ~grad_infinite;
    assign product_significand = product_kept ? act_significand * grad_significand : 7'd0;
    assign product_shift = {2'd0, act_exponent} + {1'b0, grad_exponent} - 6'd2;

    // L1 registers
    logic       l1_first;
    logic       l1_last;
    logic       l1_sign;
    logic       l1_nan;
    logic       l1_positive_infinity;
    logic       l1_negative_infinity;
    logic [6:0] l1_significand;
    logic [5:0] l1_shift;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            l1_first <= 1'b0;
            l1_last <= 1'b0;
        end else begin
            l1_first <= in_valid & in_first;
            l1_last <= in_valid & in_last;
        end
    end

    always_ff @(posedge clk) begin
        l1_sign <= product_kept & product_sign;
        l1_nan <= in_valid & product_nan;
        l1_positive_infinity <= in_valid & product_infinite & ~product_sign;
        l1_negative_infinity <= in_valid & product_infinite & product_sign;
        l1_significand <= product_significand;
        l1_shift <= product_shift;
    end

    // Fine alignment
    // The shift splits into a bit offset, applied here, and a byte offset, applied as the
    // addend is placed, which keeps the L2 register at 14 bits.
    logic [13:0] window;

    assign window = {7'd0, l1_significand} << l1_shift[2:0];

    // L2 registers
    logic        l2_first;
    logic        l2_last;
    logic        l2_sign;
    logic        l2_nan;
    logic        l2_positive_infinity;
    logic        l2_negative_infinity;
    logic [13:0] l2_window;
    logic [2:0]  l2_byte;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            l2_first <= 1'b0;
            l2_last <= 1'b0;
        end else begin
            l2_first <= l1_first;
            l2_last <= l1_last;
        end
    end

    always_ff @(posedge clk) begin
        l2_sign <= l1_sign;
        l2_nan <= l1_nan;
        l2_positive_infinity <= l1_positive_infinity;
        l2_negative_infinity <= l1_negative_infinity;
        l2_window <= window ^ {14{l1_sign}};
        l2_byte <= l1_shift[5:3];
    end

    // Addend placement
    // Shifts stay at or below 43, so the window never reaches bit 55 and the bits around it
    // take the sign.
    logic [55:0] addend;

    always_comb begin
        addend = {56{l2_sign}};
        for (int position = 0; position < 6; position++) begin
            if (l2_byte == 3'(position)) begin
                addend[8*position+:14] = l2_window;
            end
        end
    end

    // Exact accumulate
    // A negative product arrives inverted and its +1 enters as the carry of a spare low bit,
    // so the loop holds a single 57-bit adder.
    logic [55:0] accumulator;
    logic [55:0] accumulator_base;
    logic [56:0] accumulator_sum;
    logic        nan_flag;
    logic        positive_infinity_flag;
    logic        negative_infinity_flag;
    logic        pass_done;

    assign accumulator_base = l2_first ? 56'd0 : accumulator;
    assign accumulator_sum = {accumulator_base, 1'b1} + {addend, l2_sign};

    always_ff @(posedge clk) begin
        accumulator <= accumulator_sum[56:1];
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            nan_flag <= 1'b0;
            positive_infinity_flag <= 1'b0;
            negative_infinity_flag <= 1'b0;
            pass_done <= 1'b0;
        end else begin
            nan_flag <= (nan_flag & ~l2_first) | l2_nan;
            positive_infinity_flag <= (positive_infinity_flag & ~l2_first) | l2_positive_infinity;
            negative_infinity_flag <= (negative_infinity_flag & ~l2_first) | l2_negative_infinity;
            pass_done <= l2_last;
        end
    end

    // Leading zeros of the magnitude
    // The sum of 32 products stays below 2^55, so bit 55 is the sign alone. A negative sum is
    // the inverted word plus one. The count and the shift work on the inverted word, and the
    // plus one is folded into rounding, which saves a 55-bit increment here.
    logic        sum_negative;
    logic [54:0] inverted;
    logic [5:0]  leading_zeros;

    assign sum_negative = accumulator[55];
    assign inverted = accumulator[54:0] ^ {55{sum_negative}};

    wge_leading_zero_count #(
        .WIDTH(64)
    ) u_leading_zeros (
        .value({inverted, 1'b1, 8'd0}),
        .count(leading_zeros),
        .zero ()
    );

    // L4 registers
    logic        l4_valid;
    logic        l4_sign;
    logic        l4_negative;
    logic        l4_nan;
    logic        l4_infinite;
    logic        l4_zero;
    logic [54:0] l4_inverted;
    logic [5:0]  l4_leading_zeros;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            l4_valid <= 1'b0;
        end else begin
            l4_valid <= pass_done;
        end
    end

    always_ff @(posedge clk) begin
        l4_sign <= positive_infinity_flag | negative_infinity_flag ? negative_infinity_flag : sum_negative;
        l4_negative <= sum_negative;
        l4_nan <= nan_flag | (positive_infinity_flag & negative_infinity_flag);
        l4_infinite <= positive_infinity_flag | negative_infinity_flag;
        l4_zero <= accumulator == 56'd0;
        l4_inverted <= inverted;
        l4_leading_zeros <= leading_zeros;
    end

    // Normalize
    // A negative sum shifts in ones, so the shifted word plus one is the shifted magnitude.
    // Only bits 54 to 30 of it are used, so the large steps come first and the narrow ones
    // last. The bits below the guard are judged on the unshifted word through a mask.
    logic        fill;
    logic [54:0] shifted_32;
    logic [54:0] shifted_16;
    logic [54:0] shifted_8;
    logic [54:0] shifted_4;
    logic [54:0] shifted_2;
    logic [54:0] normalized;
    logic [5:0]  low_width;
    logic [29:0] low_mask;
    logic        low_any;
    logic        low_all;

    assign fill = l4_negative;
    assign shifted_32 = l4_leading_zeros[5] ? {l4_inverted[22:0], {32{fill}}} : l4_inverted;
    assign shifted_16 = l4_leading_zeros[4] ? {shifted_32[38:0], {16{fill}}} : shifted_32;
    assign shifted_8 = l4_leading_zeros[3] ? {shifted_16[46:0], {8{fill}}} : shifted_16;
    assign shifted_4 = l4_leading_zeros[2] ? {shifted_8[50:0], {4{fill}}} : shifted_8;
    assign shifted_2 = l4_leading_zeros[1] ? {shifted_4[52:0], {2{fill}}} : shifted_4;
    assign normalized = l4_leading_zeros[0] ? {shifted_2[53:0], fill} : shifted_2;

    assign low_width = l4_leading_zeros < 6'd30 ? 6'd30 - l4_leading_zeros : 6'd0;
    assign low_mask = ~({30{1'b1}} << low_width);
    assign low_any = |(l4_inverted[29:0] & low_mask);
    assign low_all = &(l4_inverted[29:0] | ~low_mask);

    // Rounding decision
    // For a negative sum the plus one either stays below the guard, which leaves a sticky bit,
    // or clears the low bits and carries into the guard. The carry can run through the whole
    // mantissa into the exponent, which then stands one above the count, as it should.
    logic        guard;
    logic        round_up;

    assign guard = normalized[30];
    assign round_up = l4_negative ? guard | (low_all & normalized[31]) : guard & (low_any | normalized[31]);

    // Special results
    // NaN, infinity and zero leave here as finished patterns, so the last stage only rounds.
    logic        result_sign;
    logic [30:0] result_body;
    logic        result_round_up;

    always_comb begin
        result_sign = l4_sign;
        result_body = {8'd156 - {2'd0, l4_leading_zeros}, normalized[53:31]};
        result_round_up = round_up;
        if (l4_nan) begin
            result_sign = 1'b0;
            result_body = 31'h7FC00000;
            result_round_up = 1'b0;
        end else if (l4_infinite) begin
            result_body = 31'h7F800000;
            result_round_up = 1'b0;
        end else if (l4_zero) begin
            result_sign = 1'b0;
            result_body = 31'd0;
            result_round_up = 1'b0;
        end
    end

    // L5 registers
    logic        l5_valid;
    logic        l5_sign;
    logic [30:0] l5_body;
    logic        l5_round_up;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            l5_valid <= 1'b0;
        end else begin
            l5_valid <= l4_valid;
        end
    end

    always_ff @(posedge clk) begin
        l5_sign <= result_sign;
        l5_body <= result_body;
        l5_round_up <= result_round_up;
    end

    // Output registers
    // A carry out of the mantissa moves into the exponent field, which is the correct result.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= l5_valid;
        end
    end

    always_ff @(posedge clk) begin
        out_sum <= {l5_sign, l5_body + {30'd0, l5_round_up}};
    end

endmodule
