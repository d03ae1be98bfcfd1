// Pass results waiting for their merge or their return to a victim. The skip unit takes an
// entry at the last step of a pass, so a result always finds room when it leaves the lanes,
// and it stops stepping while no entry is free. Entries are filled and handed out in pass
// order and freed in order once their consumer releases them.
module wge_pass_queue #(
  parameter int LANES = 8,
  parameter int DEPTH = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // Entry taken at a pass end
  input  logic                        alloc_valid,
  input  logic [2:0]                  alloc_row,
  input  logic [2:0]                  alloc_block,
  input  logic                        alloc_parity,
  input  logic                        alloc_stolen,
  input  logic                        alloc_row_end,
  output logic                        credit_ok,

  // Lane results
  input  logic                        result_valid,
  input  logic [LANES-1:0][31:0]      result_sums,

  // Oldest entry not handed out
  output logic                        head_valid,
  output logic [$clog2(DEPTH)-1:0]    head_index,
  output logic [2:0]                  head_row,
  output logic [2:0]                  head_block,
  output logic                        head_parity,
  output logic                        head_stolen,
  output logic                        head_row_end,
  input  logic                        head_take,

  // Releases by the merge and by the sum sender
  input  logic                        merge_release,
  input  logic [$clog2(DEPTH)-1:0]    merge_release_index,
  input  logic                        sender_release,
  input  logic [$clog2(DEPTH)-1:0]    sender_release_index,

  output logic [DEPTH-1:0][255:0]     entry_data
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  // Result of a whole block
  logic         block_valid;
  logic [255:0] block_sums;

  if (LANES == 8) begin : g_full
    assign block_valid = result_valid;
    assign block_sums = result_sums;
  end else begin : g_halves
    // The first half holds its columns until the second half arrives
    logic                   second;
    logic [LANES-1:0][31:0] first_sums;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        second <= 1'b0;
      end else if (result_valid) begin
        second <= !second;
      end
    end

    always_ff @(posedge clk) begin
      if (result_valid && !second) begin
        first_sums <= result_sums;
      end
    end

    assign block_valid = result_valid && second;
    assign block_sums = {result_sums[7-LANES:0], first_sums};
  end

  // Entries
  logic [DEPTH-1:0][2:0]  tag_row;
  logic [DEPTH-1:0][2:0]  tag_block;
  logic [DEPTH-1:0]       tag_parity;
  logic [DEPTH-1:0]       tag_stolen;
  logic [DEPTH-1:0]       tag_row_end;
  logic [DEPTH-1:0]       released;

  logic [INDEX_BITS-1:0]  alloc_pointer;
  logic [INDEX_BITS-1:0]  fill_pointer;
  logic [INDEX_BITS-1:0]  take_pointer;
  logic [INDEX_BITS-1:0]  free_pointer;
  logic [INDEX_BITS:0]    used;
  logic [INDEX_BITS:0]    waiting;

  logic free;

  assign free = released[free_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_pointer <= '0;
      fill_pointer <= '0;
      take_pointer <= '0;
      free_pointer <= '0;
      used <= '0;
      waiting <= '0;
      released <= '0;
      credit_ok <= 1'b0;
    end else begin
      alloc_pointer <= alloc_pointer + INDEX_BITS'(alloc_valid);
      fill_pointer <= fill_pointer + INDEX_BITS'(block_valid);
      take_pointer <= take_pointer + INDEX_BITS'(head_take);
      free_pointer <= free_pointer + INDEX_BITS'(free);
      used <= used + (INDEX_BITS + 1)'(alloc_valid) - (INDEX_BITS + 1)'(free);
      waiting <= waiting + (INDEX_BITS + 1)'(block_valid) - (INDEX_BITS + 1)'(head_take);
      credit_ok <= used + (INDEX_BITS + 1)'(alloc_valid) - (INDEX_BITS + 1)'(free) < (INDEX_BITS + 1)'(DEPTH);
      for (int i = 0; i < DEPTH; i++) begin
        if (free && free_pointer == i[INDEX_BITS-1:0]) begin
          released[i] <= 1'b0;
        end
        if ((merge_release && merge_release_index == i[INDEX_BITS-1:0])
            || (sender_release && sender_release_index == i[INDEX_BITS-1:0])) begin
          released[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (alloc_valid && alloc_pointer == i[INDEX_BITS-1:0]) begin
        tag_row[i] <= alloc_row;
        tag_block[i] <= alloc_block;
        tag_parity[i] <= alloc_parity;
        tag_stolen[i] <= alloc_stolen;
        tag_row_end[i] <= alloc_row_end;
      end
      if (block_valid && fill_pointer == i[INDEX_BITS-1:0]) begin
        entry_data[i] <= block_sums;
      end
    end
  end

  // Head
  assign head_index = take_pointer;
  assign head_valid = waiting != '0;
  assign head_row = tag_row[take_pointer];
  assign head_block = tag_block[take_pointer];
  assign head_parity = tag_parity[take_pointer];
  assign head_stolen = tag_stolen[take_pointer];
  assign head_row_end = tag_row_end[take_pointer];

endmodule
