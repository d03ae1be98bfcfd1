// Miter of wge_lane_array (LANES = 6, as in the partition) against a copy in which the run
// script has changed lane 3's clock gate, its enable or its test enable, both fed by one skip
// unit. Every input comes from a flop on clk, as in the partition, all registers start at
// zero, and the reset is free.
//
// The partition reads result_sums only in the pass queue and only while result_valid is high,
// so we compare result_valid in every cycle and lane 3's sum in those cycles. Lane 3's sum does
// differ in other cycles, which the reach task covers. The other lanes are the same code with
// the same enable in both copies and are not compared.
//
// sby proves this by k-induction with the invariants below. With the reset term inverted, a
// reset taken while the gate is closed leaves the mutant's lane 3 unreset, and its clock then
// runs while the original's is stopped, so its accumulator, flags and pipeline may differ until
// the first step of the next pass reaches the accumulator. clean_age counts the cycles since
// then.
module wge_lane_gate_miter (
  input  logic                  reset_n_in,
  input  logic                  scan_en_in,
  input  logic                  next_valid_in,
  input  logic                  next_slot_in,
  input  logic [2:0]            next_row_in,
  input  logic                  next_parity_in,
  input  logic                  next_stolen_in,
  input  logic [7:0]            next_nonempty_in,
  input  logic [2:0]            next_first_block_in,
  input  logic [31:0]           next_first_mask_in,
  input  logic [2:0]            next_second_block_in,
  input  logic [31:0]           next_second_mask_in,
  input  logic [1:0][31:0]      slot_mask_in,
  input  logic [1:0][31:0][7:0] slot_values_in,
  input  logic [1:0][7:0][31:0] grad_mask_in,
  input  logic                  credit_ok_in,
  input  logic [1:0][63:0]      grad_data_in
);

  localparam int LANES = 6;

  logic clk;

  wge_formal_clock u_clock (
    .clk (clk)
  );

  // Inputs from flops
  logic                  rst_n = 1'b0;
  logic                  scan_en = 1'b0;
  logic                  next_valid = 1'b0;
  logic                  next_slot = 1'b0;
  logic [2:0]            next_row = '0;
  logic                  next_parity = 1'b0;
  logic                  next_stolen = 1'b0;
  logic [7:0]            next_nonempty = '0;
  logic [2:0]            next_first_block = '0;
  logic [31:0]           next_first_mask = '0;
  logic [2:0]            next_second_block = '0;
  logic [31:0]           next_second_mask = '0;
  logic [1:0][31:0]      slot_mask = '0;
  logic [1:0][31:0][7:0] slot_values = '0;
  logic [1:0][7:0][31:0] grad_mask = '0;
  logic                  credit_ok = 1'b0;
  logic [1:0][63:0]      grad_data = '0;

  always_ff @(posedge clk) begin
    rst_n <= reset_n_in;
    scan_en <= scan_en_in;
    next_valid <= next_valid_in;
    next_slot <= next_slot_in;
    next_row <= next_row_in;
    next_parity <= next_parity_in;
    next_stolen <= next_stolen_in;
    next_nonempty <= next_nonempty_in;
    next_first_block <= next_first_block_in;
    next_first_mask <= next_first_mask_in;
    next_second_block <= next_second_block_in;
    next_second_mask <= next_second_mask_in;
    slot_mask <= slot_mask_in;
    slot_values <= slot_values_in;
    grad_mask <= grad_mask_in;
    credit_ok <= credit_ok_in;
    grad_data <= grad_data_in;
  end

  // Step source
  logic       step_valid;
  logic       step_first;
  logic       step_last;
  logic       step_half;
  logic       step_parity;
  logic [7:0] step_act;

  wge_skip_unit #(
    .LANES (LANES)
  ) u_skip (
    .clk               (clk),
    .rst_n             (rst_n),
    .next_valid        (next_valid),
    .next_slot         (next_slot),
    .next_row          (next_row),
    .next_parity       (next_parity),
    .next_stolen       (next_stolen),
    .next_nonempty     (next_nonempty),
    .next_first_block  (next_first_block),
    .next_first_mask   (next_first_mask),
    .next_second_block (next_second_block),
    .next_second_mask  (next_second_mask),
    .take              (),
    .slot_mask         (slot_mask),
    .slot_values       (slot_values),
    .grad_mask         (grad_mask),
    .credit_ok         (credit_ok),
    .grad_read         (),
    .grad_read_parity  (),
    .grad_read_addr    (),
    .step_valid        (step_valid),
    .step_first        (step_first),
    .step_last         (step_last),
    .step_half         (step_half),
    .step_parity       (step_parity),
    .step_act          (step_act),
    .alloc_valid       (),
    .alloc_row         (),
    .alloc_block       (),
    .alloc_parity      (),
    .alloc_stolen      (),
    .alloc_row_end     ()
  );

  // Both lane arrays
  logic                   original_valid;
  logic [LANES-1:0][31:0] original_sums;
  logic                   mutant_valid;
  logic [LANES-1:0][31:0] mutant_sums;

  wge_lane_array #(
    .LANES (LANES)
  ) u_original (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .step_valid   (step_valid),
    .step_first   (step_first),
    .step_last    (step_last),
    .step_half    (step_half),
    .step_parity  (step_parity),
    .step_act     (step_act),
    .grad_data    (grad_data),
    .result_valid (original_valid),
    .result_sums  (original_sums)
  );

  wge_lane_array_mutant #(
    .LANES (LANES)
  ) u_mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .step_valid   (step_valid),
    .step_first   (step_first),
    .step_last    (step_last),
    .step_half    (step_half),
    .step_parity  (step_parity),
    .step_act     (step_act),
    .grad_data    (grad_data),
    .result_valid (mutant_valid),
    .result_sums  (mutant_sums)
  );

  // Main check
  always_comb begin
    assert (original_valid == mutant_valid);
    assert (!original_valid || original_sums[3] == mutant_sums[3]);
  end

`ifndef WGE_MAIN_ONLY
  // Invariants

  // Cycles since the first step after a reset reached lane 3's accumulator
  logic [2:0] clean_age = 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clean_age <= 3'd0;
    end else if (clean_age == 3'd0) begin
      clean_age <= u_original.g_lane[3].u_lane.l2_first ? 3'd1 : 3'd0;
    end else if (clean_age != 3'd4) begin
      clean_age <= clean_age + 3'd1;
    end
  end

  // Pipeline controls, equal in both copies and tied to the gate hold
  logic [7:0] original_control_3;
  logic [7:0] mutant_control_3;
  logic [7:0] original_control_0;
  logic [7:0] mutant_control_0;

  `define WGE_CONTROL(lane) {lane.l1_first, lane.l1_last, lane.l2_first, lane.l2_last, lane.pass_done, lane.l4_valid, lane.l5_valid, lane.out_valid}

  assign original_control_3 = `WGE_CONTROL(u_original.g_lane[3].u_lane);
  assign mutant_control_3 = `WGE_CONTROL(u_mutant.g_lane[3].u_lane);
  assign original_control_0 = `WGE_CONTROL(u_original.g_lane[0].u_lane);
  assign mutant_control_0 = `WGE_CONTROL(u_mutant.g_lane[0].u_lane);

  logic [3:0] hold;

  assign hold = 4'(u_original.hold);

  function automatic logic control_fits(input logic [7:0] control, input logic [3:0] hold);
    return (control[7:6] == 2'd0 || hold == 4'd7) && (control[5:4] == 2'd0 || hold >= 4'd6)
        && (!control[3] || hold >= 4'd5) && (!control[2] || hold >= 4'd4)
        && (!control[1] || hold >= 4'd3) && (!control[0] || hold >= 4'd2);
  endfunction

  always_comb begin
    assert (u_original.hold == u_mutant.hold);
    assert (original_control_3 == mutant_control_3);
    assert (original_control_0 == mutant_control_0);
    assert (control_fits(original_control_3, hold));
    assert (control_fits(original_control_0, hold));
  end

  // Lane 3's data, equal once clean except the shift of a product that adds nothing
  `define WGE_LANE_EQUAL(name) (u_original.g_lane[3].u_lane.name == u_mutant.g_lane[3].u_lane.name)

  logic l1_equal;
  logic l2_equal;
  logic sum_equal;
  logic l4_equal;
  logic l5_equal;

  assign l1_equal = `WGE_LANE_EQUAL(l1_sign) && `WGE_LANE_EQUAL(l1_nan) && `WGE_LANE_EQUAL(l1_positive_infinity)
                 && `WGE_LANE_EQUAL(l1_negative_infinity) && `WGE_LANE_EQUAL(l1_significand)
                 && (`WGE_LANE_EQUAL(l1_shift) || u_original.g_lane[3].u_lane.l1_significand == 7'd0);
  assign l2_equal = `WGE_LANE_EQUAL(l2_sign) && `WGE_LANE_EQUAL(l2_nan) && `WGE_LANE_EQUAL(l2_positive_infinity)
                 && `WGE_LANE_EQUAL(l2_negative_infinity) && `WGE_LANE_EQUAL(l2_window)
                 && (`WGE_LANE_EQUAL(l2_byte) || u_original.g_lane[3].u_lane.l2_window == {14{u_original.g_lane[3].u_lane.l2_sign}});
  assign sum_equal = `WGE_LANE_EQUAL(accumulator) && `WGE_LANE_EQUAL(nan_flag)
                  && `WGE_LANE_EQUAL(positive_infinity_flag) && `WGE_LANE_EQUAL(negative_infinity_flag);
  assign l4_equal = `WGE_LANE_EQUAL(l4_sign) && `WGE_LANE_EQUAL(l4_negative) && `WGE_LANE_EQUAL(l4_nan)
                 && `WGE_LANE_EQUAL(l4_infinite) && `WGE_LANE_EQUAL(l4_zero) && `WGE_LANE_EQUAL(l4_inverted)
                 && `WGE_LANE_EQUAL(l4_leading_zeros);
  assign l5_equal = `WGE_LANE_EQUAL(l5_sign) && `WGE_LANE_EQUAL(l5_body) && `WGE_LANE_EQUAL(l5_round_up);

  function automatic logic l1_idle(input logic sign, input logic nan, input logic positive, input logic negative,
                                   input logic [6:0] significand);
    return !sign && !nan && !positive && !negative && significand == 7'd0;
  endfunction

  function automatic logic l2_idle(input logic sign, input logic nan, input logic positive, input logic negative,
                                   input logic [13:0] window);
    return !sign && !nan && !positive && !negative && window == 14'd0;
  endfunction

  `define WGE_L1_IDLE(lane) l1_idle(lane.l1_sign, lane.l1_nan, lane.l1_positive_infinity, lane.l1_negative_infinity, lane.l1_significand)
  `define WGE_L2_IDLE(lane) l2_idle(lane.l2_sign, lane.l2_nan, lane.l2_positive_infinity, lane.l2_negative_infinity, lane.l2_window)

  always_comb begin
    assert (clean_age <= 3'd4);
    assert (clean_age == 3'd0 || (l1_equal && l2_equal && sum_equal));
    assert (clean_age < 3'd2 || l4_equal);
    assert (clean_age < 3'd3 || l5_equal);
    assert (clean_age < 3'd4 || `WGE_LANE_EQUAL(out_sum));
    assert (clean_age == 3'd0 || hold == 4'd7
            || (`WGE_L1_IDLE(u_original.g_lane[3].u_lane) && `WGE_L1_IDLE(u_mutant.g_lane[3].u_lane)));
    assert (clean_age == 3'd0 || hold >= 4'd6
            || (`WGE_L2_IDLE(u_original.g_lane[3].u_lane) && `WGE_L2_IDLE(u_mutant.g_lane[3].u_lane)));
  end

  // No result before lane 3 is clean: the skip unit starts every pass after a reset with a
  // first step in the first half, which lane 3 takes
  logic first_ahead;

  assign first_ahead = (step_valid && step_first && !step_half) || u_original.g_lane[3].u_lane.l1_first
                    || u_original.g_lane[3].u_lane.l2_first;

  always_comb begin
    assert (!original_control_0[0] || clean_age == 3'd4);
    assert (!original_control_0[1] || clean_age >= 3'd3);
    assert (!original_control_0[2] || clean_age >= 3'd2);
    assert (!original_control_0[3] || clean_age >= 3'd1);
    assert (clean_age != 3'd0 || !step_valid || first_ahead);
    assert (clean_age != 3'd0 || !original_control_0[4] || u_original.g_lane[3].u_lane.l2_first);
    assert (clean_age != 3'd0 || !original_control_0[6] || u_original.g_lane[3].u_lane.l1_first
            || u_original.g_lane[3].u_lane.l2_first);
    assert (clean_age != 3'd0 || first_ahead
            || (!step_valid && original_control_0 == 8'd0 && original_control_3 == 8'd0
                && (!u_skip.active || (u_skip.first && !u_skip.half))));
  end

`endif

`ifdef WGE_REACH
  // The copies do differ: lane 3's flags, and its sum outside result_valid
  // With its test enable held at 1 the gate is open in every reset, so the flags agree.
  always_comb begin
`ifndef WGE_GATE_OPEN
    cover (u_original.g_lane[3].u_lane.nan_flag != u_mutant.g_lane[3].u_lane.nan_flag);
`endif
    cover (!original_valid && original_sums[3] != mutant_sums[3]);
    cover (original_valid && original_sums[3] != 32'd0);
  end
`endif

endmodule
