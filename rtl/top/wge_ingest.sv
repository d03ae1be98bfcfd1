// Inbound stream parser. Each accepted beat is classed as mask, gradient or activation from
// the stream position alone, and the end of a chunk is found from the column ends in the
// beat on the port, so that in_ready for the next cycle already knows whether a mask beat
// comes next. Beats wait in a two-entry queue for the word sender; the activation beats of a
// chunk with an all-zero mask are dropped at the port.
module wge_ingest (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic         in_last,
  input  logic         ctrl_valid,
  input  logic         chunk_retired,
  output logic         head_valid,
  output logic [255:0] head_data,
  output logic [1:0]   head_kind,
  output logic [3:0]   head_chunk,
  input  logic         head_pop,
  output logic         beat_accepted,
  output logic         tile_started,
  output logic         format_error
);

  localparam logic [1:0] KIND_MASK       = 2'd0;
  localparam logic [1:0] KIND_GRADIENT   = 2'd1;
  localparam logic [1:0] KIND_ACTIVATION = 2'd2;

  typedef enum logic [2:0] {
    EXPECT_MASK,
    COUNT_WORDS,
    COUNT_GROUPS,
    COUNT_TOTAL,
    EXPECT_GRADIENT,
    EXPECT_ACTIVATION
  } parse_t;

  parse_t       parse;
  parse_t       parse_next;
  logic [6:0]   gradient_left;
  logic [6:0]   gradient_left_next;
  logic [6:0]   rows_left;
  logic [6:0]   rows_left_next;
  logic [3:0]   chunk;
  logic [3:0]   chunk_next;
  logic         drop;
  logic         drop_next;
  logic [1:0]   outstanding;
  logic [1:0]   outstanding_next;

  logic [255:0] entry_data [2];
  logic [1:0]   entry_kind [2];
  logic [3:0]   entry_chunk [2];
  logic [1:0]   entry_write;
  logic [1:0]   entry_clock;
  logic         write_pointer;
  logic         read_pointer;
  logic         count_pointer;
  logic [1:0]   count;
  logic [1:0]   count_next;

  logic         accept;
  logic         push;
  logic [3:0][3:0] last_bits;
  logic [4:1]   rows_left_is;
  logic [4:0][6:0] rows_left_less;
  logic [6:0]   rows_left_after;
  logic         case_accept;
  logic         case_push;
  logic [1:0]   case_count;
  logic         case_free;
  logic [1:0]   case_outstanding;
  logic         case_ready;
  logic [2:0]   ready_case;
  logic [1:0]   entry_full;
  logic [1:0]   entry_full_next;
  logic         chunk_closes;
  logic         ready_next;

  logic [4:0]   word_count [16];
  logic [6:0]   group_count [4];
  logic [8:0]   mask_count;
  logic [6:0]   gradient_beats;

  // Column ends in the beat on the port
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      last_bits[w] = {in_data[64*w+62], in_data[64*w+46], in_data[64*w+30], in_data[64*w+14]};
    end
    for (int k = 1; k < 5; k++) begin
      rows_left_is[k] = rows_left == 7'(k);
    end
  end

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      rows_left_less[k] = rows_left - 7'(k);
    end
  end

  // Gradient word count of the mask beat, over three cycles
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      word_count[i] <= count_ones(entry_data[count_pointer][16*i +: 16]);
    end
    for (int g = 0; g < 4; g++) begin
      group_count[g] <= 7'(word_count[4*g]) + 7'(word_count[4*g+1]) + 7'(word_count[4*g+2]) + 7'(word_count[4*g+3]);
    end
  end

  assign mask_count     = 9'(group_count[0]) + 9'(group_count[1]) + 9'(group_count[2]) + 9'(group_count[3]);
  assign gradient_beats = 7'((mask_count + 9'd3) >> 2);

  // Stream position
  always_comb begin
    parse_next         = parse;
    gradient_left_next = gradient_left;
    rows_left_next     = rows_left;
    chunk_next         = chunk;
    drop_next          = drop;
    push               = 1'b0;
    case (parse)
      EXPECT_MASK: begin
        if (accept) begin
          push       = 1'b1;
          parse_next = COUNT_WORDS;
        end
      end
      COUNT_WORDS: begin
        parse_next = COUNT_GROUPS;
      end
      COUNT_GROUPS: begin
        parse_next = COUNT_TOTAL;
      end
      COUNT_TOTAL: begin
        rows_left_next     = 7'd64;
        gradient_left_next = gradient_beats;
        drop_next          = gradient_beats == 7'd0;
        parse_next         = (gradient_beats == 7'd0) ? EXPECT_ACTIVATION : EXPECT_GRADIENT;
      end
      EXPECT_GRADIENT: begin
        if (accept) begin
          push               = 1'b1;
          gradient_left_next = gradient_left - 7'd1;
          if (gradient_left == 7'd1) begin
            parse_next = EXPECT_ACTIVATION;
          end
        end
      end
      EXPECT_ACTIVATION: begin
        if (accept) begin
          push           = ~drop;
          rows_left_next = rows_left_after;
          if (chunk_closes) begin
            parse_next = EXPECT_MASK;
            chunk_next = chunk + 4'd1;
          end
        end
      end
      default: begin
        parse_next = EXPECT_MASK;
      end
    endcase
  end

  // Chunks loaded and not yet finished by every partition
  assign outstanding_next = outstanding + 2'(accept & (parse == EXPECT_MASK)) - 2'(chunk_retired);

  // Ready for the next cycle
  assign count_next = count + 2'(push) - 2'(head_pop);

  // Ready for the next cycle, worked out for no beat, a beat that leaves the
  // chunk open and a beat that closes it. in_valid and in_data arrive late in the cycle and
  // only choose among the three.
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      case_accept      = c != 0;
      case_push        = case_accept & ~((parse == EXPECT_ACTIVATION) & drop);
      case_count       = count + 2'(case_push) - 2'(head_pop);
      case_free        = case_count != 2'd2;
      case_outstanding = outstanding + 2'(case_accept & (parse == EXPECT_MASK)) - 2'(chunk_retired);
      case (parse)
        EXPECT_MASK:       case_ready = ~case_accept & case_free & (case_outstanding <= 2'd1);
        COUNT_TOTAL:       case_ready = (gradient_beats == 7'd0) | case_free;
        EXPECT_GRADIENT:   case_ready = case_free;
        EXPECT_ACTIVATION: case_ready = (c == 2) ? case_free & (case_outstanding <= 2'd1) : drop | case_free;
        default:           case_ready = 1'b0;
      endcase
      ready_case[c] = case_ready & ctrl_valid;
    end
  end

  wge_ingest_select u_select (
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .last_bits       (last_bits),
    .rows_left_is    (rows_left_is),
    .rows_left_less  (rows_left_less),
    .activation      (parse == EXPECT_ACTIVATION),
    .ready_case      (ready_case),
    .accept          (accept),
    .chunk_closes    (chunk_closes),
    .rows_left_after (rows_left_after),
    .ready_next      (ready_next)
  );

  // An entry takes the port's data in every cycle that it holds no queued beat
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      entry_full_next[e] = (entry_full[e] & ~(head_pop & (read_pointer == 1'(e)))) | (push & (write_pointer == 1'(e)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parse         <= EXPECT_MASK;
      gradient_left <= 7'd0;
      rows_left     <= 7'd64;
      chunk         <= 4'd0;
      drop          <= 1'b0;
      outstanding   <= 2'd0;
      in_ready      <= 1'b0;
      count         <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      entry_full    <= 2'd0;
      entry_write   <= 2'd3;
    end else begin
      parse         <= parse_next;
      gradient_left <= gradient_left_next;
      rows_left     <= rows_left_next;
      chunk         <= chunk_next;
      drop          <= drop_next;
      outstanding   <= outstanding_next;
      in_ready      <= ready_next;
      count         <= count_next;
      write_pointer <= write_pointer ^ push;
      read_pointer  <= read_pointer ^ head_pop;
      entry_full    <= entry_full_next;
      entry_write   <= ~entry_full_next;
    end
  end

  // Beat queue. A free entry takes the port's data in every cycle, so that neither in_valid
  // nor in_data reaches the entry's clock gate.
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic [255:0] data;

    wge_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_write[e] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[e])
    );

    always_ff @(posedge entry_clock[e]) begin
      data <= in_data;
    end

    assign entry_data[e] = data;
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (push & (write_pointer == 1'(e))) begin
        entry_kind[e]  <= (parse == EXPECT_MASK) ? KIND_MASK :
                          (parse == EXPECT_GRADIENT) ? KIND_GRADIENT : KIND_ACTIVATION;
        entry_chunk[e] <= chunk;
      end
    end
    if (accept & (parse == EXPECT_MASK)) begin
      count_pointer <= write_pointer;
    end
  end

  assign head_valid = count != 2'd0;
  assign head_data  = entry_data[read_pointer];
  assign head_kind  = entry_kind[read_pointer];
  assign head_chunk = entry_chunk[read_pointer];

  // Events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_accepted <= 1'b0;
      tile_started  <= 1'b0;
      format_error  <= 1'b0;
    end else begin
      beat_accepted <= accept;
      tile_started  <= accept & (parse == EXPECT_MASK) & (chunk == 4'd0);
      format_error  <= accept & (in_last != ((parse == EXPECT_ACTIVATION) & chunk_closes & (chunk == 4'd15)));
    end
  end

  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    logic [1:0] pairs [8];
    logic [2:0] quads [4];
    logic [3:0] octets [2];
    for (int i = 0; i < 8; i++) begin
      pairs[i] = 2'(bits[2*i]) + 2'(bits[2*i+1]);
    end
    for (int i = 0; i < 4; i++) begin
      quads[i] = 3'(pairs[2*i]) + 3'(pairs[2*i+1]);
    end
    for (int i = 0; i < 2; i++) begin
      octets[i] = 4'(quads[2*i]) + 4'(quads[2*i+1]);
    end
    return 5'(octets[0]) + 5'(octets[1]);
  endfunction

endmodule
