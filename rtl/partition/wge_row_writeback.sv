// Write-back of finished rows. Rows of the oldest tile leave one at a time as their last
// merge has been issued, block by block and quarter by quarter under the xo_wb credits. A
// sent row clears its written bits, which frees it for the tile two later.
module wge_row_writeback (
  input  logic         clk,
  input  logic         rst_n,

  // Rows of the write-back tile whose merges are all issued
  input  logic [7:0]   row_final,
  output logic [1:0]   tile,
  output logic [7:0]   sent,
  output logic         tile_done,

  // Partial-sum reads
  output logic         read_valid,
  output logic         read_bank,
  output logic [2:0]   read_row,
  output logic [2:0]   read_block,
  input  logic         read_grant,
  input  logic         data_valid,
  input  logic [255:0] data,
  output logic         clear_valid,
  output logic         clear_bank,
  output logic [2:0]   clear_row,

  // Words out, before the pin register
  input  logic         credit,
  output logic         wb_valid_next,
  output logic [2:0]   wb_row_next,
  output logic [4:0]   wb_index_next,
  output logic [63:0]  wb_data_next
);

  logic         busy;
  logic [2:0]   row;
  logic [2:0]   block;
  logic [1:0]   quarter;
  logic         requested;
  logic         loaded;
  logic [255:0] buffer;
  logic [3:0]   credits;

  // Next row to send
  logic [7:0] candidates;
  logic       found;
  logic [2:0] found_row;

  always_comb begin
    candidates = row_final & ~sent;
    found = candidates != 8'd0;
    found_row = 3'd0;
    for (int r = 7; r >= 0; r--) begin
      if (candidates[r]) begin
        found_row = r[2:0];
      end
    end
  end

  // Word sent this cycle
  logic send;
  logic block_sent;
  logic row_sent;

  assign send = loaded && credits != 4'd0;
  assign block_sent = send && quarter == 2'd3;
  assign row_sent = block_sent && block == 3'd7;
  assign tile_done = row_sent && (sent | (8'd1 << row)) == 8'hFF;

  assign read_valid = busy && !requested && !loaded;
  assign read_bank = tile[0];
  assign read_row = row;
  assign read_block = block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      requested <= 1'b0;
      loaded <= 1'b0;
      credits <= 4'd8;
      sent <= 8'd0;
      tile <= 2'd0;
      clear_valid <= 1'b0;
    end else begin
      credits <= credits + 4'(credit) - 4'(send);
      clear_valid <= row_sent;

      if (!busy && found) begin
        busy <= 1'b1;
      end else if (row_sent) begin
        busy <= 1'b0;
      end

      if (read_valid && read_grant) begin
        requested <= 1'b1;
      end else if (data_valid) begin
        requested <= 1'b0;
      end

      if (data_valid) begin
        loaded <= 1'b1;
      end else if (block_sent) begin
        loaded <= 1'b0;
      end

      if (row_sent) begin
        if (tile_done) begin
          sent <= 8'd0;
          tile <= tile + 2'd1;
        end else begin
          sent <= sent | (8'd1 << row);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!busy && found) begin
      row <= found_row;
      block <= 3'd0;
      quarter <= 2'd0;
    end else if (send) begin
      quarter <= quarter + 2'd1;
      if (quarter == 2'd3) begin
        block <= block + 3'd1;
      end
    end
    if (data_valid) begin
      buffer <= data;
    end
    clear_bank <= tile[0];
    clear_row <= row;
  end

  assign wb_valid_next = send;
  assign wb_row_next = row;
  assign wb_index_next = {block, quarter};
  assign wb_data_next = buffer[64 * quarter +: 64];

endmodule
