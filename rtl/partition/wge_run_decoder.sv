// Run decoder. It reads the column words of a claimed row from the activation SRAM, or
// takes them from xi_col for a stolen row, and spreads the entries into the free row slot
// as a 32-bit explicit mask and 32 values, about one word a cycle. When the last word has
// landed it forms the block masks of the row against the chunk's gradient masks and offers
// the row to the skip unit, which takes it while the other slot runs. A row with no step
// at all is retired here and never reaches the skip unit.
module wge_run_decoder (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Claims of own rows
  input  logic                      claim_valid,
  input  logic [2:0]                claim_row,
  input  logic                      claim_parity,
  input  logic [3:0]                claim_words,
  output logic                      ready,

  // Words of a stolen row
  input  logic                      remote_valid,
  input  logic                      remote_last,
  input  logic                      remote_parity,
  input  logic [63:0]               remote_data,

  // Activation SRAM reads
  output logic                      read_valid,
  output logic                      read_parity,
  output logic [7:0]                read_addr,
  input  logic                      read_grant,
  input  logic [63:0]               read_data,

  input  logic [1:0][7:0][31:0]     grad_mask,

  // Row slots
  output logic [1:0][31:0]          slot_mask,
  output logic [1:0][31:0][7:0]     slot_values,

  // Row offered to the skip unit
  output logic                      next_valid,
  output logic                      next_slot,
  output logic [2:0]                next_row,
  output logic                      next_parity,
  output logic                      next_stolen,
  output logic [7:0]                next_nonempty,
  output logic [2:0]                next_first_block,
  output logic [31:0]               next_first_mask,
  output logic [2:0]                next_second_block,
  output logic [31:0]               next_second_mask,
  input  logic                      take,

  // Decoded rows
  output logic                      summary_valid,
  output logic [2:0]                summary_row,
  output logic                      summary_parity,
  output logic                      summary_stolen,
  output logic [7:0]                summary_nonempty
);

  // Row in decode
  logic       active;
  logic       reading;
  logic [2:0] row;
  logic       parity;
  logic       stolen;
  logic [2:0] read_word;
  logic [3:0] read_words;
  logic       fill_slot;

  logic start_local;
  logic start_remote;
  logic start;
  logic read_done;

  assign ready = !active && !next_valid;
  assign start_local = claim_valid && ready;
  assign start_remote = remote_valid && !active;
  assign start = start_local || start_remote;

  assign read_valid = reading;
  assign read_parity = parity;
  assign read_addr = {2'b00, row, read_word};
  assign read_done = read_grant && {1'b0, read_word} == read_words - 4'd1;

  // Block masks of the finished row, the blocks found in one cycle and their masks picked in the next
  logic [7:0][31:0] block_mask;
  logic [7:0]       block_nonempty;
  logic [2:0]       first_block;
  logic [2:0]       second_block;
  logic [7:0]       after_first;
  logic [7:0]       found_nonempty;
  logic [2:0]       found_first;
  logic [2:0]       found_second;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      block_mask[k] = slot_mask[fill_slot] & grad_mask[parity][k];
      block_nonempty[k] = |block_mask[k];
    end
    first_block = 3'd0;
    for (int k = 7; k >= 0; k--) begin
      if (block_nonempty[k]) begin
        first_block = k[2:0];
      end
    end
    after_first = block_nonempty & ~(8'd1 << first_block);
    second_block = 3'd0;
    for (int k = 7; k >= 0; k--) begin
      if (after_first[k]) begin
        second_block = k[2:0];
      end
    end
  end

  // Pipeline flags
  logic granted;
  logic granted_last;
  logic word_valid;
  logic word_last;
  logic place_valid;
  logic place_last;
  logic finish;
  logic found;
  logic arrive;
  logic arrive_last;

  assign arrive = granted || remote_valid;
  assign arrive_last = granted ? granted_last : remote_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      reading <= 1'b0;
      granted <= 1'b0;
      word_valid <= 1'b0;
      place_valid <= 1'b0;
      finish <= 1'b0;
      found <= 1'b0;
      next_valid <= 1'b0;
      fill_slot <= 1'b0;
    end else begin
      granted <= read_grant;
      word_valid <= arrive;
      place_valid <= word_valid;
      finish <= place_valid && place_last;
      found <= finish;

      if (start_local) begin
        reading <= 1'b1;
      end else if (read_done) begin
        reading <= 1'b0;
      end

      if (start) begin
        active <= 1'b1;
      end else if (found) begin
        active <= 1'b0;
      end

      if (found && found_nonempty != 8'd0) begin
        next_valid <= 1'b1;
      end else if (take) begin
        next_valid <= 1'b0;
        fill_slot <= !fill_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    granted_last <= read_done;
    word_last <= arrive_last;
    place_last <= word_last;
    if (start_local) begin
      row <= claim_row;
      parity <= claim_parity;
      stolen <= 1'b0;
      read_word <= 3'd0;
      read_words <= claim_words;
    end else if (start_remote) begin
      row <= 3'd0;
      parity <= remote_parity;
      stolen <= 1'b1;
    end else if (read_grant) begin
      read_word <= read_word + 3'd1;
    end
  end

  // Gated datapath clock
  logic decode_enable;
  logic decode_clk;

  assign decode_enable = !rst_n || start || arrive || word_valid || place_valid || finish || found;

  wge_clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (decode_enable),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  // Word register
  logic [63:0] word;

  always_ff @(posedge decode_clk) begin
    if (arrive) begin
      word <= granted ? read_data : remote_data;
    end
  end

  // Entry offsets within the word
  logic [3:0]      entry_valid;
  logic [3:0][4:0] entry_run;
  logic [3:0][7:0] entry_value;
  logic [3:0][6:0] entry_offset;
  logic [6:0]      word_advance;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      entry_valid[e] = word[16 * e + 15];
      entry_run[e] = word[16 * e + 9 +: 5];
      entry_value[e] = word[16 * e +: 8];
    end
    for (int e = 0; e < 4; e++) begin
      entry_offset[e] = 7'(e);
      for (int f = 0; f <= e; f++) begin
        entry_offset[e] = entry_offset[e] + 7'(entry_run[f]);
      end
    end
    word_advance = 7'd0;
    for (int e = 0; e < 4; e++) begin
      if (entry_valid[e]) begin
        word_advance = entry_offset[e] + 7'd1;
      end
    end
  end

  logic [3:0]      place_entry;
  logic [3:0][6:0] place_offset;
  logic [3:0][7:0] place_value;
  logic [6:0]      place_advance;

  always_ff @(posedge decode_clk) begin
    if (word_valid) begin
      place_entry <= entry_valid;
      place_offset <= entry_offset;
      place_value <= entry_value;
      place_advance <= word_advance;
    end
  end

  // Positions of the entries
  logic [7:0]      base;
  logic [3:0][8:0] place_position;
  logic [3:0]      place_hit;
  logic [8:0]      base_sum;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      place_position[e] = 9'(base) + 9'(place_offset[e]);
      place_hit[e] = place_entry[e] && place_position[e] < 9'd32;
    end
    base_sum = 9'(base) + 9'(place_advance);
  end

  always_ff @(posedge decode_clk) begin
    if (start) begin
      base <= 8'd0;
    end else if (place_valid) begin
      base <= base_sum[8] ? 8'hFF : base_sum[7:0];
    end
  end

  // Slot writes
  always_ff @(posedge decode_clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int x = 0; x < 32; x++) begin
        if (start && fill_slot == s[0]) begin
          slot_mask[s][x] <= 1'b0;
        end else if (place_valid && fill_slot == s[0]) begin
          for (int e = 0; e < 4; e++) begin
            if (place_hit[e] && place_position[e][4:0] == x[4:0]) begin
              slot_mask[s][x] <= 1'b1;
              slot_values[s][x] <= place_value[e];
            end
          end
        end
      end
    end
  end

  always_ff @(posedge decode_clk) begin
    if (finish) begin
      found_nonempty <= block_nonempty;
      found_first <= first_block;
      found_second <= second_block;
    end
  end

  always_ff @(posedge decode_clk) begin
    if (found) begin
      next_row <= row;
      next_parity <= parity;
      next_stolen <= stolen;
      next_nonempty <= found_nonempty;
      next_first_block <= found_first;
      next_first_mask <= block_mask[found_first];
      next_second_block <= found_second;
      next_second_mask <= block_mask[found_second];
    end
  end

  assign next_slot = fill_slot;

  // Row summaries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      summary_valid <= 1'b0;
    end else begin
      summary_valid <= found;
    end
  end

  always_ff @(posedge clk) begin
    summary_row <= row;
    summary_parity <= parity;
    summary_stolen <= stolen;
    summary_nonempty <= found_nonempty;
  end

endmodule
