// Miter of wge_lane_array (LANES = 6, as in the partition) against a copy in which the run
// script has inverted bit 3 of the gate hold's next value, both fed by one skip unit. Every
// input comes from a flop on clk, as in the partition, all registers start at zero, and the
// reset is free.
//
// The changed hold runs 15, 6, 13, 4, 11, 2, 9, 0 after a step where the original runs 7 down
// to 0, so the gates open in the same cycles while a pass is in the lanes. Once the original
// hold is 0 the changed one keeps cycling, nonzero in eight cycles of nine, and every lane of
// the copy is clocked while the original's gates are closed. We compare result_valid in every
// cycle and every lane's sum in the cycles where the pass queue reads it, that is while
// result_valid is high.
//
// sby proves this by k-induction with the invariants below. After a reset the original's lanes
// stop wherever the reset left them, while the copy's lanes keep running, so their pipelines
// and accumulators may differ until the first step of the next pass reaches the accumulator.
// clean_age counts the cycles since then.
module wge_gate_hold_miter (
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
    for (int j = 0; j < LANES; j++) begin
      assert (!original_valid || original_sums[j] == mutant_sums[j]);
    end
  end

`ifndef WGE_MAIN_ONLY
  // Invariants

  // Cycles since the first step after a reset reached the accumulators
  // Every lane takes that step, since the skip unit starts each pass after a reset in the
  // first half, so lane 3's flag stands for all of them.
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

  // Gate holds
  // Below 8 the changed hold is the original one with bit 3 set on odd counts. At an original
  // count of 0 it is one of the nine values of its cycle.
  logic [3:0] hold;
  logic [3:0] mutant_hold;

  assign hold = 4'(u_original.hold);
  assign mutant_hold = 4'(u_mutant.hold);

  function automatic logic hold_fits(input logic [3:0] original, input logic [3:0] changed);
    if (original == 4'd0) begin
      return changed == 4'd0 || changed == 4'd8 || changed == 4'd15 || changed == 4'd6 || changed == 4'd13
          || changed == 4'd4 || changed == 4'd11 || changed == 4'd2 || changed == 4'd9;
    end
    return original <= 4'd7 && changed == (original ^ {original[0], 3'd0});
  endfunction

  function automatic logic control_fits(input logic [7:0] control, input logic [3:0] hold);
    return (control[7:6] == 2'd0 || hold == 4'd7) && (control[5:4] == 2'd0 || hold >= 4'd6)
        && (!control[3] || hold >= 4'd5) && (!control[2] || hold >= 4'd4)
        && (!control[1] || hold >= 4'd3) && (!control[0] || hold >= 4'd2);
  endfunction

  function automatic logic l1_idle(input logic sign, input logic nan, input logic positive, input logic negative,
                                   input logic [6:0] significand);
    return !sign && !nan && !positive && !negative && significand == 7'd0;
  endfunction

  function automatic logic l2_idle(input logic sign, input logic nan, input logic positive, input logic negative,
                                   input logic [13:0] window);
    return !sign && !nan && !positive && !negative && window == 14'd0;
  endfunction

  // Until clean_age saturates the gates are held open by that first step
  always_comb begin
    assert (hold_fits(hold, mutant_hold));
    assert (clean_age <= 3'd4);
    assert (clean_age == 3'd0 || clean_age == 3'd4 || hold >= 4'd6 - 4'(clean_age));
  end

  `define WGE_CONTROL(lane) {lane.l1_first, lane.l1_last, lane.l2_first, lane.l2_last, lane.pass_done, lane.l4_valid, lane.l5_valid, lane.out_valid}
  `define WGE_LANE_EQUAL(name) (u_original.g_lane[j].u_lane.name == u_mutant.g_lane[j].u_lane.name)
  `define WGE_L1_IDLE(lane) l1_idle(lane.l1_sign, lane.l1_nan, lane.l1_positive_infinity, lane.l1_negative_infinity, lane.l1_significand)
  `define WGE_L2_IDLE(lane) l2_idle(lane.l2_sign, lane.l2_nan, lane.l2_positive_infinity, lane.l2_negative_infinity, lane.l2_window)

  // Each lane, equal in both copies once clean except the shift of a product that adds nothing
  for (genvar j = 0; j < LANES; j++) begin : g_check
    logic [7:0] original_control;
    logic [7:0] mutant_control;
    logic       l1_equal;
    logic       l2_equal;
    logic       sum_equal;
    logic       l4_equal;
    logic       l5_equal;

    assign original_control = `WGE_CONTROL(u_original.g_lane[j].u_lane);
    assign mutant_control = `WGE_CONTROL(u_mutant.g_lane[j].u_lane);

    assign l1_equal = `WGE_LANE_EQUAL(l1_sign) && `WGE_LANE_EQUAL(l1_nan) && `WGE_LANE_EQUAL(l1_positive_infinity)
                   && `WGE_LANE_EQUAL(l1_negative_infinity) && `WGE_LANE_EQUAL(l1_significand)
                   && (`WGE_LANE_EQUAL(l1_shift) || u_original.g_lane[j].u_lane.l1_significand == 7'd0);
    assign l2_equal = `WGE_LANE_EQUAL(l2_sign) && `WGE_LANE_EQUAL(l2_nan) && `WGE_LANE_EQUAL(l2_positive_infinity)
                   && `WGE_LANE_EQUAL(l2_negative_infinity) && `WGE_LANE_EQUAL(l2_window)
                   && (`WGE_LANE_EQUAL(l2_byte) || u_original.g_lane[j].u_lane.l2_window == {14{u_original.g_lane[j].u_lane.l2_sign}});
    assign sum_equal = `WGE_LANE_EQUAL(accumulator) && `WGE_LANE_EQUAL(nan_flag)
                    && `WGE_LANE_EQUAL(positive_infinity_flag) && `WGE_LANE_EQUAL(negative_infinity_flag);
    assign l4_equal = `WGE_LANE_EQUAL(l4_sign) && `WGE_LANE_EQUAL(l4_negative) && `WGE_LANE_EQUAL(l4_nan)
                   && `WGE_LANE_EQUAL(l4_infinite) && `WGE_LANE_EQUAL(l4_zero) && `WGE_LANE_EQUAL(l4_inverted)
                   && `WGE_LANE_EQUAL(l4_leading_zeros);
    assign l5_equal = `WGE_LANE_EQUAL(l5_sign) && `WGE_LANE_EQUAL(l5_body) && `WGE_LANE_EQUAL(l5_round_up);

    // Result stages of the original that hold what their inputs give, so that the copy's extra
    // clock edges load the same values
    logic l4_settled;
    logic l5_settled;
    logic out_settled;

    `define WGE_ORIGINAL(name) u_original.g_lane[j].u_lane.name

    assign l4_settled = `WGE_ORIGINAL(l4_sign) == (`WGE_ORIGINAL(positive_infinity_flag) | `WGE_ORIGINAL(negative_infinity_flag)
                                                  ? `WGE_ORIGINAL(negative_infinity_flag) : `WGE_ORIGINAL(sum_negative))
                     && `WGE_ORIGINAL(l4_negative) == `WGE_ORIGINAL(sum_negative)
                     && `WGE_ORIGINAL(l4_nan) == (`WGE_ORIGINAL(nan_flag)
                                                  | (`WGE_ORIGINAL(positive_infinity_flag) & `WGE_ORIGINAL(negative_infinity_flag)))
                     && `WGE_ORIGINAL(l4_infinite) == (`WGE_ORIGINAL(positive_infinity_flag) | `WGE_ORIGINAL(negative_infinity_flag))
                     && `WGE_ORIGINAL(l4_zero) == (`WGE_ORIGINAL(accumulator) == 56'd0)
                     && `WGE_ORIGINAL(l4_inverted) == `WGE_ORIGINAL(inverted)
                     && `WGE_ORIGINAL(l4_leading_zeros) == `WGE_ORIGINAL(leading_zeros);
    assign l5_settled = `WGE_ORIGINAL(l5_sign) == `WGE_ORIGINAL(result_sign) && `WGE_ORIGINAL(l5_body) == `WGE_ORIGINAL(result_body)
                     && `WGE_ORIGINAL(l5_round_up) == `WGE_ORIGINAL(result_round_up);
    assign out_settled = `WGE_ORIGINAL(out_sum) == {`WGE_ORIGINAL(l5_sign), `WGE_ORIGINAL(l5_body) + {30'd0, `WGE_ORIGINAL(l5_round_up)}};

    // Lanes 0 and 1 take both halves of a block and the others the first half alone, so the
    // others run lane 3's controls and lanes 0 and 1 run lane 0's, which include lane 3's
    always_comb begin
      if (LANES + j < 8) begin
        assert (original_control == `WGE_CONTROL(u_original.g_lane[0].u_lane));
      end else begin
        assert (original_control == `WGE_CONTROL(u_original.g_lane[3].u_lane));
      end
      assert ((original_control | `WGE_CONTROL(u_original.g_lane[0].u_lane)) == `WGE_CONTROL(u_original.g_lane[0].u_lane));
    end

    always_comb begin
      assert (original_control == mutant_control);
      assert (control_fits(original_control, hold));
      assert (clean_age == 3'd0 || (l1_equal && l2_equal && sum_equal));
      assert (clean_age < 3'd2 || l4_equal);
      assert (clean_age < 3'd3 || l5_equal);
      assert (clean_age < 3'd4 || `WGE_LANE_EQUAL(out_sum));
      assert (clean_age == 3'd0 || hold == 4'd7
              || (`WGE_L1_IDLE(u_original.g_lane[j].u_lane) && `WGE_L1_IDLE(u_mutant.g_lane[j].u_lane)));
      assert (clean_age == 3'd0 || hold >= 4'd6
              || (`WGE_L2_IDLE(u_original.g_lane[j].u_lane) && `WGE_L2_IDLE(u_mutant.g_lane[j].u_lane)));
      assert (!u_original.g_lane[3].u_lane.l1_first || l1_equal);
      assert (!u_original.g_lane[3].u_lane.l2_first || (l1_equal && l2_equal));
      assert (clean_age == 3'd0 || hold >= 4'd5 || l4_settled);
      assert (clean_age == 3'd0 || hold >= 4'd4 || l5_settled);
      assert (clean_age == 3'd0 || hold >= 4'd3 || out_settled);
    end
  end

  // No result before the lanes are clean: the skip unit starts every pass after a reset with a
  // first step in the first half, which every lane takes
  logic [7:0] control_0;
  logic [7:0] control_3;
  logic       first_ahead;

  assign control_0 = `WGE_CONTROL(u_original.g_lane[0].u_lane);
  assign control_3 = `WGE_CONTROL(u_original.g_lane[3].u_lane);
  assign first_ahead = (step_valid && step_first && !step_half) || u_original.g_lane[3].u_lane.l1_first
                    || u_original.g_lane[3].u_lane.l2_first;

  always_comb begin
    assert (!control_0[0] || clean_age == 3'd4);
    assert (!control_0[1] || clean_age >= 3'd3);
    assert (!control_0[2] || clean_age >= 3'd2);
    assert (!control_0[3] || clean_age >= 3'd1);
    assert (clean_age != 3'd0 || !step_valid || first_ahead);
    assert (clean_age != 3'd0 || !control_0[4] || u_original.g_lane[3].u_lane.l2_first);
    assert (clean_age != 3'd0 || !control_0[6] || u_original.g_lane[3].u_lane.l1_first
            || u_original.g_lane[3].u_lane.l2_first);
    assert (clean_age != 3'd0 || first_ahead
            || (!step_valid && control_0 == 8'd0 && control_3 == 8'd0
                && (!u_skip.active || (u_skip.first && !u_skip.half))));
  end

`endif

`ifdef WGE_REACH
  // The copies do differ: the holds, and a sum outside result_valid
  always_comb begin
    cover (u_original.hold == '0 && u_mutant.hold != '0);
    cover (!original_valid && original_sums[4] != mutant_sums[4]);
    cover (original_valid && original_sums[5] != 32'd0);
  end
`endif

endmodule
