// Leading-zero count of a power-of-two width, built as a tree of halves. The count is
// meaningless when zero is set.
module wge_leading_zero_count #(
    parameter int WIDTH = 64
) (
    input  logic [WIDTH-1:0]         value,
    output logic [$clog2(WIDTH)-1:0] count,
    output logic                     zero
);

    if (WIDTH == 2) begin : g_leaf
        assign zero = ~value[1] & ~value[0];
        assign count = ~value[1];
    end else begin : g_node
        logic [$clog2(WIDTH)-2:0] high_count;
        logic [$clog2(WIDTH)-2:0] low_count;
        logic                     high_zero;
        logic                     low_zero;

        wge_leading_zero_count #(
            .WIDTH(WIDTH / 2)
        ) u_high (
            .value(value[WIDTH-1:WIDTH/2]),
            .count(high_count),
            .zero (high_zero)
        );

        wge_leading_zero_count #(
            .WIDTH(WIDTH / 2)
        ) u_low (
            .value(value[WIDTH/2-1:0]),
            .count(low_count),
            .zero (low_zero)
        );

        assign zero = high_zero & low_zero;
        assign count = high_zero ? {1'b1, low_count} : {1'b0, high_count};
    end

endmodule
