// Return of a stolen row's chunk sums to its victim, as 32 quarter words under the xo_sum
// credits. Blocks come in order. A block with a pass takes its entry from the pass queue,
// and a block with no step in this chunk is sent as +0.
module wge_sum_sender #(
  parameter int DEPTH = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // Stolen row decoded
  input  logic                      start,
  input  logic [7:0]                start_nonempty,
  input  logic [2:0]                victim,
  input  logic [2:0]                victim_row,
  input  logic [3:0]                chunk,

  // Pass queue
  input  logic                      head_valid,
  input  logic                      head_stolen,
  input  logic [$clog2(DEPTH)-1:0]  head_index,
  output logic                      head_take,
  input  logic [DEPTH-1:0][255:0]   entry_data,
  output logic                      release_valid,
  output logic [$clog2(DEPTH)-1:0]  release_index,

  // Words out, before the pin register
  input  logic                      credit,
  output logic                      sum_valid_next,
  output logic [2:0]                sum_victim_next,
  output logic [2:0]                sum_row_next,
  output logic [3:0]                sum_chunk_next,
  output logic [4:0]                sum_index_next,
  output logic [63:0]               sum_data_next,
  output logic                      finished
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic                  active;
  logic [7:0]            nonempty;
  logic [2:0]            block;
  logic [1:0]            quarter;
  logic                  holding;
  logic [INDEX_BITS-1:0] entry;
  logic [2:0]            credits;

  // Word of this cycle
  logic                  needs_entry;
  logic                  has_word;
  logic                  send;
  logic [INDEX_BITS-1:0] word_entry;

  assign needs_entry = nonempty[block];
  assign head_take = active && needs_entry && !holding && head_valid && head_stolen;
  assign has_word = active && (!needs_entry || holding || head_take);
  assign send = has_word && credits != 3'd0;
  assign word_entry = holding ? entry : head_index;

  assign release_valid = send && needs_entry && quarter == 2'd3;
  assign release_index = word_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      holding <= 1'b0;
      credits <= 3'd4;
      finished <= 1'b0;
    end else begin
      credits <= credits + 3'(credit) - 3'(send);
      finished <= send && quarter == 2'd3 && block == 3'd7;

      if (start) begin
        active <= 1'b1;
      end else if (send && quarter == 2'd3 && block == 3'd7) begin
        active <= 1'b0;
      end

      if (release_valid) begin
        holding <= 1'b0;
      end else if (head_take) begin
        holding <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      nonempty <= start_nonempty;
      block <= 3'd0;
      quarter <= 2'd0;
    end else if (send) begin
      quarter <= quarter + 2'd1;
      if (quarter == 2'd3) begin
        block <= block + 3'd1;
      end
    end
    if (head_take) begin
      entry <= head_index;
    end
  end

  assign sum_valid_next = send;
  assign sum_victim_next = victim;
  assign sum_row_next = victim_row;
  assign sum_chunk_next = chunk;
  assign sum_index_next = {block, quarter};
  assign sum_data_next = needs_entry ? entry_data[word_entry][64 * quarter +: 64] : 64'd0;

endmodule
