// One hardened partition of the engine. It loads the gradients of each chunk and the
// activation columns of its eight rows, runs the rows through the skip unit and the lanes,
// merges the pass sums into the partial-sum banks and writes each row back when its last
// chunk has landed. Rows can be lent to idle partitions and borrowed from busy ones.
module wge_partition #(
  parameter int LANES = 6
) (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic        ld_valid,
  input  logic [1:0]  ld_kind,
  input  logic [3:0]  ld_chunk,
  input  logic [7:0]  ld_addr,
  input  logic [63:0] ld_data,

  output logic [8:0]  sc_work,
  output logic        sc_idle,
  output logic        sc_done,
  input  logic        sc_steal_en,

  output logic        xo_req,
  input  logic        xi_req_valid,
  input  logic [2:0]  xi_req_thief,

  output logic        xo_col_valid,
  output logic        xo_col_none,
  output logic [2:0]  xo_col_thief,
  output logic [2:0]  xo_col_row,
  output logic [3:0]  xo_col_chunk,
  output logic        xo_col_last,
  output logic [63:0] xo_col_data,

  input  logic        xi_col_valid,
  input  logic        xi_col_none,
  input  logic [2:0]  xi_col_victim,
  input  logic [2:0]  xi_col_row,
  input  logic [3:0]  xi_col_chunk,
  input  logic        xi_col_last,
  input  logic [63:0] xi_col_data,

  output logic        xo_sum_valid,
  output logic [2:0]  xo_sum_victim,
  output logic [2:0]  xo_sum_row,
  output logic [3:0]  xo_sum_chunk,
  output logic [4:0]  xo_sum_index,
  output logic [63:0] xo_sum_data,
  input  logic        xi_sum_credit,

  input  logic        xi_sum_valid,
  input  logic [2:0]  xi_sum_row,
  input  logic [3:0]  xi_sum_chunk,
  input  logic [4:0]  xi_sum_index,
  input  logic [63:0] xi_sum_data,

  output logic        xo_wb_valid,
  output logic [2:0]  xo_wb_row,
  output logic [4:0]  xo_wb_index,
  output logic [63:0] xo_wb_data,
  input  logic        xi_wb_credit
);

  // Pass queue depth
  localparam int DEPTH = 4;
  localparam int INDEX_BITS = $clog2(DEPTH);

  logic clk;

  assign clk = clk_core;

  // Scan chains are threaded at scan insertion
  assign scan_out = 4'd0;

  // Pin registers
  logic        pin_rst_n;
  logic        load_valid;
  logic [1:0]  load_kind;
  logic [3:0]  load_chunk;
  logic [7:0]  load_addr;
  logic [63:0] load_data;
  logic        steal_enable;
  logic        request_valid;
  logic [2:0]  request_thief;
  logic        column_valid;
  logic        column_none;
  logic [2:0]  column_victim;
  logic [2:0]  column_row;
  logic [3:0]  column_chunk;
  logic        column_last;
  logic [63:0] column_data;
  logic        sum_credit;
  logic        sum_valid;
  logic [2:0]  sum_row;
  logic [3:0]  sum_chunk;
  logic [4:0]  sum_index;
  logic [63:0] sum_data;
  logic        wb_credit;

  logic [8:0]  work_next;
  logic        idle_next;
  logic        done_next;
  logic        request_next;
  logic        col_valid_next;
  logic        col_none_next;
  logic [2:0]  col_thief_next;
  logic [2:0]  col_row_next;
  logic [3:0]  col_chunk_next;
  logic        col_last_next;
  logic [63:0] col_data_next;
  logic        sum_valid_next;
  logic [2:0]  sum_victim_next;
  logic [2:0]  sum_row_next;
  logic [3:0]  sum_chunk_next;
  logic [4:0]  sum_index_next;
  logic [63:0] sum_data_next;
  logic        wb_valid_next;
  logic [2:0]  wb_row_next;
  logic [4:0]  wb_index_next;
  logic [63:0] wb_data_next;

  wge_port_registers u_ports (
    .clk             (clk),
    .rst_core_n      (rst_core_n),
    .ld_valid        (ld_valid),
    .ld_kind         (ld_kind),
    .ld_chunk        (ld_chunk),
    .ld_addr         (ld_addr),
    .ld_data         (ld_data),
    .sc_steal_en     (sc_steal_en),
    .xi_req_valid    (xi_req_valid),
    .xi_req_thief    (xi_req_thief),
    .xi_col_valid    (xi_col_valid),
    .xi_col_none     (xi_col_none),
    .xi_col_victim   (xi_col_victim),
    .xi_col_row      (xi_col_row),
    .xi_col_chunk    (xi_col_chunk),
    .xi_col_last     (xi_col_last),
    .xi_col_data     (xi_col_data),
    .xi_sum_credit   (xi_sum_credit),
    .xi_sum_valid    (xi_sum_valid),
    .xi_sum_row      (xi_sum_row),
    .xi_sum_chunk    (xi_sum_chunk),
    .xi_sum_index    (xi_sum_index),
    .xi_sum_data     (xi_sum_data),
    .xi_wb_credit    (xi_wb_credit),
    .rst_n           (pin_rst_n),
    .load_valid      (load_valid),
    .load_kind       (load_kind),
    .load_chunk      (load_chunk),
    .load_addr       (load_addr),
    .load_data       (load_data),
    .steal_enable    (steal_enable),
    .request_valid   (request_valid),
    .request_thief   (request_thief),
    .column_valid    (column_valid),
    .column_none     (column_none),
    .column_victim   (column_victim),
    .column_row      (column_row),
    .column_chunk    (column_chunk),
    .column_last     (column_last),
    .column_data     (column_data),
    .sum_credit      (sum_credit),
    .sum_valid       (sum_valid),
    .sum_row         (sum_row),
    .sum_chunk       (sum_chunk),
    .sum_index       (sum_index),
    .sum_data        (sum_data),
    .wb_credit       (wb_credit),
    .work_next       (work_next),
    .idle_next       (idle_next),
    .done_next       (done_next),
    .request_next    (request_next),
    .col_valid_next  (col_valid_next),
    .col_none_next   (col_none_next),
    .col_thief_next  (col_thief_next),
    .col_row_next    (col_row_next),
    .col_chunk_next  (col_chunk_next),
    .col_last_next   (col_last_next),
    .col_data_next   (col_data_next),
    .sum_valid_next  (sum_valid_next),
    .sum_victim_next (sum_victim_next),
    .sum_row_next    (sum_row_next),
    .sum_chunk_next  (sum_chunk_next),
    .sum_index_next  (sum_index_next),
    .sum_data_next   (sum_data_next),
    .wb_valid_next   (wb_valid_next),
    .wb_row_next     (wb_row_next),
    .wb_index_next   (wb_index_next),
    .wb_data_next    (wb_data_next),
    .sc_work         (sc_work),
    .sc_idle         (sc_idle),
    .sc_done         (sc_done),
    .xo_req          (xo_req),
    .xo_col_valid    (xo_col_valid),
    .xo_col_none     (xo_col_none),
    .xo_col_thief    (xo_col_thief),
    .xo_col_row      (xo_col_row),
    .xo_col_chunk    (xo_col_chunk),
    .xo_col_last     (xo_col_last),
    .xo_col_data     (xo_col_data),
    .xo_sum_valid    (xo_sum_valid),
    .xo_sum_victim   (xo_sum_victim),
    .xo_sum_row      (xo_sum_row),
    .xo_sum_chunk    (xo_sum_chunk),
    .xo_sum_index    (xo_sum_index),
    .xo_sum_data     (xo_sum_data),
    .xo_wb_valid     (xo_wb_valid),
    .xo_wb_row       (xo_wb_row),
    .xo_wb_index     (xo_wb_index),
    .xo_wb_data      (xo_wb_data)
  );

  // Local resets, one register per unit for fanout
  logic rst_load_n;
  logic rst_decode_n;
  logic rst_skip_n;
  logic rst_lane_n;
  logic rst_merge_n;
  logic rst_control_n;

  always_ff @(posedge clk) begin
    rst_load_n <= pin_rst_n;
    rst_decode_n <= pin_rst_n;
    rst_skip_n <= pin_rst_n;
    rst_lane_n <= pin_rst_n;
    rst_merge_n <= pin_rst_n;
    rst_control_n <= pin_rst_n;
  end

  // Loader
  logic                  grad_write;
  logic                  act_write;
  logic                  write_parity;
  logic [7:0]            write_addr;
  logic [63:0]           write_data;
  logic [1:0][7:0][31:0] grad_mask;
  logic [1:0][7:0][3:0]  word_count;
  logic [1:0][7:0][5:0]  value_count;
  logic                  chunk_end;
  logic [3:0]            chunk_end_chunk;

  wge_loader u_loader (
    .clk             (clk),
    .rst_n           (rst_load_n),
    .load_valid      (load_valid),
    .load_kind       (load_kind),
    .load_chunk      (load_chunk),
    .load_addr       (load_addr),
    .load_data       (load_data),
    .grad_write      (grad_write),
    .act_write       (act_write),
    .write_parity    (write_parity),
    .write_addr      (write_addr),
    .write_data      (write_data),
    .grad_mask       (grad_mask),
    .word_count      (word_count),
    .value_count     (value_count),
    .chunk_end       (chunk_end),
    .chunk_end_chunk (chunk_end_chunk)
  );

  // Activation SRAMs and column reads
  logic        decode_read;
  logic        decode_parity;
  logic [7:0]  decode_addr;
  logic        decode_grant;
  logic [63:0] decode_data;
  logic        lend_valid;
  logic [2:0]  lend_thief;
  logic [2:0]  lend_row;
  logic        lend_parity;
  logic [3:0]  lend_chunk;
  logic [3:0]  lend_words;
  logic        none_valid;
  logic [2:0]  none_thief;

  wge_column_reader u_columns (
    .clk            (clk),
    .rst_n          (rst_control_n),
    .act_write      (act_write),
    .write_parity   (write_parity),
    .write_addr     (write_addr),
    .write_data     (write_data),
    .decode_read    (decode_read),
    .decode_parity  (decode_parity),
    .decode_addr    (decode_addr),
    .decode_grant   (decode_grant),
    .decode_data    (decode_data),
    .lend_valid     (lend_valid),
    .lend_thief     (lend_thief),
    .lend_row       (lend_row),
    .lend_parity    (lend_parity),
    .lend_chunk     (lend_chunk),
    .lend_words     (lend_words),
    .none_valid     (none_valid),
    .none_thief     (none_thief),
    .col_valid_next (col_valid_next),
    .col_none_next  (col_none_next),
    .col_thief_next (col_thief_next),
    .col_row_next   (col_row_next),
    .col_chunk_next (col_chunk_next),
    .col_last_next  (col_last_next),
    .col_data_next  (col_data_next)
  );

  // Run decoder
  logic                  claim_valid;
  logic [2:0]            claim_row;
  logic                  claim_parity;
  logic [3:0]            claim_words;
  logic                  decoder_ready;
  logic                  remote_valid;
  logic [1:0][31:0]      slot_mask;
  logic [1:0][31:0][7:0] slot_values;
  logic                  next_valid;
  logic                  next_slot;
  logic [2:0]            next_row;
  logic                  next_parity;
  logic                  next_stolen;
  logic [7:0]            next_nonempty;
  logic [2:0]            next_first_block;
  logic [31:0]           next_first_mask;
  logic [2:0]            next_second_block;
  logic [31:0]           next_second_mask;
  logic                  take;
  logic                  summary_valid;
  logic [2:0]            summary_row;
  logic                  summary_parity;
  logic                  summary_stolen;
  logic [7:0]            summary_nonempty;

  wge_run_decoder u_decoder (
    .clk               (clk),
    .rst_n             (rst_decode_n),
    .scan_en           (scan_en),
    .claim_valid       (claim_valid),
    .claim_row         (claim_row),
    .claim_parity      (claim_parity),
    .claim_words       (claim_words),
    .ready             (decoder_ready),
    .remote_valid      (remote_valid),
    .remote_last       (column_last),
    .remote_parity     (column_chunk[0]),
    .remote_data       (column_data),
    .read_valid        (decode_read),
    .read_parity       (decode_parity),
    .read_addr         (decode_addr),
    .read_grant        (decode_grant),
    .read_data         (decode_data),
    .grad_mask         (grad_mask),
    .slot_mask         (slot_mask),
    .slot_values       (slot_values),
    .next_valid        (next_valid),
    .next_slot         (next_slot),
    .next_row          (next_row),
    .next_parity       (next_parity),
    .next_stolen       (next_stolen),
    .next_nonempty     (next_nonempty),
    .next_first_block  (next_first_block),
    .next_first_mask   (next_first_mask),
    .next_second_block (next_second_block),
    .next_second_mask  (next_second_mask),
    .take              (take),
    .summary_valid     (summary_valid),
    .summary_row       (summary_row),
    .summary_parity    (summary_parity),
    .summary_stolen    (summary_stolen),
    .summary_nonempty  (summary_nonempty)
  );

  // Skip unit
  logic        credit_ok;
  logic        grad_read;
  logic        grad_read_parity;
  logic [7:0]  grad_read_addr;
  logic        step_valid;
  logic        step_first;
  logic        step_last;
  logic        step_half;
  logic        step_parity;
  logic [7:0]  step_act;
  logic        alloc_valid;
  logic [2:0]  alloc_row;
  logic [2:0]  alloc_block;
  logic        alloc_parity;
  logic        alloc_stolen;
  logic        alloc_row_end;

  wge_skip_unit #(
    .LANES (LANES)
  ) u_skip (
    .clk               (clk),
    .rst_n             (rst_skip_n),
    .next_valid        (next_valid),
    .next_slot         (next_slot),
    .next_row          (next_row),
    .next_parity       (next_parity),
    .next_stolen       (next_stolen),
    .next_nonempty     (next_nonempty),
    .next_first_block  (next_first_block),
    .next_first_mask   (next_first_mask),
    .next_second_block (next_second_block),
    .next_second_mask  (next_second_mask),
    .take              (take),
    .slot_mask         (slot_mask),
    .slot_values       (slot_values),
    .grad_mask         (grad_mask),
    .credit_ok         (credit_ok),
    .grad_read         (grad_read),
    .grad_read_parity  (grad_read_parity),
    .grad_read_addr    (grad_read_addr),
    .step_valid        (step_valid),
    .step_first        (step_first),
    .step_last         (step_last),
    .step_half         (step_half),
    .step_parity       (step_parity),
    .step_act          (step_act),
    .alloc_valid       (alloc_valid),
    .alloc_row         (alloc_row),
    .alloc_block       (alloc_block),
    .alloc_parity      (alloc_parity),
    .alloc_stolen      (alloc_stolen),
    .alloc_row_end     (alloc_row_end)
  );

  // Gradient SRAMs, the loader ahead of the skip unit
  logic [1:0]       grad_ce;
  logic [1:0]       grad_we;
  logic [1:0][7:0]  grad_addr;
  logic [1:0][63:0] grad_data;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      grad_we[p] = grad_write && write_parity == p[0];
      grad_ce[p] = grad_we[p] || (grad_read && grad_read_parity == p[0]);
      grad_addr[p] = grad_we[p] ? write_addr : grad_read_addr;
    end
  end

  wge_sram_256x64 u_grad0 (
    .clk   (clk),
    .ce    (grad_ce[0]),
    .we    (grad_we[0]),
    .addr  (grad_addr[0]),
    .wdata (write_data),
    .rdata (grad_data[0])
  );

  wge_sram_256x64 u_grad1 (
    .clk   (clk),
    .ce    (grad_ce[1]),
    .we    (grad_we[1]),
    .addr  (grad_addr[1]),
    .wdata (write_data),
    .rdata (grad_data[1])
  );

  // Lanes
  logic                   result_valid;
  logic [LANES-1:0][31:0] result_sums;

  wge_lane_array #(
    .LANES (LANES)
  ) u_lanes (
    .clk          (clk),
    .rst_n        (rst_lane_n),
    .scan_en      (scan_en),
    .step_valid   (step_valid),
    .step_first   (step_first),
    .step_last    (step_last),
    .step_half    (step_half),
    .step_parity  (step_parity),
    .step_act     (step_act),
    .grad_data    (grad_data),
    .result_valid (result_valid),
    .result_sums  (result_sums)
  );

  // Pass queue
  logic                        head_valid;
  logic [INDEX_BITS-1:0]       head_index;
  logic [2:0]                  head_row;
  logic [2:0]                  head_block;
  logic                        head_parity;
  logic                        head_stolen;
  logic                        head_row_end;
  logic                        merge_take;
  logic                        sender_take;
  logic                        merge_release;
  logic [INDEX_BITS-1:0]       merge_release_index;
  logic                        sender_release;
  logic [INDEX_BITS-1:0]       sender_release_index;
  logic [DEPTH-1:0][255:0]     entry_data;

  wge_pass_queue #(
    .LANES (LANES),
    .DEPTH (DEPTH)
  ) u_queue (
    .clk                  (clk),
    .rst_n                (rst_merge_n),
    .alloc_valid          (alloc_valid),
    .alloc_row            (alloc_row),
    .alloc_block          (alloc_block),
    .alloc_parity         (alloc_parity),
    .alloc_stolen         (alloc_stolen),
    .alloc_row_end        (alloc_row_end),
    .credit_ok            (credit_ok),
    .result_valid         (result_valid),
    .result_sums          (result_sums),
    .head_valid           (head_valid),
    .head_index           (head_index),
    .head_row             (head_row),
    .head_block           (head_block),
    .head_parity          (head_parity),
    .head_stolen          (head_stolen),
    .head_row_end         (head_row_end),
    .head_take            (merge_take || sender_take),
    .merge_release        (merge_release),
    .merge_release_index  (merge_release_index),
    .sender_release       (sender_release),
    .sender_release_index (sender_release_index),
    .entry_data           (entry_data)
  );

  // Partial sums
  logic [1:0]   context_bank;
  logic         wb_read;
  logic         wb_bank;
  logic [2:0]   wb_row;
  logic [2:0]   wb_block;
  logic         wb_grant;
  logic         wb_data_valid;
  logic [255:0] wb_data;
  logic         clear_valid;
  logic         clear_bank;
  logic [2:0]   clear_row;
  logic         local_done;
  logic         local_done_parity;
  logic [2:0]   local_done_row;
  logic         return_done;
  logic         return_done_parity;
  logic [2:0]   return_done_row;

  wge_psum_bank #(
    .DEPTH (DEPTH)
  ) u_psum (
    .clk                 (clk),
    .rst_n               (rst_merge_n),
    .scan_en             (scan_en),
    .head_valid          (head_valid),
    .head_index          (head_index),
    .head_row            (head_row),
    .head_block          (head_block),
    .head_parity         (head_parity),
    .head_stolen         (head_stolen),
    .head_row_end        (head_row_end),
    .head_take           (merge_take),
    .entry_data          (entry_data),
    .merge_release       (merge_release),
    .merge_release_index (merge_release_index),
    .sum_valid           (sum_valid),
    .sum_row             (sum_row),
    .sum_parity          (sum_chunk[0]),
    .sum_index           (sum_index),
    .sum_data            (sum_data),
    .context_bank        (context_bank),
    .wb_read             (wb_read),
    .wb_bank             (wb_bank),
    .wb_row              (wb_row),
    .wb_block            (wb_block),
    .wb_grant            (wb_grant),
    .wb_data_valid       (wb_data_valid),
    .wb_data             (wb_data),
    .clear_valid         (clear_valid),
    .clear_bank          (clear_bank),
    .clear_row           (clear_row),
    .local_done          (local_done),
    .local_done_parity   (local_done_parity),
    .local_done_row      (local_done_row),
    .return_done         (return_done),
    .return_done_parity  (return_done_parity),
    .return_done_row     (return_done_row)
  );

  // Sums of stolen rows
  logic [2:0] held_victim;
  logic [2:0] held_row;
  logic [3:0] held_chunk;
  logic       sender_finished;

  wge_sum_sender #(
    .DEPTH (DEPTH)
  ) u_sender (
    .clk             (clk),
    .rst_n           (rst_merge_n),
    .start           (summary_valid && summary_stolen),
    .start_nonempty  (summary_nonempty),
    .victim          (held_victim),
    .victim_row      (held_row),
    .chunk           (held_chunk),
    .head_valid      (head_valid),
    .head_stolen     (head_stolen),
    .head_index      (head_index),
    .head_take       (sender_take),
    .entry_data      (entry_data),
    .release_valid   (sender_release),
    .release_index   (sender_release_index),
    .credit          (sum_credit),
    .sum_valid_next  (sum_valid_next),
    .sum_victim_next (sum_victim_next),
    .sum_row_next    (sum_row_next),
    .sum_chunk_next  (sum_chunk_next),
    .sum_index_next  (sum_index_next),
    .sum_data_next   (sum_data_next),
    .finished        (sender_finished)
  );

  // Write-back
  logic [7:0] row_final;
  logic [1:0] wb_tile;
  logic [7:0] wb_sent;
  logic       wb_tile_done;

  wge_row_writeback u_writeback (
    .clk           (clk),
    .rst_n         (rst_merge_n),
    .row_final     (row_final),
    .tile          (wb_tile),
    .sent          (wb_sent),
    .tile_done     (wb_tile_done),
    .read_valid    (wb_read),
    .read_bank     (wb_bank),
    .read_row      (wb_row),
    .read_block    (wb_block),
    .read_grant    (wb_grant),
    .data_valid    (wb_data_valid),
    .data          (wb_data),
    .clear_valid   (clear_valid),
    .clear_bank    (clear_bank),
    .clear_row     (clear_row),
    .credit        (wb_credit),
    .wb_valid_next (wb_valid_next),
    .wb_row_next   (wb_row_next),
    .wb_index_next (wb_index_next),
    .wb_data_next  (wb_data_next)
  );

  // Row control
  wge_row_control u_control (
    .clk                (clk),
    .rst_n              (rst_control_n),
    .chunk_end          (chunk_end),
    .chunk_end_chunk    (chunk_end_chunk),
    .word_count         (word_count),
    .value_count        (value_count),
    .context_bank       (context_bank),
    .decoder_ready      (decoder_ready),
    .claim_valid        (claim_valid),
    .claim_row          (claim_row),
    .claim_parity       (claim_parity),
    .claim_words        (claim_words),
    .summary_valid      (summary_valid),
    .summary_row        (summary_row),
    .summary_parity     (summary_parity),
    .summary_stolen     (summary_stolen),
    .summary_nonempty   (summary_nonempty),
    .local_done         (local_done),
    .local_done_parity  (local_done_parity),
    .local_done_row     (local_done_row),
    .return_done        (return_done),
    .return_done_parity (return_done_parity),
    .return_done_row    (return_done_row),
    .request_valid      (request_valid),
    .request_thief      (request_thief),
    .lend_valid         (lend_valid),
    .lend_thief         (lend_thief),
    .lend_row           (lend_row),
    .lend_parity        (lend_parity),
    .lend_chunk         (lend_chunk),
    .lend_words         (lend_words),
    .none_valid         (none_valid),
    .none_thief         (none_thief),
    .steal_enable       (steal_enable),
    .column_valid       (column_valid),
    .column_none        (column_none),
    .column_victim      (column_victim),
    .column_row         (column_row),
    .column_chunk       (column_chunk),
    .column_last        (column_last),
    .remote_valid       (remote_valid),
    .held_victim        (held_victim),
    .held_row           (held_row),
    .held_chunk         (held_chunk),
    .sender_finished    (sender_finished),
    .work_next          (work_next),
    .idle_next          (idle_next),
    .done_next          (done_next),
    .request_next       (request_next),
    .wb_tile            (wb_tile),
    .wb_sent            (wb_sent),
    .wb_tile_done       (wb_tile_done),
    .row_final          (row_final)
  );

endmodule
