// Return path of the steal crossbar. Each thief's chunk-sum words wait in a four-word queue at
// the centre of the spine, which is this path's one register stage and holds the one block
// that the thief's four credits allow. A victim takes a whole block, from the lowest thief
// whose queue holds a block for it, as four words in four consecutive cycles, so that the
// quarters of two blocks never mix at a victim. The thief gets a credit back for each word.
module wge_sum_path (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [7:0]       xo_sum_valid,
  input  logic [7:0][2:0]  xo_sum_victim,
  input  logic [7:0][2:0]  xo_sum_row,
  input  logic [7:0][3:0]  xo_sum_chunk,
  input  logic [7:0][4:0]  xo_sum_index,
  input  logic [7:0][63:0] xo_sum_data,
  output logic [7:0]       xi_sum_credit,
  output logic [7:0]       xi_sum_valid,
  output logic [7:0][2:0]  xi_sum_row,
  output logic [7:0][3:0]  xi_sum_chunk,
  output logic [7:0][4:0]  xi_sum_index,
  output logic [7:0][63:0] xi_sum_data
);

  typedef struct packed {
    logic [2:0]  row;
    logic [3:0]  chunk;
    logic [4:0]  index;
    logic [63:0] data;
  } sum_word_t;

  sum_word_t       queue [8][4];
  logic [7:0][1:0] write_pointer;
  logic [7:0][2:0] block_victim;
  logic [7:0][3:0] read_entry;
  logic [7:0][2:0] count;
  sum_word_t       head [8];
  logic [7:0][7:0] request;
  logic [7:0][7:0] choice;
  logic [7:0][7:0] route;
  logic [7:0]      pop;
  logic [7:0]      passing;
  logic [7:0][1:0] passing_left;
  logic [7:0][3:0] entry_clock;

  // Arbitration per victim, lower thief first. The chosen thief is registered as a one-hot
  // route and held for the block's four words, and the read pointers are one-hot, so the
  // victim port is driven from registers through two levels of and-or selection alone.
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      head[t] = '0;
      for (int e = 0; e < 4; e++) begin
        head[t] = head[t] | (read_entry[t][e] ? queue[t][e] : '0);
      end
    end
    pop = 8'd0;
    for (int v = 0; v < 8; v++) begin
      for (int t = 0; t < 8; t++) begin
        request[v][t] = (count[t] == 3'd4) & (block_victim[t] == 3'(v));
      end
      for (int t = 0; t < 8; t++) begin
        choice[v][t] = request[v][t] & ~|(request[v] & ((8'd1 << t) - 8'd1));
      end
      pop = pop | route[v];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      passing <= 8'd0;
      route   <= '0;
    end else begin
      for (int v = 0; v < 8; v++) begin
        if (passing[v]) begin
          passing[v] <= passing_left[v] != 2'd0;
          if (passing_left[v] == 2'd0) begin
            route[v] <= 8'd0;
          end
        end else begin
          passing[v] <= request[v] != 8'd0;
          route[v]   <= choice[v];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < 8; v++) begin
      if (passing[v]) begin
        passing_left[v] <= passing_left[v] - 2'd1;
      end else begin
        passing_left[v] <= 2'd3;
      end
    end
  end

  // Victim ports
  always_comb begin
    for (int v = 0; v < 8; v++) begin
      xi_sum_valid[v] = passing[v];
      xi_sum_row[v]   = 3'd0;
      xi_sum_chunk[v] = 4'd0;
      xi_sum_index[v] = 5'd0;
      xi_sum_data[v]  = 64'd0;
      for (int t = 0; t < 8; t++) begin
        xi_sum_row[v]   = xi_sum_row[v] | (route[v][t] ? head[t].row : 3'd0);
        xi_sum_chunk[v] = xi_sum_chunk[v] | (route[v][t] ? head[t].chunk : 4'd0);
        xi_sum_index[v] = xi_sum_index[v] | (route[v][t] ? head[t].index : 5'd0);
        xi_sum_data[v]  = xi_sum_data[v] | (route[v][t] ? head[t].data : 64'd0);
      end
    end
  end

  // Thief queues
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_entry    <= {8{4'b0001}};
      count         <= '0;
      xi_sum_credit <= 8'd0;
    end else begin
      for (int t = 0; t < 8; t++) begin
        write_pointer[t] <= write_pointer[t] + 2'(xo_sum_valid[t]);
        if (pop[t]) begin
          read_entry[t] <= {read_entry[t][2:0], read_entry[t][3]};
        end
        count[t] <= count[t] + 3'(xo_sum_valid[t]) - 3'(pop[t]);
      end
      xi_sum_credit <= pop;
    end
  end

  // A queue that holds four words holds one whole block, since a block leaves in four
  // consecutive cycles and its credits come back later. The victim of the last word written
  // is then the victim of that block, so the entries need not keep it.
  always_ff @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      if (xo_sum_valid[t]) begin
        block_victim[t] <= xo_sum_victim[t];
      end
    end
  end

  for (genvar t = 0; t < 8; t++) begin : g_thief
    for (genvar e = 0; e < 4; e++) begin : g_entry
      sum_word_t word;

      wge_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      ((xo_sum_valid[t] & (write_pointer[t] == 2'(e))) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (entry_clock[t][e])
      );

      always_ff @(posedge entry_clock[t][e]) begin
        word <= '{row: xo_sum_row[t], chunk: xo_sum_chunk[t], index: xo_sum_index[t], data: xo_sum_data[t]};
      end

      assign queue[t][e] = word;
    end
  end

endmodule
