// Skip unit. Each cycle it takes the lowest set sample of the running block mask, issues
// the gradient read for that sample and block, picks the activation value and clears the
// bit. The mask of the following nonempty block is formed a cycle ahead, and the next row
// comes precomputed from the decoder, so block and row changes cost no cycle. Below eight
// lanes every block runs twice over the same samples, once for each half of its columns.
module wge_skip_unit #(
  parameter int LANES = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // Row offered by the decoder
  input  logic                      next_valid,
  input  logic                      next_slot,
  input  logic [2:0]                next_row,
  input  logic                      next_parity,
  input  logic                      next_stolen,
  input  logic [7:0]                next_nonempty,
  input  logic [2:0]                next_first_block,
  input  logic [31:0]               next_first_mask,
  input  logic [2:0]                next_second_block,
  input  logic [31:0]               next_second_mask,
  output logic                      take,

  input  logic [1:0][31:0]          slot_mask,
  input  logic [1:0][31:0][7:0]     slot_values,
  input  logic [1:0][7:0][31:0]     grad_mask,

  // Pass queue space
  input  logic                      credit_ok,

  // Gradient read in the step cycle
  output logic                      grad_read,
  output logic                      grad_read_parity,
  output logic [7:0]                grad_read_addr,

  // Step to the lanes, registered
  output logic                      step_valid,
  output logic                      step_first,
  output logic                      step_last,
  output logic                      step_half,
  output logic                      step_parity,
  output logic [7:0]                step_act,

  // Pass end, in the step cycle
  output logic                      alloc_valid,
  output logic [2:0]                alloc_row,
  output logic [2:0]                alloc_block,
  output logic                      alloc_parity,
  output logic                      alloc_stolen,
  output logic                      alloc_row_end
);

  localparam bit HALVES = LANES < 8;

  // Running row and block
  logic        active;
  logic        slot;
  logic [2:0]  row;
  logic        parity;
  logic        stolen;
  logic [31:0] remaining;
  logic [31:0] block_mask;
  logic [2:0]  block;
  logic [7:0]  pending;
  logic [31:0] following_mask;
  logic [2:0]  following_block;
  logic        half;
  logic        first;
  logic        single;

  // Set bits of a mask, counted up to three
  function automatic logic [1:0] saturated_count(input logic [31:0] bits);
    logic [31:0][1:0] counts;
    logic [2:0]       sum;
    for (int i = 0; i < 32; i++) begin
      counts[i] = {1'b0, bits[i]};
    end
    for (int width = 16; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        sum = {1'b0, counts[2 * i]} + {1'b0, counts[2 * i + 1]};
        counts[i] = sum > 3'd3 ? 2'd3 : sum[1:0];
      end
    end
    return counts[0];
  endfunction

  // Lowest set sample
  // The running mask keeps a flag for its last bit, set from the count of the mask it is
  // loaded from, so the end of a block is known at the start of the cycle.
  logic [31:0] below;
  logic [31:0] lowest;
  logic [31:0] cleared;
  logic        block_end;
  logic [4:0]  position;

  assign block_end = single;

  always_comb begin
    below = remaining;
    for (int d = 1; d < 32; d = d * 2) begin
      below = below | (below << d);
    end
    below = below << 1;
    lowest = remaining & ~below;
    cleared = remaining & below;
    for (int b = 0; b < 5; b++) begin
      position[b] = 1'b0;
      for (int i = 0; i < 32; i++) begin
        if (((i >> b) & 1) == 1) begin
          position[b] = position[b] | lowest[i];
        end
      end
    end
  end

  // Step and switch conditions
  logic issue;
  logic pass_end;
  logic row_end;
  logic load;

  assign issue = active && credit_ok;
  assign pass_end = block_end && (!HALVES || half);
  assign row_end = pass_end && pending == 8'd0;
  assign load = next_valid && (!active || (issue && row_end));
  assign take = load;

  // Block after the following one
  logic [7:0]  pending_after;
  logic [2:0]  after_block;
  logic [31:0] after_mask;

  always_comb begin
    pending_after = pending & ~(8'd1 << following_block);
    after_block = 3'd0;
    for (int k = 7; k >= 0; k--) begin
      if (pending_after[k]) begin
        after_block = k[2:0];
      end
    end
    after_mask = slot_mask[slot] & grad_mask[parity][after_block];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (load) begin
      active <= 1'b1;
    end else if (issue && row_end) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      slot <= next_slot;
      row <= next_row;
      parity <= next_parity;
      stolen <= next_stolen;
      remaining <= next_first_mask;
      block_mask <= next_first_mask;
      block <= next_first_block;
      pending <= next_nonempty & ~(8'd1 << next_first_block);
      following_block <= next_second_block;
      following_mask <= next_second_mask;
      half <= 1'b0;
      first <= 1'b1;
      single <= saturated_count(next_first_mask) == 2'd1;
    end else if (issue) begin
      if (!block_end) begin
        remaining <= cleared;
        first <= 1'b0;
        single <= saturated_count(remaining) == 2'd2;
      end else if (HALVES && !half) begin
        remaining <= block_mask;
        half <= 1'b1;
        first <= 1'b1;
        single <= saturated_count(block_mask) == 2'd1;
      end else begin
        remaining <= following_mask;
        block_mask <= following_mask;
        block <= following_block;
        pending <= pending_after;
        following_block <= after_block;
        following_mask <= after_mask;
        half <= 1'b0;
        first <= 1'b1;
        single <= saturated_count(following_mask) == 2'd1;
      end
    end
  end

  // Gradient read
  assign grad_read = issue;
  assign grad_read_parity = parity;
  assign grad_read_addr = {position, block};

  // Activation value of the sample
  logic [7:0] act_value;

  always_comb begin
    act_value = 8'd0;
    for (int i = 0; i < 32; i++) begin
      act_value = act_value | (lowest[i] ? slot_values[slot][i] : 8'd0);
    end
  end

  // Step register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    step_first <= first;
    step_last <= block_end;
    step_half <= half;
    step_parity <= parity;
    step_act <= act_value;
  end

  // Pass end
  assign alloc_valid = issue && pass_end;
  assign alloc_row = row;
  assign alloc_block = block;
  assign alloc_parity = parity;
  assign alloc_stolen = stolen;
  assign alloc_row_end = row_end;

endmodule
