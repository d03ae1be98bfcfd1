// Activation SRAMs and the victim's column reads. Each lent row keeps an entry by thief
// and its words are read one a cycle onto xo_col. The first word of the newest lend goes
// first, then a pending none answer, then the other lent words, and the decoder reads only
// in a free cycle, so the first word of a lend leaves two cycles after the grant. The
// loader writes ahead of all of them, but never into the buffer of a running chunk.
module wge_column_reader (
  input  logic        clk,
  input  logic        rst_n,

  // Loader writes
  input  logic        act_write,
  input  logic        write_parity,
  input  logic [7:0]  write_addr,
  input  logic [63:0] write_data,

  // Decoder reads
  input  logic        decode_read,
  input  logic        decode_parity,
  input  logic [7:0]  decode_addr,
  output logic        decode_grant,
  output logic [63:0] decode_data,

  // Lends and refusals
  input  logic        lend_valid,
  input  logic [2:0]  lend_thief,
  input  logic [2:0]  lend_row,
  input  logic        lend_parity,
  input  logic [3:0]  lend_chunk,
  input  logic [3:0]  lend_words,
  input  logic        none_valid,
  input  logic [2:0]  none_thief,

  // Column words out, before the pin register
  output logic        col_valid_next,
  output logic        col_none_next,
  output logic [2:0]  col_thief_next,
  output logic [2:0]  col_row_next,
  output logic [3:0]  col_chunk_next,
  output logic        col_last_next,
  output logic [63:0] col_data_next
);

  // Lent columns, one entry per thief
  logic [7:0]       entry_active;
  logic [7:0][2:0]  entry_row;
  logic [7:0]       entry_parity;
  logic [7:0][3:0]  entry_chunk;
  logic [7:0][2:0]  entry_word;
  logic [7:0][3:0]  entry_words;

  logic       fresh_valid;
  logic [2:0] fresh_thief;
  logic [7:0] none_pending;

  // Read slot choice
  logic       fresh_read;
  logic       other_read;
  logic [2:0] other_thief;
  logic       none_send;
  logic [2:0] none_send_thief;
  logic       read_issue;
  logic [2:0] remote_thief;
  logic       remote_parity;

  assign fresh_read = fresh_valid && entry_active[fresh_thief]
                      && !(act_write && write_parity == entry_parity[fresh_thief]);

  always_comb begin
    none_send = 1'b0;
    none_send_thief = 3'd0;
    for (int t = 7; t >= 0; t--) begin
      if (none_pending[t]) begin
        none_send = !fresh_read;
        none_send_thief = t[2:0];
      end
    end
  end

  always_comb begin
    other_read = 1'b0;
    other_thief = 3'd0;
    for (int t = 7; t >= 0; t--) begin
      if (entry_active[t] && !(act_write && write_parity == entry_parity[t])) begin
        other_read = !fresh_read && !none_send;
        other_thief = t[2:0];
      end
    end
  end

  assign read_issue = fresh_read || other_read;
  assign remote_thief = fresh_read ? fresh_thief : other_thief;
  assign remote_parity = entry_parity[remote_thief];

  logic remote_last;

  assign remote_last = {1'b0, entry_word[remote_thief]} == entry_words[remote_thief] - 4'd1;

  // Entry updates
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_active <= '0;
      fresh_valid <= 1'b0;
      none_pending <= '0;
    end else begin
      fresh_valid <= lend_valid;
      for (int t = 0; t < 8; t++) begin
        if (read_issue && remote_thief == t[2:0] && remote_last) begin
          entry_active[t] <= 1'b0;
        end
        if (lend_valid && lend_thief == t[2:0]) begin
          entry_active[t] <= 1'b1;
        end
        if (none_send && none_send_thief == t[2:0]) begin
          none_pending[t] <= 1'b0;
        end
        if (none_valid && none_thief == t[2:0]) begin
          none_pending[t] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    fresh_thief <= lend_thief;
    for (int t = 0; t < 8; t++) begin
      if (read_issue && remote_thief == t[2:0]) begin
        entry_word[t] <= entry_word[t] + 3'd1;
      end
      if (lend_valid && lend_thief == t[2:0]) begin
        entry_row[t] <= lend_row;
        entry_parity[t] <= lend_parity;
        entry_chunk[t] <= lend_chunk;
        entry_word[t] <= 3'd0;
        entry_words[t] <= lend_words;
      end
    end
  end

  // SRAM ports
  logic [1:0]       sram_ce;
  logic [1:0]       sram_we;
  logic [1:0][7:0]  sram_addr;
  logic [1:0][63:0] sram_rdata;
  logic [7:0]       remote_addr;

  assign remote_addr = {2'b00, entry_row[remote_thief], entry_word[remote_thief]};

  always_comb begin
    decode_grant = 1'b0;
    for (int p = 0; p < 2; p++) begin
      sram_ce[p] = 1'b0;
      sram_we[p] = 1'b0;
      sram_addr[p] = decode_addr;
      if (act_write && write_parity == p[0]) begin
        sram_ce[p] = 1'b1;
        sram_we[p] = 1'b1;
        sram_addr[p] = write_addr;
      end else if (read_issue && remote_parity == p[0]) begin
        sram_ce[p] = 1'b1;
        sram_addr[p] = remote_addr;
      end else if (decode_read && decode_parity == p[0]) begin
        sram_ce[p] = 1'b1;
        decode_grant = 1'b1;
      end
    end
  end

  wge_sram_256x64 u_act0 (
    .clk   (clk),
    .ce    (sram_ce[0]),
    .we    (sram_we[0]),
    .addr  (sram_addr[0]),
    .wdata (write_data),
    .rdata (sram_rdata[0])
  );

  wge_sram_256x64 u_act1 (
    .clk   (clk),
    .ce    (sram_ce[1]),
    .we    (sram_we[1]),
    .addr  (sram_addr[1]),
    .wdata (write_data),
    .rdata (sram_rdata[1])
  );

  // Read data
  logic decode_parity_read;
  logic remote_parity_read;

  always_ff @(posedge clk) begin
    decode_parity_read <= decode_parity;
    remote_parity_read <= remote_parity;
  end

  assign decode_data = sram_rdata[decode_parity_read];

  // Column word stage
  logic       slot_read;
  logic       slot_none;
  logic [2:0] slot_thief;
  logic [2:0] slot_row;
  logic [3:0] slot_chunk;
  logic       slot_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_read <= 1'b0;
      slot_none <= 1'b0;
    end else begin
      slot_read <= read_issue;
      slot_none <= none_send;
    end
  end

  always_ff @(posedge clk) begin
    slot_thief <= read_issue ? remote_thief : none_send_thief;
    slot_row <= entry_row[remote_thief];
    slot_chunk <= entry_chunk[remote_thief];
    slot_last <= remote_last;
  end

  assign col_valid_next = slot_read;
  assign col_none_next = slot_none;
  assign col_thief_next = slot_thief;
  assign col_row_next = slot_row;
  assign col_chunk_next = slot_chunk;
  assign col_last_next = slot_last;
  assign col_data_next = sram_rdata[remote_parity_read];

endmodule
