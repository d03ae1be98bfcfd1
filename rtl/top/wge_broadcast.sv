// Load word trunk along the spine. Stage 0 is the sender's output register at the west end,
// and each further stage lies about 200 um east of the one before. Partitions p and p+4 sit
// across the spine from each other and take their words from stage p.
module wge_broadcast (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0]       word_valid,
  input  logic [7:0]       word_end,
  input  logic [1:0]       word_kind,
  input  logic [3:0]       word_chunk,
  input  logic [7:0]       word_address,
  input  logic [63:0]      word_data,
  output logic [7:0]       ld_valid,
  output logic [7:0][1:0]  ld_kind,
  output logic [7:0][3:0]  ld_chunk,
  output logic [7:0][7:0]  ld_addr,
  output logic [7:0][63:0] ld_data
);

  localparam logic [1:0] KIND_END = 2'd3;

  logic [3:0][7:0]  stage_valid;
  logic [3:0][7:0]  stage_end;
  logic [3:0][1:0]  stage_kind;
  logic [3:0][3:0]  stage_chunk;
  logic [3:0][7:0]  stage_address;
  logic [3:0][63:0] stage_data;

  assign stage_valid[0]   = word_valid;
  assign stage_end[0]     = word_end;
  assign stage_kind[0]    = word_kind;
  assign stage_chunk[0]   = word_chunk;
  assign stage_address[0] = word_address;
  assign stage_data[0]    = word_data;

  // Trunk stages
  always_ff @(posedge clk) begin
    for (int s = 1; s < 4; s++) begin
      if (!rst_n) begin
        stage_valid[s] <= 8'd0;
        stage_end[s]   <= 8'd0;
      end else begin
        stage_valid[s] <= stage_valid[s-1];
        stage_end[s]   <= stage_end[s-1];
      end
      stage_kind[s]    <= stage_kind[s-1];
      stage_chunk[s]   <= stage_chunk[s-1];
      stage_address[s] <= stage_address[s-1];
      stage_data[s]    <= stage_data[s-1];
    end
  end

  // Load ports
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      ld_valid[p] = stage_valid[p%4][p] | stage_end[p%4][p];
      ld_kind[p]  = stage_end[p%4][p] ? KIND_END : stage_kind[p%4];
      ld_chunk[p] = stage_chunk[p%4];
      ld_addr[p]  = stage_address[p%4];
      ld_data[p]  = stage_data[p%4];
    end
  end

endmodule
