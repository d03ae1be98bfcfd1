// Oronoco-WGE top level: eight partitions around the stream ingest and register file at the
// west end of the spine, the scheduler and steal crossbar at its centre and the dW write-back
// at its east end.
module wge_top (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_apb,
  input  logic         rst_apb_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic         in_last,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic [8:0]   out_index,
  output logic         out_last,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // Tile-end events reach the counters through two registers, and tile starts through none.
  localparam int TILE_END_DELAY = 2;

  // Core reset copies, copy p for partition p
  localparam int RESET_CORE_REGS   = 8;
  localparam int RESET_COUNTERS    = 9;
  localparam int RESET_INGEST      = 10;
  localparam int RESET_LOAD_SENDER = 11;
  localparam int RESET_BROADCAST   = 12;
  localparam int RESET_SCHEDULER   = 13;
  localparam int RESET_COLUMN_PATH = 14;
  localparam int RESET_SUM_PATH    = 15;
  localparam int RESET_WRITEBACK   = 16;
  localparam int RESET_COPIES      = 17;

  logic [RESET_COPIES-1:0] core_rst_n;
  logic             apb_rst_n;
  logic             core_up_apb;

  logic             request;
  logic [1:0]       request_kind;
  logic [2:0]       request_index;
  logic             request_ctrl;
  logic             acknowledge;
  logic [31:0]      snapshot;
  logic             steal_en;
  logic             ctrl_valid;

  logic             head_valid;
  logic [255:0]     head_data;
  logic [1:0]       head_kind;
  logic [3:0]       head_chunk;
  logic             head_pop;
  logic             beat_accepted;
  logic             tile_started;
  logic             format_error;
  logic             chunk_retired;

  logic [7:0]       word_valid;
  logic [7:0]       word_end;
  logic [1:0]       word_kind;
  logic [3:0]       word_chunk;
  logic [7:0]       word_address;
  logic [63:0]      word_data;

  logic [7:0]       ld_valid;
  logic [7:0][1:0]  ld_kind;
  logic [7:0][3:0]  ld_chunk;
  logic [7:0][7:0]  ld_addr;
  logic [7:0][63:0] ld_data;

  logic [7:0][8:0]  sc_work;
  logic [7:0]       sc_done;
  logic             sc_steal_en;
  logic [7:0]       xo_req;
  logic [7:0]       xi_req_valid;
  logic [2:0]       xi_req_thief;
  logic [7:0]       refuse;

  logic [7:0]       xo_col_valid;
  logic [7:0]       xo_col_none;
  logic [7:0][2:0]  xo_col_thief;
  logic [7:0][2:0]  xo_col_row;
  logic [7:0][3:0]  xo_col_chunk;
  logic [7:0]       xo_col_last;
  logic [7:0][63:0] xo_col_data;
  logic [7:0]       xi_col_valid;
  logic [7:0]       xi_col_none;
  logic [7:0][2:0]  xi_col_victim;
  logic [7:0][2:0]  xi_col_row;
  logic [7:0][3:0]  xi_col_chunk;
  logic [7:0]       xi_col_last;
  logic [7:0][63:0] xi_col_data;

  logic [7:0]       xo_sum_valid;
  logic [7:0][2:0]  xo_sum_victim;
  logic [7:0][2:0]  xo_sum_row;
  logic [7:0][3:0]  xo_sum_chunk;
  logic [7:0][4:0]  xo_sum_index;
  logic [7:0][63:0] xo_sum_data;
  logic [7:0]       xi_sum_credit;
  logic [7:0]       xi_sum_valid;
  logic [7:0][2:0]  xi_sum_row;
  logic [7:0][3:0]  xi_sum_chunk;
  logic [7:0][4:0]  xi_sum_index;
  logic [7:0][63:0] xi_sum_data;

  logic [7:0]       xo_wb_valid;
  logic [7:0][2:0]  xo_wb_row;
  logic [7:0][4:0]  xo_wb_index;
  logic [7:0][63:0] xo_wb_data;
  logic [7:0]       xi_wb_credit;

  logic [3:0]       steal_count;
  logic [3:0]       refusal_count;
  logic [3:0]       steal_count_west;
  logic [3:0]       refusal_count_west;
  logic [1:0]       beat_sent;
  logic [1:0]       tile_sent;
  logic             beat_sent_east;
  logic             tile_sent_east;

  logic [7:0][3:0]  partition_scan_in;
  logic [7:0][3:0]  partition_scan_out;

  // Resets
  wge_reset #(.CORE_COPIES(RESET_COPIES)) u_reset (
    .clk_core    (clk_core),
    .clk_apb     (clk_apb),
    .rst_core_n  (rst_core_n),
    .rst_apb_n   (rst_apb_n),
    .core_rst_n  (core_rst_n),
    .apb_rst_n   (apb_rst_n),
    .core_up_apb (core_up_apb)
  );

  // Registers
  wge_apb_regs u_apb_regs (
    .clk               (clk_apb),
    .rst_n             (apb_rst_n),
    .core_up           (core_up_apb),
    .psel              (apb_psel),
    .penable           (apb_penable),
    .pwrite            (apb_pwrite),
    .paddr             (apb_paddr),
    .pwdata            (apb_pwdata),
    .prdata            (apb_prdata),
    .pready            (apb_pready),
    .pslverr           (apb_pslverr),
    .request           (request),
    .request_kind      (request_kind),
    .request_index     (request_index),
    .request_ctrl      (request_ctrl),
    .acknowledge_async (acknowledge),
    .snapshot_async    (snapshot)
  );

  wge_core_regs #(.TILE_END_DELAY(TILE_END_DELAY)) u_core_regs (
    .clk                (clk_core),
    .rst_n              (core_rst_n[RESET_CORE_REGS]),
    .request_async      (request),
    .request_kind       (request_kind),
    .request_index      (request_index),
    .request_ctrl       (request_ctrl),
    .acknowledge        (acknowledge),
    .snapshot           (snapshot),
    .steal_en           (steal_en),
    .ctrl_valid         (ctrl_valid),
    .beat_in            (beat_accepted),
    .tile_start         (tile_started),
    .format_error_event (format_error),
    .beat_out           (beat_sent[1]),
    .tile_end           (tile_sent[1]),
    .steal_count        (steal_count_west),
    .refusal_count      (refusal_count_west)
  );

  // Counter events from the centre and the east end
  always_ff @(posedge clk_core) begin
    if (!core_rst_n[RESET_COUNTERS]) begin
      steal_count_west   <= 4'd0;
      refusal_count_west <= 4'd0;
      beat_sent          <= 2'd0;
      tile_sent          <= 2'd0;
    end else begin
      steal_count_west   <= steal_count;
      refusal_count_west <= refusal_count;
      beat_sent          <= {beat_sent[0], beat_sent_east};
      tile_sent          <= {tile_sent[0], tile_sent_east};
    end
  end

  // Stream ingest
  wge_ingest u_ingest (
    .clk           (clk_core),
    .rst_n         (core_rst_n[RESET_INGEST]),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_last       (in_last),
    .ctrl_valid    (ctrl_valid),
    .chunk_retired (chunk_retired),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_kind     (head_kind),
    .head_chunk    (head_chunk),
    .head_pop      (head_pop),
    .beat_accepted (beat_accepted),
    .tile_started  (tile_started),
    .format_error  (format_error)
  );

  wge_load_sender u_load_sender (
    .clk          (clk_core),
    .rst_n        (core_rst_n[RESET_LOAD_SENDER]),
    .scan_en      (scan_en),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_kind    (head_kind),
    .head_chunk   (head_chunk),
    .head_pop     (head_pop),
    .word_valid   (word_valid),
    .word_end     (word_end),
    .word_kind    (word_kind),
    .word_chunk   (word_chunk),
    .word_address (word_address),
    .word_data    (word_data)
  );

  // Gradient broadcast
  wge_broadcast u_broadcast (
    .clk          (clk_core),
    .rst_n        (core_rst_n[RESET_BROADCAST]),
    .word_valid   (word_valid),
    .word_end     (word_end),
    .word_kind    (word_kind),
    .word_chunk   (word_chunk),
    .word_address (word_address),
    .word_data    (word_data),
    .ld_valid     (ld_valid),
    .ld_kind      (ld_kind),
    .ld_chunk     (ld_chunk),
    .ld_addr      (ld_addr),
    .ld_data      (ld_data)
  );

  // Scheduler
  wge_scheduler u_scheduler (
    .clk           (clk_core),
    .rst_n         (core_rst_n[RESET_SCHEDULER]),
    .steal_en      (steal_en),
    .sc_work       (sc_work),
    .sc_done       (sc_done),
    .xo_req        (xo_req),
    .sc_steal_en   (sc_steal_en),
    .xi_req_valid  (xi_req_valid),
    .xi_req_thief  (xi_req_thief),
    .refuse        (refuse),
    .chunk_retired (chunk_retired)
  );

  // Steal crossbar
  wge_column_path u_column_path (
    .clk           (clk_core),
    .rst_n         (core_rst_n[RESET_COLUMN_PATH]),
    .xo_col_valid  (xo_col_valid),
    .xo_col_none   (xo_col_none),
    .xo_col_thief  (xo_col_thief),
    .xo_col_row    (xo_col_row),
    .xo_col_chunk  (xo_col_chunk),
    .xo_col_last   (xo_col_last),
    .xo_col_data   (xo_col_data),
    .refuse        (refuse),
    .xi_col_valid  (xi_col_valid),
    .xi_col_none   (xi_col_none),
    .xi_col_victim (xi_col_victim),
    .xi_col_row    (xi_col_row),
    .xi_col_chunk  (xi_col_chunk),
    .xi_col_last   (xi_col_last),
    .xi_col_data   (xi_col_data),
    .steal_count   (steal_count),
    .refusal_count (refusal_count)
  );

  wge_sum_path u_sum_path (
    .clk           (clk_core),
    .rst_n         (core_rst_n[RESET_SUM_PATH]),
    .scan_en       (scan_en),
    .xo_sum_valid  (xo_sum_valid),
    .xo_sum_victim (xo_sum_victim),
    .xo_sum_row    (xo_sum_row),
    .xo_sum_chunk  (xo_sum_chunk),
    .xo_sum_index  (xo_sum_index),
    .xo_sum_data   (xo_sum_data),
    .xi_sum_credit (xi_sum_credit),
    .xi_sum_valid  (xi_sum_valid),
    .xi_sum_row    (xi_sum_row),
    .xi_sum_chunk  (xi_sum_chunk),
    .xi_sum_index  (xi_sum_index),
    .xi_sum_data   (xi_sum_data)
  );

  // dW write-back
  wge_writeback u_writeback (
    .clk          (clk_core),
    .rst_n        (core_rst_n[RESET_WRITEBACK]),
    .scan_en      (scan_en),
    .xo_wb_valid  (xo_wb_valid),
    .xo_wb_row    (xo_wb_row),
    .xo_wb_index  (xo_wb_index),
    .xo_wb_data   (xo_wb_data),
    .xi_wb_credit (xi_wb_credit),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_index    (out_index),
    .out_last     (out_last),
    .beat_sent    (beat_sent_east),
    .tile_sent    (tile_sent_east)
  );

  // Partitions
  for (genvar p = 0; p < 8; p++) begin : g_partition
    assign partition_scan_in[p] = {partition_scan_out[p][2:0], scan_in[p]};

    wge_partition u_partition (
      .clk_core      (clk_core),
      .rst_core_n    (core_rst_n[p]),
      .scan_en       (scan_en),
      .scan_in       (partition_scan_in[p]),
      .scan_out      (partition_scan_out[p]),
      .ld_valid      (ld_valid[p]),
      .ld_kind       (ld_kind[p]),
      .ld_chunk      (ld_chunk[p]),
      .ld_addr       (ld_addr[p]),
      .ld_data       (ld_data[p]),
      .sc_work       (sc_work[p]),
      .sc_idle       (),
      .sc_done       (sc_done[p]),
      .sc_steal_en   (sc_steal_en),
      .xo_req        (xo_req[p]),
      .xi_req_valid  (xi_req_valid[p]),
      .xi_req_thief  (xi_req_thief),
      .xo_col_valid  (xo_col_valid[p]),
      .xo_col_none   (xo_col_none[p]),
      .xo_col_thief  (xo_col_thief[p]),
      .xo_col_row    (xo_col_row[p]),
      .xo_col_chunk  (xo_col_chunk[p]),
      .xo_col_last   (xo_col_last[p]),
      .xo_col_data   (xo_col_data[p]),
      .xi_col_valid  (xi_col_valid[p]),
      .xi_col_none   (xi_col_none[p]),
      .xi_col_victim (xi_col_victim[p]),
      .xi_col_row    (xi_col_row[p]),
      .xi_col_chunk  (xi_col_chunk[p]),
      .xi_col_last   (xi_col_last[p]),
      .xi_col_data   (xi_col_data[p]),
      .xo_sum_valid  (xo_sum_valid[p]),
      .xo_sum_victim (xo_sum_victim[p]),
      .xo_sum_row    (xo_sum_row[p]),
      .xo_sum_chunk  (xo_sum_chunk[p]),
      .xo_sum_index  (xo_sum_index[p]),
      .xo_sum_data   (xo_sum_data[p]),
      .xi_sum_credit (xi_sum_credit[p]),
      .xi_sum_valid  (xi_sum_valid[p]),
      .xi_sum_row    (xi_sum_row[p]),
      .xi_sum_chunk  (xi_sum_chunk[p]),
      .xi_sum_index  (xi_sum_index[p]),
      .xi_sum_data   (xi_sum_data[p]),
      .xo_wb_valid   (xo_wb_valid[p]),
      .xo_wb_row     (xo_wb_row[p]),
      .xo_wb_index   (xo_wb_index[p]),
      .xo_wb_data    (xo_wb_data[p]),
      .xi_wb_credit  (xi_wb_credit[p])
    );

    assign scan_out[p] = partition_scan_out[p][3];
  end

  // The register clock's chain has no flop in the RTL; scan insertion threads it.
  assign scan_out[8] = scan_in[8];

endmodule
