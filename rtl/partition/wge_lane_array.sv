// The lanes of the partition behind their clock gates. Lane j takes byte j of the gradient
// word, or byte LANES+j in the second half of a block below eight lanes. The gates stay open
// from a step until its result has left the lane.
module wge_lane_array #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   step_valid,
  input  logic                   step_first,
  input  logic                   step_last,
  input  logic                   step_half,
  input  logic                   step_parity,
  input  logic [7:0]             step_act,
  input  logic [1:0][63:0]       grad_data,

  output logic                   result_valid,
  output logic [LANES-1:0][31:0] result_sums
);

  // Lane result latency, as in wge_lane
  localparam int LANE_LATENCY = 6;
  localparam int HOLD_BITS = $clog2(LANE_LATENCY + 3);

  logic [63:0] grad_word;

  assign grad_word = grad_data[step_parity];

  // Gate hold after the last step
  logic [HOLD_BITS-1:0] hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= '0;
    end else if (step_valid) begin
      hold <= HOLD_BITS'(LANE_LATENCY + 1);
    end else if (hold != '0) begin
      hold <= hold - 1'b1;
    end
  end

  logic [LANES-1:0] lane_out_valid;

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic       lane_enable;
    logic       lane_clk;
    logic       lane_valid;
    logic [7:0] lane_grad;

    // Lanes past the block's last column idle in the second half
    if (LANES + j < 8) begin : g_second
      assign lane_valid = step_valid;
      assign lane_grad = step_half ? grad_word[8 * (LANES + j) +: 8] : grad_word[8 * j +: 8];
    end else begin : g_first
      assign lane_valid = step_valid && !step_half;
      assign lane_grad = grad_word[8 * j +: 8];
    end

    // Local reset opens the gate
    assign lane_enable = !rst_n || step_valid || hold != '0;

    wge_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_enable),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    wge_lane u_lane (
      .clk       (lane_clk),
      .rst_n     (rst_n),
      .in_valid  (lane_valid),
      .in_first  (step_first),
      .in_last   (step_last),
      .in_act    (step_act),
      .in_grad   (lane_grad),
      .out_valid (lane_out_valid[j]),
      .out_sum   (result_sums[j])
    );
  end

  assign result_valid = lane_out_valid[0];

endmodule
