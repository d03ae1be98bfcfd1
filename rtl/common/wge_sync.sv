// Two-flop synchronizer for each bit of in_async.
// The stages have no reset, so that nothing but the foreign signal reaches the first one.
// They flush within two cycles, well inside any reset.
module wge_sync #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] in_async,
    output logic [WIDTH-1:0] out_sync
);

    logic [WIDTH-1:0] first_stage;

    always_ff @(posedge clk) begin
        first_stage <= in_async;
        out_sync <= first_stage;
    end

endmodule
