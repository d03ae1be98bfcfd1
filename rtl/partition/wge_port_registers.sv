// Pin registers of the partition: every signal input into a flop, every output from a flop.
module wge_port_registers (
  input  logic        clk,

  // Pins in
  input  logic        rst_core_n,
  input  logic        ld_valid,
  input  logic [1:0]  ld_kind,
  input  logic [3:0]  ld_chunk,
  input  logic [7:0]  ld_addr,
  input  logic [63:0] ld_data,
  input  logic        sc_steal_en,
  input  logic        xi_req_valid,
  input  logic [2:0]  xi_req_thief,
  input  logic        xi_col_valid,
  input  logic        xi_col_none,
  input  logic [2:0]  xi_col_victim,
  input  logic [2:0]  xi_col_row,
  input  logic [3:0]  xi_col_chunk,
  input  logic        xi_col_last,
  input  logic [63:0] xi_col_data,
  input  logic        xi_sum_credit,
  input  logic        xi_sum_valid,
  input  logic [2:0]  xi_sum_row,
  input  logic [3:0]  xi_sum_chunk,
  input  logic [4:0]  xi_sum_index,
  input  logic [63:0] xi_sum_data,
  input  logic        xi_wb_credit,

  // Registered inputs
  output logic        rst_n,
  output logic        load_valid,
  output logic [1:0]  load_kind,
  output logic [3:0]  load_chunk,
  output logic [7:0]  load_addr,
  output logic [63:0] load_data,
  output logic        steal_enable,
  output logic        request_valid,
  output logic [2:0]  request_thief,
  output logic        column_valid,
  output logic        column_none,
  output logic [2:0]  column_victim,
  output logic [2:0]  column_row,
  output logic [3:0]  column_chunk,
  output logic        column_last,
  output logic [63:0] column_data,
  output logic        sum_credit,
  output logic        sum_valid,
  output logic [2:0]  sum_row,
  output logic [3:0]  sum_chunk,
  output logic [4:0]  sum_index,
  output logic [63:0] sum_data,
  output logic        wb_credit,

  // Outputs before their flop
  input  logic [8:0]  work_next,
  input  logic        idle_next,
  input  logic        done_next,
  input  logic        request_next,
  input  logic        col_valid_next,
  input  logic        col_none_next,
  input  logic [2:0]  col_thief_next,
  input  logic [2:0]  col_row_next,
  input  logic [3:0]  col_chunk_next,
  input  logic        col_last_next,
  input  logic [63:0] col_data_next,
  input  logic        sum_valid_next,
  input  logic [2:0]  sum_victim_next,
  input  logic [2:0]  sum_row_next,
  input  logic [3:0]  sum_chunk_next,
  input  logic [4:0]  sum_index_next,
  input  logic [63:0] sum_data_next,
  input  logic        wb_valid_next,
  input  logic [2:0]  wb_row_next,
  input  logic [4:0]  wb_index_next,
  input  logic [63:0] wb_data_next,

  // Pins out
  output logic [8:0]  sc_work,
  output logic        sc_idle,
  output logic        sc_done,
  output logic        xo_req,
  output logic        xo_col_valid,
  output logic        xo_col_none,
  output logic [2:0]  xo_col_thief,
  output logic [2:0]  xo_col_row,
  output logic [3:0]  xo_col_chunk,
  output logic        xo_col_last,
  output logic [63:0] xo_col_data,
  output logic        xo_sum_valid,
  output logic [2:0]  xo_sum_victim,
  output logic [2:0]  xo_sum_row,
  output logic [3:0]  xo_sum_chunk,
  output logic [4:0]  xo_sum_index,
  output logic [63:0] xo_sum_data,
  output logic        xo_wb_valid,
  output logic [2:0]  xo_wb_row,
  output logic [4:0]  xo_wb_index,
  output logic [63:0] xo_wb_data
);

  // Reset pin
  always_ff @(posedge clk) begin
    rst_n <= rst_core_n;
  end

  // Valid and control inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
      steal_enable <= 1'b0;
      request_valid <= 1'b0;
      column_valid <= 1'b0;
      column_none <= 1'b0;
      sum_credit <= 1'b0;
      sum_valid <= 1'b0;
      wb_credit <= 1'b0;
    end else begin
      load_valid <= ld_valid;
      steal_enable <= sc_steal_en;
      request_valid <= xi_req_valid;
      column_valid <= xi_col_valid;
      column_none <= xi_col_none;
      sum_credit <= xi_sum_credit;
      sum_valid <= xi_sum_valid;
      wb_credit <= xi_wb_credit;
    end
  end

  // Data inputs
  always_ff @(posedge clk) begin
    load_kind <= ld_kind;
    load_chunk <= ld_chunk;
    load_addr <= ld_addr;
    load_data <= ld_data;
    request_thief <= xi_req_thief;
    column_victim <= xi_col_victim;
    column_row <= xi_col_row;
    column_chunk <= xi_col_chunk;
    column_last <= xi_col_last;
    column_data <= xi_col_data;
    sum_row <= xi_sum_row;
    sum_chunk <= xi_sum_chunk;
    sum_index <= xi_sum_index;
    sum_data <= xi_sum_data;
  end

  // Valid and status outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sc_work <= 9'd0;
      sc_idle <= 1'b0;
      sc_done <= 1'b0;
      xo_req <= 1'b0;
      xo_col_valid <= 1'b0;
      xo_col_none <= 1'b0;
      xo_sum_valid <= 1'b0;
      xo_wb_valid <= 1'b0;
    end else begin
      sc_work <= work_next;
      sc_idle <= idle_next;
      sc_done <= done_next;
      xo_req <= request_next;
      xo_col_valid <= col_valid_next;
      xo_col_none <= col_none_next;
      xo_sum_valid <= sum_valid_next;
      xo_wb_valid <= wb_valid_next;
    end
  end

  // Data outputs
  always_ff @(posedge clk) begin
    xo_col_thief <= col_thief_next;
    xo_col_row <= col_row_next;
    xo_col_chunk <= col_chunk_next;
    xo_col_last <= col_last_next;
    xo_col_data <= col_data_next;
    xo_sum_victim <= sum_victim_next;
    xo_sum_row <= sum_row_next;
    xo_sum_chunk <= sum_chunk_next;
    xo_sum_index <= sum_index_next;
    xo_sum_data <= sum_data_next;
    xo_wb_row <= wb_row_next;
    xo_wb_index <= wb_index_next;
    xo_wb_data <= wb_data_next;
  end

endmodule
