// Miter of the run decoder and the skip unit behind it against a copy whose decoder the run
// script has changed in its choice of a row's first nonempty block. Every input comes from a
// flop on clk, as in the partition, all registers start at zero, and the reset is free.
//
// The inputs obey what the partition's other units guarantee. Row control sends a claim only
// while the decoder is ready and never while a stolen row is arriving, and a claimed row has
// one to eight column words. The column reader grants only a requested read. Stolen words come
// only after a request, which row control makes with the decoder idle and no row offered, and
// they stop at the word marked last.
//
// We compare every output of both pairs in every cycle, except the offered row's first block
// and its mask, which the skip unit reads only when it takes the row, so these are compared
// while next_valid is high. The change shows only for a row with no step at all, which the
// decoder retires without offering it.
module wge_first_block_miter (
  input  logic                  reset_n_in,
  input  logic                  scan_en_in,
  input  logic                  claim_valid_in,
  input  logic [2:0]            claim_row_in,
  input  logic                  claim_parity_in,
  input  logic [3:0]            claim_words_in,
  input  logic                  remote_valid_in,
  input  logic                  remote_last_in,
  input  logic                  remote_parity_in,
  input  logic [63:0]           remote_data_in,
  input  logic                  read_grant_in,
  input  logic [63:0]           read_data_in,
  input  logic [1:0][7:0][31:0] grad_mask_in,
  input  logic                  credit_ok_in
);

  logic clk;

  wge_formal_clock u_clock (
    .clk (clk)
  );

  // Inputs from flops
  logic                  rst_n = 1'b0;
  logic                  scan_en = 1'b0;
  logic                  claim_valid = 1'b0;
  logic [2:0]            claim_row = '0;
  logic                  claim_parity = 1'b0;
  logic [3:0]            claim_words = '0;
  logic                  remote_valid = 1'b0;
  logic                  remote_last = 1'b0;
  logic                  remote_parity = 1'b0;
  logic [63:0]           remote_data = '0;
  logic                  read_grant = 1'b0;
  logic [63:0]           read_data = '0;
  logic [1:0][7:0][31:0] grad_mask = '0;
  logic                  credit_ok = 1'b0;

  always_ff @(posedge clk) begin
    rst_n <= reset_n_in;
    scan_en <= scan_en_in;
    claim_valid <= claim_valid_in;
    claim_row <= claim_row_in;
    claim_parity <= claim_parity_in;
    claim_words <= claim_words_in;
    remote_valid <= remote_valid_in;
    remote_last <= remote_last_in;
    remote_parity <= remote_parity_in;
    remote_data <= remote_data_in;
    read_grant <= read_grant_in;
    read_data <= read_data_in;
    grad_mask <= grad_mask_in;
    credit_ok <= credit_ok_in;
  end

  // Stolen row in arrival, from its first word to the one marked last
  logic receiving = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receiving <= 1'b0;
    end else if (remote_valid) begin
      receiving <= !remote_last;
    end
  end

  // Both pairs
  `define WGE_PAIR(name, decoder) \
    logic                  name``_ready; \
    logic                  name``_read_valid; \
    logic                  name``_read_parity; \
    logic [7:0]            name``_read_addr; \
    logic [1:0][31:0]      name``_slot_mask; \
    logic [1:0][31:0][7:0] name``_slot_values; \
    logic                  name``_next_valid; \
    logic                  name``_next_slot; \
    logic [2:0]            name``_next_row; \
    logic                  name``_next_parity; \
    logic                  name``_next_stolen; \
    logic [7:0]            name``_next_nonempty; \
    logic [2:0]            name``_next_first_block; \
    logic [31:0]           name``_next_first_mask; \
    logic [2:0]            name``_next_second_block; \
    logic [31:0]           name``_next_second_mask; \
    logic                  name``_take; \
    logic                  name``_summary_valid; \
    logic [2:0]            name``_summary_row; \
    logic                  name``_summary_parity; \
    logic                  name``_summary_stolen; \
    logic [7:0]            name``_summary_nonempty; \
    logic                  name``_grad_read; \
    logic                  name``_grad_read_parity; \
    logic [7:0]            name``_grad_read_addr; \
    logic                  name``_step_valid; \
    logic                  name``_step_first; \
    logic                  name``_step_last; \
    logic                  name``_step_half; \
    logic                  name``_step_parity; \
    logic [7:0]            name``_step_act; \
    logic                  name``_alloc_valid; \
    logic [2:0]            name``_alloc_row; \
    logic [2:0]            name``_alloc_block; \
    logic                  name``_alloc_parity; \
    logic                  name``_alloc_stolen; \
    logic                  name``_alloc_row_end; \
    decoder u_``name``_decoder ( \
      .clk               (clk), \
      .rst_n             (rst_n), \
      .scan_en           (scan_en), \
      .claim_valid       (claim_valid), \
      .claim_row         (claim_row), \
      .claim_parity      (claim_parity), \
      .claim_words       (claim_words), \
      .ready             (name``_ready), \
      .remote_valid      (remote_valid), \
      .remote_last       (remote_last), \
      .remote_parity     (remote_parity), \
      .remote_data       (remote_data), \
      .read_valid        (name``_read_valid), \
      .read_parity       (name``_read_parity), \
      .read_addr         (name``_read_addr), \
      .read_grant        (read_grant), \
      .read_data         (read_data), \
      .grad_mask         (grad_mask), \
      .slot_mask         (name``_slot_mask), \
      .slot_values       (name``_slot_values), \
      .next_valid        (name``_next_valid), \
      .next_slot         (name``_next_slot), \
      .next_row          (name``_next_row), \
      .next_parity       (name``_next_parity), \
      .next_stolen       (name``_next_stolen), \
      .next_nonempty     (name``_next_nonempty), \
      .next_first_block  (name``_next_first_block), \
      .next_first_mask   (name``_next_first_mask), \
      .next_second_block (name``_next_second_block), \
      .next_second_mask  (name``_next_second_mask), \
      .take              (name``_take), \
      .summary_valid     (name``_summary_valid), \
      .summary_row       (name``_summary_row), \
      .summary_parity    (name``_summary_parity), \
      .summary_stolen    (name``_summary_stolen), \
      .summary_nonempty  (name``_summary_nonempty) \
    ); \
    wge_skip_unit #( \
      .LANES (6) \
    ) u_``name``_skip ( \
      .clk               (clk), \
      .rst_n             (rst_n), \
      .next_valid        (name``_next_valid), \
      .next_slot         (name``_next_slot), \
      .next_row          (name``_next_row), \
      .next_parity       (name``_next_parity), \
      .next_stolen       (name``_next_stolen), \
      .next_nonempty     (name``_next_nonempty), \
      .next_first_block  (name``_next_first_block), \
      .next_first_mask   (name``_next_first_mask), \
      .next_second_block (name``_next_second_block), \
      .next_second_mask  (name``_next_second_mask), \
      .take              (name``_take), \
      .slot_mask         (name``_slot_mask), \
      .slot_values       (name``_slot_values), \
      .grad_mask         (grad_mask), \
      .credit_ok         (credit_ok), \
      .grad_read         (name``_grad_read), \
      .grad_read_parity  (name``_grad_read_parity), \
      .grad_read_addr    (name``_grad_read_addr), \
      .step_valid        (name``_step_valid), \
      .step_first        (name``_step_first), \
      .step_last         (name``_step_last), \
      .step_half         (name``_step_half), \
      .step_parity       (name``_step_parity), \
      .step_act          (name``_step_act), \
      .alloc_valid       (name``_alloc_valid), \
      .alloc_row         (name``_alloc_row), \
      .alloc_block       (name``_alloc_block), \
      .alloc_parity      (name``_alloc_parity), \
      .alloc_stolen      (name``_alloc_stolen), \
      .alloc_row_end     (name``_alloc_row_end) \
    );

  `WGE_PAIR(original, wge_run_decoder)
  `WGE_PAIR(mutant, wge_run_decoder_mutant)

  // What the other units guarantee
  always_comb begin
    assume (!claim_valid || (original_ready && !receiving && !remote_valid));
    assume (!claim_valid || (claim_words != 4'd0 && claim_words <= 4'd8));
    assume (!read_grant || original_read_valid);
    assume (!remote_valid || receiving || (!u_original_decoder.active && !original_next_valid));
  end

  // Main check
  `define WGE_SAME(name) (original_``name == mutant_``name)

  always_comb begin
    assert (`WGE_SAME(ready) && `WGE_SAME(read_valid) && `WGE_SAME(read_parity) && `WGE_SAME(read_addr));
    assert (`WGE_SAME(slot_mask) && `WGE_SAME(slot_values));
    assert (`WGE_SAME(next_valid) && `WGE_SAME(next_slot) && `WGE_SAME(next_row) && `WGE_SAME(next_parity)
            && `WGE_SAME(next_stolen) && `WGE_SAME(next_nonempty) && `WGE_SAME(next_second_block)
            && `WGE_SAME(next_second_mask));
    assert (!original_next_valid || (`WGE_SAME(next_first_block) && `WGE_SAME(next_first_mask)));
    assert (`WGE_SAME(summary_valid) && `WGE_SAME(summary_row) && `WGE_SAME(summary_parity)
            && `WGE_SAME(summary_stolen) && `WGE_SAME(summary_nonempty));
    assert (`WGE_SAME(take) && `WGE_SAME(grad_read) && `WGE_SAME(grad_read_parity) && `WGE_SAME(grad_read_addr));
    assert (`WGE_SAME(step_valid) && `WGE_SAME(step_first) && `WGE_SAME(step_last) && `WGE_SAME(step_half)
            && `WGE_SAME(step_parity) && `WGE_SAME(step_act));
    assert (`WGE_SAME(alloc_valid) && `WGE_SAME(alloc_row) && `WGE_SAME(alloc_block) && `WGE_SAME(alloc_parity)
            && `WGE_SAME(alloc_stolen) && `WGE_SAME(alloc_row_end));
  end

`ifndef WGE_MAIN_ONLY
  // Invariants

  // The decode pipeline runs only for a row in decode, and no row is offered meanwhile
  `define WGE_ORIGINAL(name) u_original_decoder.name

  logic granted_last;
  logic word_last;
  logic place_last;
  logic row_tail;

  assign granted_last = `WGE_ORIGINAL(granted) && `WGE_ORIGINAL(granted_last);
  assign word_last = `WGE_ORIGINAL(word_valid) && `WGE_ORIGINAL(word_last);
  assign place_last = `WGE_ORIGINAL(place_valid) && `WGE_ORIGINAL(place_last);
  assign row_tail = granted_last || word_last || place_last || `WGE_ORIGINAL(finish) || `WGE_ORIGINAL(found);

  always_comb begin
    assert (!(`WGE_ORIGINAL(reading) || `WGE_ORIGINAL(granted) || `WGE_ORIGINAL(word_valid)
              || `WGE_ORIGINAL(place_valid) || `WGE_ORIGINAL(finish) || `WGE_ORIGINAL(found))
            || `WGE_ORIGINAL(active));
    assert (!`WGE_ORIGINAL(active) || !original_next_valid);
    assert (!receiving || (`WGE_ORIGINAL(active) && `WGE_ORIGINAL(stolen)));
    assert (!`WGE_ORIGINAL(reading) || !`WGE_ORIGINAL(stolen));
    assert (!`WGE_ORIGINAL(granted) || !`WGE_ORIGINAL(stolen));
  end

  // Once the last word has arrived no word follows it down the pipeline
  always_comb begin
    assert (!row_tail || (!`WGE_ORIGINAL(reading) && !receiving));
    assert (!word_last || !`WGE_ORIGINAL(granted));
    assert (!place_last || (!`WGE_ORIGINAL(granted) && !`WGE_ORIGINAL(word_valid)));
    assert (!`WGE_ORIGINAL(finish) || (!`WGE_ORIGINAL(granted) && !`WGE_ORIGINAL(word_valid)
                                       && !`WGE_ORIGINAL(place_valid)));
    assert (!`WGE_ORIGINAL(found) || (!`WGE_ORIGINAL(granted) && !`WGE_ORIGINAL(word_valid)
                                      && !`WGE_ORIGINAL(place_valid) && !`WGE_ORIGINAL(finish)));
  end

  // Both decoders hold the same state but for the first block of a row with no step
  `define WGE_DECODER_SAME(name) (u_original_decoder.name == u_mutant_decoder.name)

  always_comb begin
    assert (`WGE_DECODER_SAME(active) && `WGE_DECODER_SAME(reading) && `WGE_DECODER_SAME(row)
            && `WGE_DECODER_SAME(parity) && `WGE_DECODER_SAME(stolen) && `WGE_DECODER_SAME(read_word)
            && `WGE_DECODER_SAME(read_words) && `WGE_DECODER_SAME(fill_slot));
    assert (`WGE_DECODER_SAME(granted) && `WGE_DECODER_SAME(granted_last) && `WGE_DECODER_SAME(word_valid)
            && `WGE_DECODER_SAME(word_last) && `WGE_DECODER_SAME(place_valid) && `WGE_DECODER_SAME(place_last)
            && `WGE_DECODER_SAME(finish) && `WGE_DECODER_SAME(found));
    assert (`WGE_DECODER_SAME(word) && `WGE_DECODER_SAME(place_entry) && `WGE_DECODER_SAME(place_offset)
            && `WGE_DECODER_SAME(place_value) && `WGE_DECODER_SAME(place_advance) && `WGE_DECODER_SAME(base));
    assert (`WGE_DECODER_SAME(found_nonempty) && `WGE_DECODER_SAME(found_second));
    assert (`WGE_ORIGINAL(found_nonempty) == 8'd0 || `WGE_DECODER_SAME(found_first));
  end

  // Both skip units hold the same state
  `define WGE_SKIP_SAME(name) (u_original_skip.name == u_mutant_skip.name)

  always_comb begin
    assert (`WGE_SKIP_SAME(active) && `WGE_SKIP_SAME(slot) && `WGE_SKIP_SAME(row) && `WGE_SKIP_SAME(parity)
            && `WGE_SKIP_SAME(stolen) && `WGE_SKIP_SAME(remaining) && `WGE_SKIP_SAME(block_mask)
            && `WGE_SKIP_SAME(block) && `WGE_SKIP_SAME(pending) && `WGE_SKIP_SAME(following_mask)
            && `WGE_SKIP_SAME(following_block) && `WGE_SKIP_SAME(half) && `WGE_SKIP_SAME(first)
            && `WGE_SKIP_SAME(single));
  end
`endif

`ifdef WGE_REACH
  // The copies do differ, in the first block kept for a row with no step
  always_comb begin
    cover (original_next_first_block != mutant_next_first_block);
    cover (original_next_valid && original_next_first_block == 3'd7 && original_take);
  end
`endif

endmodule
