// Partial-sum bank. One 256-bit word per (row, block) in psum0 or psum1 by tile, merged by
// read, eight FP32 adds and write. Returned blocks from thieves are gathered quarter by quarter
// and merged ahead of local passes, which go ahead of write-back reads. A word whose written bit
// is clear reads as +0. A read waits while a merge into the same word is still on its way to the
// write, and never takes the cycle of a write to its bank.
module wge_psum_bank #(
  parameter int DEPTH = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // Local passes from the pass queue
  input  logic                         head_valid,
  input  logic [$clog2(DEPTH)-1:0]     head_index,
  input  logic [2:0]                   head_row,
  input  logic [2:0]                   head_block,
  input  logic                         head_parity,
  input  logic                         head_stolen,
  input  logic                         head_row_end,
  output logic                         head_take,
  input  logic [DEPTH-1:0][255:0]      entry_data,
  output logic                         merge_release,
  output logic [$clog2(DEPTH)-1:0]     merge_release_index,

  // Returned sums
  input  logic                         sum_valid,
  input  logic [2:0]                   sum_row,
  input  logic                         sum_parity,
  input  logic [4:0]                   sum_index,
  input  logic [63:0]                  sum_data,

  // Tile bank of each chunk parity
  input  logic [1:0]                   context_bank,

  // Write-back reads
  input  logic                         wb_read,
  input  logic                         wb_bank,
  input  logic [2:0]                   wb_row,
  input  logic [2:0]                   wb_block,
  output logic                         wb_grant,
  output logic                         wb_data_valid,
  output logic [255:0]                 wb_data,
  input  logic                         clear_valid,
  input  logic                         clear_bank,
  input  logic [2:0]                   clear_row,

  // Merges issued
  output logic                         local_done,
  output logic                         local_done_parity,
  output logic [2:0]                   local_done_row,
  output logic                         return_done,
  output logic                         return_done_parity,
  output logic [2:0]                   return_done_row
);

  // Adder latency, as in wge_fp32_add
  localparam int ADD_LATENCY = 4;
  localparam int WRITE_STAGE = 2 + ADD_LATENCY;
  localparam int RETURN_DEPTH = 2;
  localparam int RETURN_BITS = $clog2(RETURN_DEPTH);
  localparam int QUEUE_BITS = $clog2(DEPTH);
  localparam int INDEX_BITS = RETURN_BITS > QUEUE_BITS ? RETURN_BITS : QUEUE_BITS;

  // Returned quarters 0 to 2
  // A block's four quarters arrive in consecutive cycles with no other block in between, so
  // one block is gathered at a time.
  logic [2:0][63:0] staged;

  always_ff @(posedge clk) begin
    if (sum_valid && sum_index[1:0] != 2'd3) begin
      staged[sum_index[1:0]] <= sum_data;
    end
  end

  // Returned blocks, complete with their fourth quarter
  logic [RETURN_DEPTH-1:0][255:0] return_data;
  logic [RETURN_DEPTH-1:0][2:0]   return_row;
  logic [RETURN_DEPTH-1:0][2:0]   return_block;
  logic [RETURN_DEPTH-1:0]        return_parity;
  logic [RETURN_BITS-1:0]         return_push_pointer;
  logic [RETURN_BITS-1:0]         return_take_pointer;
  logic [RETURN_BITS:0]           return_used;
  logic [RETURN_BITS:0]           return_waiting;

  logic return_push;
  logic return_take;
  logic return_free;
  logic return_near;

  assign return_push = sum_valid && sum_index[1:0] == 2'd3;

  // Local merges wait from the arrival of a block's quarter 2 to that of its quarter 3. A
  // return then finds at most four cycles of local writes ahead of it, and its entry is free
  // before the block after next completes, which two entries cover.
  logic gathered_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gathered_half <= 1'b0;
    end else if (sum_valid) begin
      gathered_half <= sum_index[1:0] == 2'd2;
    end
  end

  assign return_near = (sum_valid && sum_index[1]) || gathered_half;

  always_ff @(posedge clk) begin
    if (return_push) begin
      return_data[return_push_pointer] <= {sum_data, staged[2], staged[1], staged[0]};
      return_row[return_push_pointer] <= sum_row;
      return_block[return_push_pointer] <= sum_index[4:2];
      return_parity[return_push_pointer] <= sum_parity;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_push_pointer <= '0;
      return_take_pointer <= '0;
      return_used <= '0;
      return_waiting <= '0;
    end else begin
      return_push_pointer <= return_push_pointer + RETURN_BITS'(return_push);
      return_take_pointer <= return_take_pointer + RETURN_BITS'(return_take);
      return_used <= return_used + (RETURN_BITS + 1)'(return_push) - (RETURN_BITS + 1)'(return_free);
      return_waiting <= return_waiting + (RETURN_BITS + 1)'(return_push) - (RETURN_BITS + 1)'(return_take);
    end
  end

  // Operations from their read to their write
  logic [WRITE_STAGE:0]                 op_valid;
  logic [WRITE_STAGE:0]                 op_merge;
  logic [2:0]                           op_return;
  logic [WRITE_STAGE:0]                 op_bank;
  logic [WRITE_STAGE:0][5:0]            op_addr;
  logic                                 op_written;
  logic [2:0][INDEX_BITS-1:0]           op_index;

  // Bank ports taken by a write in the next cycle
  logic [1:0] write_next;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      write_next[b] = op_valid[WRITE_STAGE-1] && op_merge[WRITE_STAGE-1] && op_bank[WRITE_STAGE-1] == b[0];
    end
  end

  function automatic logic in_flight(input logic bank, input logic [5:0] addr,
                                     input logic [WRITE_STAGE:0] valid, input logic [WRITE_STAGE:0] merge,
                                     input logic [WRITE_STAGE:0] banks, input logic [WRITE_STAGE:0][5:0] addrs);
    logic found;
    found = 1'b0;
    for (int j = 0; j < WRITE_STAGE; j++) begin
      found = found | (valid[j] && merge[j] && banks[j] == bank && addrs[j] == addr);
    end
    return found;
  endfunction

  // Candidates
  logic       return_bank;
  logic [5:0] return_addr;
  logic       local_bank;
  logic [5:0] local_addr;
  logic [5:0] wb_addr;
  logic       return_go;
  logic       local_go;
  logic       wb_go;

  assign return_bank = context_bank[return_parity[return_take_pointer]];
  assign return_addr = {return_row[return_take_pointer], return_block[return_take_pointer]};
  assign local_bank = context_bank[head_parity];
  assign local_addr = {head_row, head_block};
  assign wb_addr = {wb_row, wb_block};

  assign return_go = return_waiting != '0 && !write_next[return_bank]
                     && !in_flight(return_bank, return_addr, op_valid, op_merge, op_bank, op_addr);
  assign local_go = head_valid && !head_stolen && !return_near && !write_next[local_bank]
                    && !in_flight(local_bank, local_addr, op_valid, op_merge, op_bank, op_addr);
  assign wb_go = wb_read && !write_next[wb_bank]
                 && !in_flight(wb_bank, wb_addr, op_valid, op_merge, op_bank, op_addr);

  assign return_take = return_go;
  assign head_take = local_go && !return_go;
  assign wb_grant = wb_go && !return_go && !local_go;

  // Selected operation
  logic       select_valid;
  logic       select_bank;
  logic [5:0] select_addr;

  always_comb begin
    select_valid = return_go || local_go || wb_go;
    if (return_go) begin
      select_bank = return_bank;
      select_addr = return_addr;
    end else if (local_go) begin
      select_bank = local_bank;
      select_addr = local_addr;
    end else begin
      select_bank = wb_bank;
      select_addr = wb_addr;
    end
  end

  // Written bits by tile bank
  // A merge sets its bit as its read leaves, a cycle after the select, which keeps the
  // 128-bit lookup off the select path. A later merge into the same word waits for the write
  // anyway, so it always sees the bit set.
  logic [1:0][63:0] written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
    end else begin
      if (clear_valid) begin
        written[clear_bank][8 * clear_row +: 8] <= 8'd0;
      end
      if (op_valid[0] && op_merge[0]) begin
        written[op_bank[0]][op_addr[0]] <= 1'b1;
      end
    end
  end

  // Pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= '0;
    end else begin
      op_valid <= {op_valid[WRITE_STAGE-1:0], select_valid};
    end
  end

  always_ff @(posedge clk) begin
    op_merge <= {op_merge[WRITE_STAGE-1:0], return_go || local_go};
    op_return <= {op_return[1:0], return_go};
    op_bank <= {op_bank[WRITE_STAGE-1:0], select_bank};
    op_addr <= {op_addr[WRITE_STAGE-1:0], select_addr};
    op_written <= written[op_bank[0]][op_addr[0]];
    op_index <= {op_index[1:0], return_go ? INDEX_BITS'(return_take_pointer) : INDEX_BITS'(head_index)};
  end

  // Merge issue events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_done <= 1'b0;
      return_done <= 1'b0;
    end else begin
      local_done <= head_take && head_row_end;
      return_done <= return_take && return_block[return_take_pointer] == 3'd7;
    end
  end

  always_ff @(posedge clk) begin
    local_done_parity <= head_parity;
    local_done_row <= head_row;
    return_done_parity <= return_parity[return_take_pointer];
    return_done_row <= return_row[return_take_pointer];
  end

  // SRAM ports
  logic [1:0]        sram_ce;
  logic [1:0]        sram_we;
  logic [1:0][5:0]   sram_addr;
  logic [1:0][255:0] sram_rdata;
  logic [255:0]      sum_word;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      sram_ce[b] = 1'b0;
      sram_we[b] = 1'b0;
      sram_addr[b] = op_addr[0];
      if (op_valid[WRITE_STAGE] && op_merge[WRITE_STAGE] && op_bank[WRITE_STAGE] == b[0]) begin
        sram_ce[b] = 1'b1;
        sram_we[b] = 1'b1;
        sram_addr[b] = op_addr[WRITE_STAGE];
      end else if (op_valid[0] && op_bank[0] == b[0]) begin
        sram_ce[b] = 1'b1;
      end
    end
  end

  wge_sram_64x256 u_psum0 (
    .clk   (clk),
    .ce    (sram_ce[0]),
    .we    (sram_we[0]),
    .addr  (sram_addr[0]),
    .wdata (sum_word),
    .rdata (sram_rdata[0])
  );

  wge_sram_64x256 u_psum1 (
    .clk   (clk),
    .ce    (sram_ce[1]),
    .we    (sram_we[1]),
    .addr  (sram_addr[1]),
    .wdata (sum_word),
    .rdata (sram_rdata[1])
  );

  // Read data and adder operands by FP32 column
  // Each column registers its own copy of the selects, since one flop would drive the 256
  // multiplexers of a whole word. The keep attribute stops synthesis from merging the copies.
  logic [255:0] read_word;
  logic [255:0] old_word;
  logic [255:0] addend;

  for (genvar i = 0; i < 8; i++) begin : g_column
    logic                  column_bank;
    logic                  column_written;
    logic                  column_return;
    logic [INDEX_BITS-1:0] column_index;

    (* keep *) always_ff @(posedge clk) begin
      column_bank <= op_bank[0];
      column_written <= op_written;
      column_return <= op_return[1];
      column_index <= op_index[1];
    end

    always_ff @(posedge clk) begin
      read_word[32 * i +: 32] <= sram_rdata[column_bank][32 * i +: 32];
    end

    assign old_word[32 * i +: 32] = column_written ? read_word[32 * i +: 32] : 32'd0;
    assign addend[32 * i +: 32] = column_return ? return_data[column_index[RETURN_BITS-1:0]][32 * i +: 32]
                                                : entry_data[column_index[QUEUE_BITS-1:0]][32 * i +: 32];
  end

  assign merge_release = op_valid[2] && op_merge[2] && !op_return[2];
  assign merge_release_index = op_index[2][QUEUE_BITS-1:0];
  assign return_free = op_valid[2] && op_return[2];

  assign wb_data_valid = op_valid[2] && !op_merge[2];
  assign wb_data = old_word;

  // Adders behind their clock gate
  logic add_enable;
  logic add_clk;

  assign add_enable = !rst_n || (op_valid[WRITE_STAGE:2] & op_merge[WRITE_STAGE:2]) != '0;

  wge_clock_gate u_add_gate (
    .clk         (clk),
    .enable      (add_enable),
    .test_enable (scan_en),
    .gated_clk   (add_clk)
  );

  logic [7:0] add_valid;

  for (genvar i = 0; i < 8; i++) begin : g_adder
    wge_fp32_add u_add (
      .clk       (add_clk),
      .rst_n     (rst_n),
      .in_valid  (op_valid[2] && op_merge[2]),
      .in_a      (old_word[32 * i +: 32]),
      .in_b      (addend[32 * i +: 32]),
      .out_valid (add_valid[i]),
      .out_sum   (sum_word[32 * i +: 32])
    );
  end

  // The adders must deliver in the write cycle, and the returned blocks must never overflow
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (add_valid == {8{op_valid[WRITE_STAGE] && op_merge[WRITE_STAGE]}});
      assert (!(return_push && !return_free && return_used == (RETURN_BITS + 1)'(RETURN_DEPTH)));
    end
  end

endmodule
