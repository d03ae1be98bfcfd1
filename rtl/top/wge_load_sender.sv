// Sends the queued beats as load words, one 64-bit word a cycle. Mask and gradient words go
// to every partition, each column word to the partition that owns its row, and a chunk end
// goes to a partition in the cycle after its last column word. A chunk with an all-zero mask
// gets its chunk ends right after its mask words.
module wge_load_sender (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         head_valid,
  input  logic [255:0] head_data,
  input  logic [1:0]   head_kind,
  input  logic [3:0]   head_chunk,
  output logic         head_pop,
  output logic [7:0]   word_valid,
  output logic [7:0]   word_end,
  output logic [1:0]   word_kind,
  output logic [3:0]   word_chunk,
  output logic [7:0]   word_address,
  output logic [63:0]  word_data
);

  localparam logic [1:0] KIND_MASK       = 2'd0;
  localparam logic [1:0] KIND_GRADIENT   = 2'd1;
  localparam logic [1:0] KIND_ACTIVATION = 2'd2;

  logic [1:0]  pointer;
  logic [5:0]  row;
  logic [2:0]  column_word;
  logic [7:0]  end_pending;
  logic [3:0]  end_chunk;

  logic [63:0] word;
  logic        column_end;
  logic        send;
  logic [7:0]  send_to;
  logic [7:0]  send_address;
  logic        pop;
  logic [7:0]  end_set;
  logic        load_mask;
  logic        advance;
  logic        gradient_valid;
  logic [7:0]  gradient_address;
  logic        gradient_last;
  logic        gradient_empty;

  assign word       = head_data[64*pointer +: 64];
  assign column_end = word[14] | word[30] | word[46] | word[62];

  wge_gradient_address u_gradient_address (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (load_mask),
    .mask    (head_data),
    .advance (advance),
    .valid   (gradient_valid),
    .address (gradient_address),
    .last    (gradient_last),
    .empty   (gradient_empty)
  );

  // Word choice
  always_comb begin
    send         = 1'b0;
    send_to      = 8'hff;
    send_address = 8'd0;
    pop          = 1'b0;
    end_set      = 8'd0;
    load_mask    = 1'b0;
    advance      = 1'b0;
    if (head_valid) begin
      case (head_kind)
        KIND_MASK: begin
          if (end_pending == 8'd0) begin
            send         = 1'b1;
            send_address = {6'd0, pointer};
            load_mask    = pointer == 2'd0;
            pop          = pointer == 2'd3;
            end_set      = (pointer == 2'd3 && gradient_empty) ? 8'hff : 8'd0;
          end
        end
        KIND_GRADIENT: begin
          if (end_pending == 8'd0 && gradient_valid) begin
            send         = 1'b1;
            send_address = gradient_address;
            advance      = 1'b1;
            pop          = (pointer == 2'd3) | gradient_last;
          end else if (gradient_empty) begin
            pop = 1'b1;
          end
        end
        default: begin
          send         = 1'b1;
          send_to      = 8'(1) << row[5:3];
          send_address = {2'd0, row[2:0], column_word};
          if (column_end && row[2:0] == 3'd7) begin
            end_set = 8'(1) << row[5:3];
          end
          pop = (pointer == 2'd3) | (column_end & (row == 6'd63));
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer     <= 2'd0;
      row         <= 6'd0;
      column_word <= 3'd0;
      end_pending <= 8'd0;
      word_valid  <= 8'd0;
      word_end    <= 8'd0;
    end else begin
      if (pop) begin
        pointer <= 2'd0;
      end else if (send) begin
        pointer <= pointer + 2'd1;
      end
      if (send && head_kind == KIND_ACTIVATION) begin
        if (column_end) begin
          row         <= row + 6'd1;
          column_word <= 3'd0;
        end else begin
          column_word <= column_word + 3'd1;
        end
      end
      end_pending <= end_set;
      word_valid  <= send ? send_to : 8'd0;
      word_end    <= end_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (end_set != 8'd0) begin
      end_chunk <= head_chunk;
    end
    word_kind    <= head_kind;
    word_chunk   <= send ? head_chunk : end_chunk;
    word_address <= send_address;
    word_data    <= word;
  end

  assign head_pop = pop;

endmodule
