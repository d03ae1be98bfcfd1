// Bound on the returned blocks waiting at the partial-sum bank. With returned sums delivered
// as the top delivers them, at most one block waits for its merge, so the second bit of
// return_waiting never rises. A block that followed the one before with no idle cycle could
// find it still waiting, so the bound holds inside the engine and not for every input that
// the partition's ports allow.
//
// The returned words arrive as wge_sum_path sends them through the partition's pin register:
// four quarters of one block in consecutive cycles, then at least one cycle without a word,
// since the path drops its route for a cycle after each block. The other inputs are free but
// for what row control guarantees. A local pass never names a row whose returned block is
// arriving or waiting, since a row is lent only once its earlier chunks have issued their
// merges, and its next chunk is claimed only after its block 7 has been taken. Blocks that
// follow each other name different words, and a chunk parity keeps its tile bank while one of
// its blocks is arriving or waiting.
//
// Data paths are cut out: the partial-sum macros, the adders and their clock gate are open
// stand-ins whose outputs are free, so the check holds for any data they give.
module wge_return_bound (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start_in,
  input  logic [2:0]           start_row_in,
  input  logic                 start_parity_in,
  input  logic [2:0]           start_block_in,
  input  logic [63:0]          sum_data,
  input  logic                 head_valid,
  input  logic [1:0]           head_index,
  input  logic [2:0]           head_row,
  input  logic [2:0]           head_block,
  input  logic                 head_parity,
  input  logic                 head_stolen,
  input  logic                 head_row_end,
  input  logic [3:0][255:0]    entry_data,
  input  logic [1:0]           context_bank,
  input  logic                 wb_read,
  input  logic                 wb_bank,
  input  logic [2:0]           wb_row,
  input  logic [2:0]           wb_block,
  input  logic                 clear_valid,
  input  logic                 clear_bank,
  input  logic [2:0]           clear_row
);

  // Returned words, one block at a time
  logic [2:0] phase = 3'd0;
  logic [2:0] block_row = '0;
  logic       block_parity = 1'b0;
  logic [2:0] block_index = '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 3'd0;
    end else if (phase != 3'd0) begin
      phase <= phase == 3'd4 ? 3'd0 : phase + 3'd1;
    end else if (start_in) begin
      phase <= 3'd1;
    end
    if (phase == 3'd0) begin
      block_row <= start_row_in;
      block_parity <= start_parity_in;
      block_index <= start_block_in;
    end
  end

  logic       sum_valid;
  logic [4:0] sum_index;

  assign sum_valid = phase != 3'd0;
  assign sum_index = {block_index, 2'(phase - 3'd1)};

  wge_psum_bank #(
    .DEPTH (4)
  ) u_psum (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .head_valid          (head_valid),
    .head_index          (head_index),
    .head_row            (head_row),
    .head_block          (head_block),
    .head_parity         (head_parity),
    .head_stolen         (head_stolen),
    .head_row_end        (head_row_end),
    .head_take           (),
    .entry_data          (entry_data),
    .merge_release       (),
    .merge_release_index (),
    .sum_valid           (sum_valid),
    .sum_row             (block_row),
    .sum_parity          (block_parity),
    .sum_index           (sum_index),
    .sum_data            (sum_data),
    .context_bank        (context_bank),
    .wb_read             (wb_read),
    .wb_bank             (wb_bank),
    .wb_row              (wb_row),
    .wb_block            (wb_block),
    .wb_grant            (),
    .wb_data_valid       (),
    .wb_data             (),
    .clear_valid         (clear_valid),
    .clear_bank          (clear_bank),
    .clear_row           (clear_row),
    .local_done          (),
    .local_done_parity   (),
    .local_done_row      (),
    .return_done         (),
    .return_done_parity  (),
    .return_done_row     ()
  );

  // Returned blocks in the bank
  logic [1:0] waiting;
  logic       first_waiting;
  logic       second_waiting;
  logic       first_parity;
  logic       second_parity;
  logic [2:0] first_row;
  logic [2:0] second_row;

  assign waiting = 2'(u_psum.return_waiting);
  assign first_waiting = waiting != 2'd0;
  assign second_waiting = waiting == 2'd2;
  assign first_parity = u_psum.return_parity[u_psum.return_take_pointer];
  assign second_parity = u_psum.return_parity[!u_psum.return_take_pointer];
  assign first_row = u_psum.return_row[u_psum.return_take_pointer];
  assign second_row = u_psum.return_row[!u_psum.return_take_pointer];

  // Words of the last two blocks pushed, by tile bank
  logic [1:0][6:0] pushed = '0;
  logic [1:0]      pushed_valid = '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pushed_valid <= '0;
    end else if (u_psum.return_push) begin
      pushed <= {pushed[0], context_bank[block_parity], block_row, block_index};
      pushed_valid <= {pushed_valid[0], 1'b1};
    end
  end

  // Tile banks as last seen
  logic [1:0] last_bank = '0;

  always_ff @(posedge clk) begin
    last_bank <= context_bank;
  end

  // What row control guarantees
  logic local_head;
  logic busy_parity [2];

  assign local_head = head_valid && !head_stolen;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      busy_parity[p] = (sum_valid && block_parity == p[0]) || (first_waiting && first_parity == p[0])
                       || (second_waiting && second_parity == p[0]);
    end
  end

  always_comb begin
    assume (!(local_head && sum_valid && context_bank[head_parity] == context_bank[block_parity]
              && head_row == block_row));
    assume (!(local_head && first_waiting && context_bank[head_parity] == context_bank[first_parity]
              && head_row == first_row));
    assume (!(local_head && second_waiting && context_bank[head_parity] == context_bank[second_parity]
              && head_row == second_row));
    for (int i = 0; i < 2; i++) begin
      assume (!(phase == 3'd1 && pushed_valid[i] && {context_bank[block_parity], block_row, block_index} == pushed[i]));
    end
    for (int p = 0; p < 2; p++) begin
      assume (!busy_parity[p] || context_bank[p] == last_bank[p]);
    end
  end

  // Cycles since the last push
  logic [2:0] since_push = 3'd7;

  always_ff @(posedge clk) begin
    if (u_psum.return_push) begin
      since_push <= 3'd1;
    end else if (since_push != 3'd7) begin
      since_push <= since_push + 3'd1;
    end
  end

  // Main check
  always_comb begin
    assert (waiting <= 2'd1);
  end

`ifndef WGE_MAIN_ONLY
  // A block waits at most five cycles, and its entry is used until its read has left
  logic [2:0] returns_reading;

  assign returns_reading = 3'(u_psum.op_valid[0] && u_psum.op_return[0]) + 3'(u_psum.op_valid[1] && u_psum.op_return[1])
                         + 3'(u_psum.op_valid[2] && u_psum.op_return[2]);

  always_comb begin
    assert (u_psum.return_push_pointer == (u_psum.return_take_pointer ^ waiting[0]));
    assert (!first_waiting || since_push <= 3'd5);
    assert (3'(u_psum.return_used) == 3'(waiting) + returns_reading);
    assert (u_psum.return_used <= 2'd2);
  end
`endif

`ifdef WGE_REACH
  // Returns do wait, up to the four cycles of local writes that the bank allows ahead of them
  always_comb begin
    cover (rst_n && first_waiting && !u_psum.return_go && since_push == 3'd4);
    cover (rst_n && first_waiting && u_psum.return_push && u_psum.return_go && since_push == 3'd5);
  end
`endif

endmodule
