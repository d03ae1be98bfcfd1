// Walks the set bits of a chunk's 256-bit block mask in order of position and then block,
// one a cycle, to give each gradient word its {position, block} address. The next nonzero
// position is chosen while the current one is used, so there is no gap between positions.
module wge_gradient_address (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         load,
  input  logic [255:0] mask,
  input  logic         advance,
  output logic         valid,
  output logic [7:0]   address,
  output logic         last,
  output logic         empty
);

  logic [255:0] mask_q;
  logic         mask_clock;
  logic [31:0]  positions;
  logic         positions_left;
  logic [7:0]   blocks;
  logic [4:0]   position;

  logic [31:0]  first_position;
  logic [4:0]   next_position;
  logic [7:0]   next_blocks;
  logic [7:0]   blocks_rest;
  logic [2:0]   block;
  logic         take_next;

  // Next nonzero position. Each select term has its own reduction, which keeps the
  // priority logic a tree rather than a chain.
  always_comb begin
    for (int s = 0; s < 32; s++) begin
      first_position[s] = positions[s] & ~|(positions & ((32'd1 << s) - 32'd1));
    end
    next_position = 5'd0;
    next_blocks   = 8'd0;
    for (int s = 0; s < 32; s++) begin
      next_position = next_position | (first_position[s] ? 5'(s) : 5'd0);
      next_blocks   = next_blocks | (first_position[s] ? mask_q[8*s +: 8] : 8'd0);
    end
  end

  // Current block
  always_comb begin
    block = 3'd0;
    for (int k = 7; k >= 0; k--) begin
      if (blocks[k]) begin
        block = 3'(k);
      end
    end
  end

  assign blocks_rest = blocks & (blocks - 8'd1);
  assign take_next   = (blocks == 8'd0) | (advance & (blocks_rest == 8'd0));

  // positions_left is kept as a flag of its own, since the sender's pop depends on it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      positions      <= 32'd0;
      positions_left <= 1'b0;
      blocks         <= 8'd0;
    end else if (load) begin
      for (int s = 0; s < 32; s++) begin
        positions[s] <= |mask[8*s +: 8];
      end
      positions_left <= |mask;
      blocks         <= 8'd0;
    end else if (take_next) begin
      positions      <= positions & ~first_position;
      positions_left <= |(positions & ~first_position);
      blocks         <= next_blocks;
      position       <= next_position;
    end else if (advance) begin
      blocks <= blocks_rest;
    end
  end

  wge_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (mask_clock)
  );

  always_ff @(posedge mask_clock) begin
    mask_q <= mask;
  end

  assign valid   = blocks != 8'd0;
  assign address = {position, block};
  assign last    = (blocks_rest == 8'd0) & ~positions_left;
  assign empty   = (blocks == 8'd0) & ~positions_left;

endmodule
