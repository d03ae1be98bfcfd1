// Row control. It keeps a context for each loaded chunk by parity, with the rows still
// queued, the rows not yet merged and the rows lent out, and it hands own rows to the
// decoder, lends rows to thieves, asks for work when idle and reports each finished chunk.
// A row waits while its previous chunk is still queued or lent, so the merges of a row stay
// in chunk order, and a row of tile t+2 waits until its tile t words have been sent.
module wge_row_control (
  input  logic                 clk,
  input  logic                 rst_n,

  // Loaded chunks
  input  logic                 chunk_end,
  input  logic [3:0]           chunk_end_chunk,
  input  logic [1:0][7:0][3:0] word_count,
  input  logic [1:0][7:0][5:0] value_count,
  output logic [1:0]           context_bank,

  // Decoder
  input  logic                 decoder_ready,
  output logic                 claim_valid,
  output logic [2:0]           claim_row,
  output logic                 claim_parity,
  output logic [3:0]           claim_words,
  input  logic                 summary_valid,
  input  logic [2:0]           summary_row,
  input  logic                 summary_parity,
  input  logic                 summary_stolen,
  input  logic [7:0]           summary_nonempty,

  // Merges issued
  input  logic                 local_done,
  input  logic                 local_done_parity,
  input  logic [2:0]           local_done_row,
  input  logic                 return_done,
  input  logic                 return_done_parity,
  input  logic [2:0]           return_done_row,

  // Steal service as victim
  input  logic                 request_valid,
  input  logic [2:0]           request_thief,
  output logic                 lend_valid,
  output logic [2:0]           lend_thief,
  output logic [2:0]           lend_row,
  output logic                 lend_parity,
  output logic [3:0]           lend_chunk,
  output logic [3:0]           lend_words,
  output logic                 none_valid,
  output logic [2:0]           none_thief,

  // Stolen work as thief
  input  logic                 steal_enable,
  input  logic                 column_valid,
  input  logic                 column_none,
  input  logic [2:0]           column_victim,
  input  logic [2:0]           column_row,
  input  logic [3:0]           column_chunk,
  input  logic                 column_last,
  output logic                 remote_valid,
  output logic [2:0]           held_victim,
  output logic [2:0]           held_row,
  output logic [3:0]           held_chunk,
  input  logic                 sender_finished,

  // Scheduler, before the pin register
  output logic [8:0]           work_next,
  output logic                 idle_next,
  output logic                 done_next,
  output logic                 request_next,

  // Write-back
  input  logic [1:0]           wb_tile,
  input  logic [7:0]           wb_sent,
  input  logic                 wb_tile_done,
  output logic [7:0]           row_final
);

  // Contexts by chunk parity
  logic [1:0]      context_valid;
  logic [1:0][3:0] context_chunk;
  logic [1:0][1:0] context_tile;
  logic [1:0][7:0] queued;
  logic [1:0][7:0] pending;
  logic [1:0][7:0] lent;
  logic            older;
  logic [1:0]      load_tile;
  logic [1:0]      closed_tiles;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      context_bank[p] = context_tile[p][0];
    end
  end

  // Older and newer context
  // The parity of the older context is kept in its own register, formed from the next
  // context state, since most of the row choices hang on it.
  logic       old_parity;
  logic       new_parity;
  logic       new_valid;

  assign new_parity = !old_parity;
  assign new_valid = context_valid == 2'b11;

  // Rows of tile t+2 wait for the write-back of tile t
  logic [1:0][7:0] blocked;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      blocked[p] = context_tile[p] == wb_tile + 2'd2 ? ~wb_sent : 8'd0;
    end
  end

  // Thief state
  logic requesting;
  logic holding;
  logic receiving;

  // Lend candidate, registered
  logic       candidate_valid;
  logic [2:0] candidate_row;
  logic       candidate_parity;

  // Claimable rows
  // A claim is registered before it reaches the decoder, which stays ready for it, and the
  // next claim waits until the decoder has taken it.
  logic [7:0] old_claimable;
  logic [7:0] new_claimable;
  logic       claim_old;
  logic [7:0] claim_rows;
  logic       claim_allowed;
  logic       claim_take;
  logic [2:0] claim_pick;
  logic       claim_pick_parity;

  assign old_claimable = context_valid[old_parity] ? queued[old_parity] & ~blocked[old_parity] : 8'd0;
  assign new_claimable = new_valid ? queued[new_parity] & ~queued[old_parity] & ~lent[old_parity] & ~blocked[new_parity] : 8'd0;
  assign claim_old = old_claimable != 8'd0;
  assign claim_rows = claim_old ? old_claimable : new_claimable;
  assign claim_allowed = decoder_ready && !claim_valid && !requesting && !receiving && !(request_valid && candidate_valid);

  always_comb begin
    claim_pick = 3'd0;
    for (int r = 7; r >= 0; r--) begin
      if (claim_rows[r]) begin
        claim_pick = r[2:0];
      end
    end
  end

  assign claim_take = claim_allowed && claim_rows != 8'd0;
  assign claim_pick_parity = claim_old ? old_parity : new_parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_valid <= 1'b0;
    end else begin
      claim_valid <= claim_take;
    end
  end

  always_ff @(posedge clk) begin
    claim_row <= claim_pick;
    claim_parity <= claim_pick_parity;
    claim_words <= word_count[claim_pick_parity][claim_pick];
  end

  // Lend candidate
  // The candidate is chosen a cycle ahead from the rows that stay lendable after this
  // cycle's claim and lend, so a request is answered straight from the register. A claim
  // waits in a cycle with a request for the candidate. A row that becomes lendable in the
  // meantime shows a cycle later, which is never unsafe.
  logic       lend_context;
  logic [7:0] lendable;
  logic [7:0] lend_rows;
  logic       lend_found;
  logic [2:0] lend_pick;

  assign lend_context = queued[old_parity] != 8'd0 || !new_valid ? old_parity : new_parity;

  always_comb begin
    lendable = context_valid[lend_context] ? queued[lend_context] & ~blocked[lend_context] & ~lent[0] & ~lent[1] : 8'd0;
    if (lend_context == new_parity) begin
      lendable = lendable & ~pending[old_parity];
    end
    lend_rows = lendable;
    if (claim_take && claim_pick_parity == lend_context) begin
      lend_rows[claim_pick] = 1'b0;
    end
    if (lend_valid) begin
      lend_rows[candidate_row] = 1'b0;
    end
    lend_found = lend_rows != 8'd0;
    lend_pick = 3'd0;
    for (int r = 0; r < 8; r++) begin
      if (lend_rows[r]) begin
        lend_pick = r[2:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= lend_found;
    end
  end

  always_ff @(posedge clk) begin
    candidate_row <= lend_pick;
    candidate_parity <= lend_context;
  end

  assign lend_valid = request_valid && candidate_valid;
  assign lend_thief = request_thief;
  assign lend_row = candidate_row;
  assign lend_parity = candidate_parity;
  assign lend_chunk = context_chunk[candidate_parity];
  assign lend_words = word_count[candidate_parity][candidate_row];
  assign none_valid = request_valid && !candidate_valid;
  assign none_thief = request_thief;

  // Queued work that may still be lent
  logic [8:0] work;

  always_comb begin
    work = 9'd0;
    for (int r = 0; r < 8; r++) begin
      work = work + (lendable[r] ? 9'(value_count[lend_context][r]) : 9'd0);
    end
  end

  // Rows finished
  logic [1:0][7:0] finished_rows;
  logic [1:0][7:0] returned_rows;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      finished_rows[p] = 8'd0;
      returned_rows[p] = 8'd0;
      if (local_done && local_done_parity == p[0]) begin
        finished_rows[p][local_done_row] = 1'b1;
      end
      if (summary_valid && !summary_stolen && summary_nonempty == 8'd0 && summary_parity == p[0]) begin
        finished_rows[p][summary_row] = 1'b1;
      end
      if (return_done && return_done_parity == p[0]) begin
        finished_rows[p][return_done_row] = 1'b1;
        returned_rows[p][return_done_row] = 1'b1;
      end
    end
  end

  // Chunk finished, in order
  logic chunk_done;

  assign chunk_done = context_valid[old_parity] && pending[old_parity] == 8'd0;

  // Contexts
  logic       end_parity;
  logic [7:0] end_rows;

  assign end_parity = chunk_end_chunk[0];

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      end_rows[r] = value_count[end_parity][r] != 6'd0;
    end
  end

  // Next context state
  logic [1:0] valid_next;
  logic       older_next;

  always_comb begin
    valid_next = context_valid;
    older_next = older;
    if (chunk_done) begin
      valid_next[old_parity] = 1'b0;
    end
    if (chunk_end) begin
      valid_next[end_parity] = 1'b1;
      older_next = context_valid[!end_parity] && !(chunk_done && old_parity == !end_parity) ? !end_parity : end_parity;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_valid <= 2'b00;
      older <= 1'b0;
      old_parity <= 1'b0;
    end else begin
      context_valid <= valid_next;
      older <= older_next;
      old_parity <= valid_next == 2'b11 ? older_next : valid_next[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued <= '0;
      pending <= '0;
      lent <= '0;
      load_tile <= 2'd0;
      closed_tiles <= 2'd0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        queued[p] <= queued[p]
                     & ~(claim_take && claim_pick_parity == p[0] ? 8'd1 << claim_pick : 8'd0)
                     & ~(lend_valid && candidate_parity == p[0] ? 8'd1 << candidate_row : 8'd0);
        pending[p] <= pending[p] & ~finished_rows[p];
        lent[p] <= (lent[p] | (lend_valid && candidate_parity == p[0] ? 8'd1 << candidate_row : 8'd0)) & ~returned_rows[p];
      end

      if (chunk_end) begin
        queued[end_parity] <= end_rows;
        pending[end_parity] <= end_rows;
        lent[end_parity] <= 8'd0;
        if (chunk_end_chunk == 4'd15) begin
          load_tile <= load_tile + 2'd1;
        end
      end

      closed_tiles <= closed_tiles + 2'(chunk_end && chunk_end_chunk == 4'd15) - 2'(wb_tile_done);
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_end) begin
      context_chunk[end_parity] <= chunk_end_chunk;
      context_tile[end_parity] <= load_tile;
    end
  end

  // Rows of the write-back tile with every merge issued
  always_comb begin
    row_final = closed_tiles != 2'd0 ? 8'hFF : 8'd0;
    for (int p = 0; p < 2; p++) begin
      if (context_valid[p] && context_tile[p] == wb_tile) begin
        row_final = row_final & ~pending[p];
      end
    end
  end

  // Thief
  logic idle;

  assign idle = !claim_old && new_claimable == 8'd0 && decoder_ready && !claim_valid && !holding && !requesting;
  assign remote_valid = column_valid && !column_none && (requesting || receiving);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      requesting <= 1'b0;
      holding <= 1'b0;
      receiving <= 1'b0;
    end else begin
      if (request_next) begin
        requesting <= 1'b1;
      end else if ((column_valid || column_none) && requesting) begin
        requesting <= 1'b0;
      end

      if (remote_valid && requesting) begin
        holding <= 1'b1;
      end else if (sender_finished) begin
        holding <= 1'b0;
      end

      if (remote_valid) begin
        receiving <= !column_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (remote_valid && requesting) begin
      held_victim <= column_victim;
      held_row <= column_row;
      held_chunk <= column_chunk;
    end
  end

  // Scheduler outputs
  always_ff @(posedge clk) begin
    work_next <= work;
  end

  assign idle_next = idle;
  assign done_next = chunk_done;
  assign request_next = idle && steal_enable;

  // A registered claim always finds the decoder ready
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!claim_valid || decoder_ready);
    end
  end

endmodule
