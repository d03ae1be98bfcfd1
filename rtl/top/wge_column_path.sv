// Column path of the steal crossbar, with its one register stage per thief at the centre of
// the spine. A thief holds one request at a time, so at most one victim or the scheduler
// answers it in a cycle and the sources can be merged by OR.
module wge_column_path (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0]       xo_col_valid,
  input  logic [7:0]       xo_col_none,
  input  logic [7:0][2:0]  xo_col_thief,
  input  logic [7:0][2:0]  xo_col_row,
  input  logic [7:0][3:0]  xo_col_chunk,
  input  logic [7:0]       xo_col_last,
  input  logic [7:0][63:0] xo_col_data,
  input  logic [7:0]       refuse,
  output logic [7:0]       xi_col_valid,
  output logic [7:0]       xi_col_none,
  output logic [7:0][2:0]  xi_col_victim,
  output logic [7:0][2:0]  xi_col_row,
  output logic [7:0][3:0]  xi_col_chunk,
  output logic [7:0]       xi_col_last,
  output logic [7:0][63:0] xi_col_data,
  output logic [3:0]       steal_count,
  output logic [3:0]       refusal_count
);

  logic [7:0][7:0]  hit;
  logic [7:0]       valid_next;
  logic [7:0]       none_next;
  logic [7:0][2:0]  victim_next;
  logic [7:0][2:0]  row_next;
  logic [7:0][3:0]  chunk_next;
  logic [7:0]       last_next;
  logic [7:0][63:0] data_next;
  logic [7:0]       granted;

  // Source selection per thief
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      valid_next[t]  = 1'b0;
      none_next[t]   = refuse[t];
      victim_next[t] = 3'd0;
      row_next[t]    = 3'd0;
      chunk_next[t]  = 4'd0;
      last_next[t]   = 1'b0;
      data_next[t]   = 64'd0;
      for (int v = 0; v < 8; v++) begin
        hit[t][v]      = (xo_col_valid[v] | xo_col_none[v]) & (xo_col_thief[v] == 3'(t));
        valid_next[t]  = valid_next[t] | (hit[t][v] & xo_col_valid[v]);
        none_next[t]   = none_next[t] | (hit[t][v] & xo_col_none[v]);
        victim_next[t] = victim_next[t] | (hit[t][v] ? 3'(v) : 3'd0);
        row_next[t]    = row_next[t] | (hit[t][v] ? xo_col_row[v] : 3'd0);
        chunk_next[t]  = chunk_next[t] | (hit[t][v] ? xo_col_chunk[v] : 4'd0);
        last_next[t]   = last_next[t] | (hit[t][v] & xo_col_last[v]);
        data_next[t]   = data_next[t] | (hit[t][v] ? xo_col_data[v] : 64'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xi_col_valid <= 8'd0;
      xi_col_none  <= 8'd0;
    end else begin
      xi_col_valid <= valid_next;
      xi_col_none  <= none_next;
    end
    xi_col_victim <= victim_next;
    xi_col_row    <= row_next;
    xi_col_chunk  <= chunk_next;
    xi_col_last   <= last_next;
    xi_col_data   <= data_next;
  end

  // Granted steals end with one last word, and each none is one refusal.
  assign granted = xi_col_valid & xi_col_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steal_count   <= 4'd0;
      refusal_count <= 4'd0;
    end else begin
      steal_count   <= count_ones(granted);
      refusal_count <= count_ones(xi_col_none);
    end
  end

  function automatic logic [3:0] count_ones(input logic [7:0] bits);
    logic [2:0] low;
    logic [2:0] high;
    low  = 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
    high = 3'(bits[4]) + 3'(bits[5]) + 3'(bits[6]) + 3'(bits[7]);
    return 4'(low) + 4'(high);
  endfunction

endmodule
