// dW write-back at the east end of the spine. Each partition's words land in two beat slots,
// one quarter at a time, which hold the eight words that its credits allow. Full slots are
// picked in round robin over partitions into a two-entry queue of slot pointers, and the output
// registers load the slot at the head of that queue whenever one of them is empty. A slot
// keeps its data until an output register has taken it, and only then does its partition get
// its four credits back, one a cycle. Partitions west of the centre reach the slots, and take
// back their credits, through one more register stage. Two output registers are written in turn
// while empty and read in turn onto the dW stream, so out_ready steers only a few flops.
module wge_writeback (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [7:0]       xo_wb_valid,
  input  logic [7:0][2:0]  xo_wb_row,
  input  logic [7:0][4:0]  xo_wb_index,
  input  logic [7:0][63:0] xo_wb_data,
  output logic [7:0]       xi_wb_credit,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [255:0]     out_data,
  output logic [8:0]       out_index,
  output logic             out_last,
  output logic             beat_sent,
  output logic             tile_sent
);

  localparam logic [7:0] FAR = 8'b0011_0011;

  logic [7:0]       word_valid;
  logic [7:0][2:0]  word_row;
  logic [7:0][4:0]  word_index;
  logic [7:0][63:0] word_data;
  logic [7:0]       far_valid;
  logic [7:0][2:0]  far_row;
  logic [7:0][4:0]  far_index;
  logic [7:0][63:0] far_data;

  logic [255:0]     slot_data [8][2];
  logic [5:0]       slot_tag [8][2];
  logic [7:0][1:0]  slot_full;
  logic [7:0]       write_slot;
  logic [7:0]       read_slot;
  logic [7:0][1:0][3:0] quarter_clock;

  logic [7:0]       request;
  logic [7:0]       ahead;
  logic [7:0]       grant;
  logic [7:0]       after_granted;
  logic [7:0][1:0]  granted_slot;
  logic             take;

  logic [1:0]           pick_valid;
  logic [1:0][7:0][1:0] pick_slot;
  logic [1:0]           pick_last;
  logic                 pick_write;
  logic                 pick_read;
  logic                 head_valid;
  logic [7:0][1:0]      head_slot;
  logic [2:0]           head_partition;
  logic                 head_last;
  logic                 move;
  logic [1:0]           output_load;
  logic [1:0]           output_full;
  logic                 output_write;
  logic                 output_read;
  logic [1:0][265:0]    output_beat;
  logic                 sent;
  logic                 sent_last;
  logic [255:0]         beat_data;
  logic [5:0]           beat_tag;
  logic [7:0]           released;
  logic                 moved;
  logic                 read_before;

  logic [7:0][3:0]  credits_owed;
  logic [7:0]       credit;
  logic [7:0]       far_credit;

  logic [7:0][5:0]  partition_beats;
  logic [7:0][1:0]  partition_tiles;
  logic [1:0]       tiles_out;
  logic             tile_complete;
  logic [7:0]       tile_current;
  logic [7:0]       tile_ending;

  // Register stage for the western partitions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      far_valid  <= 8'd0;
      far_credit <= 8'd0;
    end else begin
      far_valid  <= xo_wb_valid & FAR;
      far_credit <= credit & FAR;
    end
    far_row   <= xo_wb_row;
    far_index <= xo_wb_index;
    far_data  <= xo_wb_data;
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      word_valid[p]   = FAR[p] ? far_valid[p] : xo_wb_valid[p];
      word_row[p]     = FAR[p] ? far_row[p] : xo_wb_row[p];
      word_index[p]   = FAR[p] ? far_index[p] : xo_wb_index[p];
      word_data[p]    = FAR[p] ? far_data[p] : xo_wb_data[p];
      xi_wb_credit[p] = FAR[p] ? far_credit[p] : credit[p];
    end
  end

  // Beat slots
  for (genvar p = 0; p < 8; p++) begin : g_partition
    for (genvar s = 0; s < 2; s++) begin : g_slot
      for (genvar q = 0; q < 4; q++) begin : g_quarter
        logic [63:0] data;

        wge_clock_gate u_clock_gate (
          .clk         (clk),
          .enable      ((word_valid[p] & (write_slot[p] == 1'(s)) & (word_index[p][1:0] == 2'(q))) | ~rst_n),
          .test_enable (scan_en),
          .gated_clk   (quarter_clock[p][s][q])
        );

        always_ff @(posedge quarter_clock[p][s][q]) begin
          data <= word_data[p];
        end

        assign slot_data[p][s][64*q +: 64] = data;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      for (int s = 0; s < 2; s++) begin
        if (word_valid[p] && write_slot[p] == 1'(s) && word_index[p][1:0] == 2'd3) begin
          slot_tag[p][s] <= {word_row[p], word_index[p][4:2]};
        end
      end
    end
  end

  // Round robin over partitions with a full slot of the tile now leaving. A partition that
  // has picked its 64 beats of that tile waits, so that the tiles do not mix on the dW stream.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      tile_current[p] = partition_tiles[p] == tiles_out;
      tile_ending[p]  = partition_beats[p] == 6'd63;
      request[p]      = slot_full[p][read_slot[p]] & tile_current[p];
    end
    ahead = request & after_granted;
    grant = (ahead != 8'd0) ? lowest(ahead) : lowest(request);
    for (int p = 0; p < 8; p++) begin
      granted_slot[p] = grant[p] ? (read_slot[p] ? 2'b10 : 2'b01) : 2'b00;
    end
  end

  // The 64th beat of a partition's tile is the tile's last when every other partition has
  // already picked its 64 beats of that tile.
  always_comb begin
    tile_complete = 1'b0;
    for (int p = 0; p < 8; p++) begin
      tile_complete = tile_complete | (grant[p] & tile_ending[p] & tile_current[p] & ~|(tile_current & ~(8'd1 << p)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_full       <= '0;
      write_slot      <= 8'd0;
      read_slot       <= 8'd0;
      after_granted   <= 8'd0;
      partition_beats <= '0;
      partition_tiles <= '0;
      tiles_out       <= 2'd0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        if (word_valid[p] && word_index[p][1:0] == 2'd3) begin
          slot_full[p][write_slot[p]] <= 1'b1;
          write_slot[p]               <= ~write_slot[p];
        end
        if (take && grant[p]) begin
          slot_full[p][read_slot[p]] <= 1'b0;
          read_slot[p]               <= ~read_slot[p];
          partition_beats[p]         <= partition_beats[p] + 6'd1;
          if (partition_beats[p] == 6'd63) begin
            partition_tiles[p] <= partition_tiles[p] + 2'd1;
          end
        end
      end
      if (take) begin
        for (int p = 0; p < 8; p++) begin
          after_granted[p] <= |(grant & ((8'd1 << p) - 8'd1));
        end
        tiles_out <= tiles_out + 2'(tile_complete);
      end
    end
  end

  // Pick queue of two entries. Entries fill from the round robin and empty into the output
  // register through their own pointers, so out_ready steers only the read side and never the
  // round robin.
  always_comb begin
    take           = ~pick_valid[pick_write] & (request != 8'd0);
    head_valid     = pick_valid[pick_read];
    head_slot      = pick_slot[pick_read];
    head_last      = pick_last[pick_read];
    head_partition = 3'd0;
    for (int p = 0; p < 8; p++) begin
      head_partition = head_partition | ((head_slot[p] != 2'b00) ? 3'(p) : 3'd0);
    end
    move           = head_valid & ~output_full[output_write];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 2'b00;
      pick_write <= 1'b0;
      pick_read  <= 1'b0;
    end else begin
      if (take) begin
        pick_valid[pick_write] <= 1'b1;
        pick_write             <= ~pick_write;
      end
      if (move) begin
        pick_valid[pick_read] <= 1'b0;
        pick_read             <= ~pick_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (!pick_valid[i]) begin
        pick_slot[i]      <= granted_slot;
        pick_last[i]      <= tile_complete;
      end
    end
  end

  // Output stage
  always_comb begin
    beat_data = 256'd0;
    beat_tag  = 6'd0;
    for (int p = 0; p < 8; p++) begin
      for (int s = 0; s < 2; s++) begin
        beat_data = beat_data | (head_slot[p][s] ? slot_data[p][s] : 256'd0);
        beat_tag  = beat_tag | (head_slot[p][s] ? slot_tag[p][s] : 6'd0);
      end
    end
  end

  // Output registers. Each loads on a plain enable rather than behind a clock gate and is a
  // unit of its own, as the single output register was, so that synthesis keeps the slot
  // select apart from the load. The stream's select comes from a flop.
  for (genvar o = 0; o < 2; o++) begin : g_output
    assign output_load[o] = (move & (output_write == 1'(o))) | ~rst_n;

    wge_load_register #(
      .WIDTH (266)
    ) u_output (
      .clk  (clk),
      .load (output_load[o]),
      .d    ({head_last, head_partition, beat_tag, beat_data}),
      .q    (output_beat[o])
    );
  end

  assign out_valid = output_full[output_read];
  assign {out_last, out_index, out_data} = output_beat[output_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_full  <= 2'b00;
      output_write <= 1'b0;
      output_read  <= 1'b0;
    end else begin
      if (move) begin
        output_full[output_write] <= 1'b1;
        output_write              <= ~output_write;
      end
      if (out_valid && out_ready) begin
        output_full[output_read] <= 1'b0;
        output_read              <= ~output_read;
      end
    end
  end

  // Beats sent, from the handshake of the last edge, and slots released, from the pick queue's
  // state after the edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_before <= 1'b0;
      sent        <= 1'b0;
    end else begin
      read_before <= pick_read;
      sent        <= out_valid & out_ready;
    end
    sent_last <= out_last;
  end

  always_comb begin
    moved     = pick_read != read_before;
    beat_sent = sent;
    tile_sent = sent & sent_last;
    for (int p = 0; p < 8; p++) begin
      released[p] = moved & (pick_slot[read_before][p] != 2'b00);
    end
  end

  // Credits of the slots that the output registers have taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= '0;
      credit       <= 8'd0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        credits_owed[p] <= credits_owed[p] + (released[p] ? 4'd4 : 4'd0) - 4'(credits_owed[p] != 4'd0);
        credit[p]       <= credits_owed[p] != 4'd0;
      end
    end
  end

  function automatic logic [7:0] lowest(input logic [7:0] requests);
    logic [7:0] result;
    for (int i = 0; i < 8; i++) begin
      result[i] = requests[i] & ~|(requests & ((8'd1 << i) - 8'd1));
    end
    return result;
  endfunction

endmodule
