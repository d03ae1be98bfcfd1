// APB register file in clk_apb. CTRL is copied into clk_core, and core registers are read
// as a snapshot, both through one four-phase request and acknowledge handshake whose payload
// is held stable while the request is high. A core reset seen here aborts the request in
// flight, so neither side waits on the other across a reset of either clock domain.
module wge_apb_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_up,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        request,
  output logic [1:0]  request_kind,
  output logic [2:0]  request_index,
  output logic        request_ctrl,
  input  logic        acknowledge_async,
  input  logic [31:0] snapshot_async
);

  localparam logic [1:0] KIND_READ  = 2'd0;
  localparam logic [1:0] KIND_COPY  = 2'd1;
  localparam logic [1:0] KIND_CLEAR = 2'd2;

  localparam logic [31:0] ID_VALUE = 32'h5747_4531;

  logic       acknowledge;
  logic       core_up_q;
  logic       steal_en;
  logic       copy_pending;
  logic       transfer_started;
  logic       ctrl_written;

  logic       access;
  logic [3:0] index;
  logic       in_map;
  logic       read_id;
  logic       read_ctrl;
  logic       write_ctrl;
  logic       read_core;
  logic       write_clear;
  logic       core_down;
  logic       engine_idle;
  logic       start_copy;
  logic       start_transfer;
  logic       acknowledged;
  logic       abort;
  logic       copy_busy;
  logic       complete;
  logic       error;
  logic [31:0] read_data;

  wge_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk      (clk),
    .in_async (acknowledge_async),
    .out_sync (acknowledge)
  );

  // Address decode
  assign access = psel & penable & ~pready;
  assign index  = paddr[5:2];
  assign in_map = (paddr[11:6] == 6'd0) & (paddr[1:0] == 2'd0) & (index <= 4'd9);

  assign read_id     = in_map & ~pwrite & (index == 4'd0);
  assign read_ctrl   = in_map & ~pwrite & (index == 4'd1);
  assign write_ctrl  = in_map &  pwrite & (index == 4'd1);
  assign read_core   = in_map & ~pwrite & (index >= 4'd2) & (index <= 4'd8);
  assign write_clear = in_map &  pwrite & (index == 4'd9);

  // Handshake engine
  assign core_down      = ~core_up;
  assign engine_idle    = ~request & ~acknowledge & ~core_down;
  assign start_copy     = engine_idle & copy_pending;
  assign start_transfer = engine_idle & ~copy_pending & access & (read_core | write_clear) & ~transfer_started;
  assign acknowledged   = request & acknowledge & ~core_down;
  assign abort          = request & core_down;
  assign copy_busy      = copy_pending | (request & (request_kind == KIND_COPY));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (start_copy | start_transfer) begin
      request <= 1'b1;
    end else if (acknowledged | abort) begin
      request <= 1'b0;
    end
  end

  // The payload has no reset, so a register reset never changes it under a live request.
  always_ff @(posedge clk) begin
    if (start_copy) begin
      request_kind <= KIND_COPY;
      request_ctrl <= steal_en;
    end else if (start_transfer) begin
      request_kind  <= read_core ? KIND_READ : KIND_CLEAR;
      request_index <= 3'(index - 4'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_up_q <= 1'b0;
    end else begin
      core_up_q <= core_up;
    end
  end

  // CTRL and its copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steal_en <= 1'b1;
    end else if (access & write_ctrl & ~ctrl_written) begin
      steal_en <= pwdata[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_pending <= 1'b1;
    end else if ((access & write_ctrl & ~ctrl_written) | (core_up & ~core_up_q) | (abort & (request_kind == KIND_COPY))) begin
      copy_pending <= 1'b1;
    end else if (start_copy) begin
      copy_pending <= 1'b0;
    end
  end

  // Transfer completion
  always_comb begin
    complete  = 1'b0;
    error     = 1'b0;
    read_data = 32'd0;
    if (access) begin
      if (read_id) begin
        complete  = 1'b1;
        read_data = ID_VALUE;
      end else if (read_ctrl) begin
        complete  = 1'b1;
        read_data = {31'd0, steal_en};
      end else if (write_ctrl) begin
        complete = core_down | (ctrl_written & ~copy_busy);
      end else if (read_core) begin
        if (core_down) begin
          complete = 1'b1;
          error    = 1'b1;
        end else if (transfer_started & acknowledged) begin
          complete  = 1'b1;
          read_data = snapshot_async;
        end
      end else if (write_clear) begin
        complete = core_down | (transfer_started & acknowledged);
      end else begin
        complete = 1'b1;
        error    = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer_started <= 1'b0;
      ctrl_written     <= 1'b0;
    end else if (complete) begin
      transfer_started <= 1'b0;
      ctrl_written     <= 1'b0;
    end else begin
      transfer_started <= transfer_started | start_transfer;
      ctrl_written     <= ctrl_written | (access & write_ctrl);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= 32'd0;
    end else begin
      pready  <= complete;
      pslverr <= complete & error;
      if (complete) begin
        prdata <= read_data;
      end
    end
  end

endmodule
