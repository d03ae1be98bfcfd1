// Register with a load enable. Synthesis maps it as a unit of its own, so that the enable stays
// the last select ahead of each flop and a late enable passes through one mux.
module wge_load_register #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk) begin
    if (load) begin
      q <= d;
    end
  end

endmodule
