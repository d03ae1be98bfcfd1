// Clock that toggles at every step of the formal model, so a step is half a clock period.
// It is Verilog for read_verilog -formal, which takes $global_clock without a clocking block.
module wge_formal_clock (
  output reg clk
);

  initial clk = 1'b0;

  always @($global_clock) clk <= !clk;

endmodule
