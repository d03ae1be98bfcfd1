// Load words into the buffers of the chunk's parity. Mask words fill a flop buffer,
// gradient and activation words go to their SRAM, and each activation word updates the
// word and value counts of its row. The first mask word of a chunk clears the counts of
// its parity, whose previous chunk has finished everywhere by then.
module wge_loader (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  load_valid,
  input  logic [1:0]            load_kind,
  input  logic [3:0]            load_chunk,
  input  logic [7:0]            load_addr,
  input  logic [63:0]           load_data,

  output logic                  grad_write,
  output logic                  act_write,
  output logic                  write_parity,
  output logic [7:0]            write_addr,
  output logic [63:0]           write_data,

  output logic [1:0][7:0][31:0] grad_mask,
  output logic [1:0][7:0][3:0]  word_count,
  output logic [1:0][7:0][5:0]  value_count,

  output logic                  chunk_end,
  output logic [3:0]            chunk_end_chunk
);

  localparam logic [1:0] KIND_MASK = 2'd0;
  localparam logic [1:0] KIND_GRADIENT = 2'd1;
  localparam logic [1:0] KIND_ACTIVATION = 2'd2;
  localparam logic [1:0] KIND_END = 2'd3;

  logic       parity;
  logic       mask_write;
  logic [2:0] row;

  assign parity = load_chunk[0];
  assign mask_write = load_valid && load_kind == KIND_MASK;
  assign row = load_addr[5:3];

  // SRAM writes
  assign grad_write = load_valid && load_kind == KIND_GRADIENT;
  assign act_write = load_valid && load_kind == KIND_ACTIVATION;
  assign write_parity = parity;
  assign write_addr = load_addr;
  assign write_data = load_data;

  // Chunk end
  assign chunk_end = load_valid && load_kind == KIND_END;
  assign chunk_end_chunk = load_chunk;

  // Mask buffers, a byte per position
  logic [1:0][31:0][7:0] mask_bytes;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int q = 0; q < 4; q++) begin
        if (mask_write && parity == p[0] && load_addr[1:0] == q[1:0]) begin
          for (int s = 0; s < 8; s++) begin
            mask_bytes[p][8 * q + s] <= load_data[8 * s +: 8];
          end
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < 8; k++) begin
        for (int s = 0; s < 32; s++) begin
          grad_mask[p][k][s] = mask_bytes[p][s][k];
        end
      end
    end
  end

  // Entries with a value in the word
  logic [2:0] word_values;

  assign word_values = 3'(load_data[15]) + 3'(load_data[31]) + 3'(load_data[47]) + 3'(load_data[63]);

  // Word and value counts
  logic       clear_counts;
  logic [6:0] value_sum;

  assign clear_counts = mask_write && load_addr[1:0] == 2'd0;
  assign value_sum = 7'(value_count[parity][row]) + 7'(word_values);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_count <= '0;
      value_count <= '0;
    end else if (clear_counts) begin
      word_count[parity] <= '0;
      value_count[parity] <= '0;
    end else if (act_write) begin
      if (word_count[parity][row] != 4'd8) begin
        word_count[parity][row] <= word_count[parity][row] + 4'd1;
      end
      value_count[parity][row] <= value_sum > 7'd32 ? 6'd32 : value_sum[5:0];
    end
  end

endmodule
