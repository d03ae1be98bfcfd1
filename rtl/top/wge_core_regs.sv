// Core side of the register handshake, with the counters and status it reads. A request is
// served once per rising level of the synchronized request, and only after the request has
// been seen low since this side's reset, so a request left high across a core reset is never
// served twice. The request's payload is taken into registers enabled only by the served
// request, and acted on in the next cycle, when the acknowledge rises.
module wge_core_regs #(
  parameter int TILE_END_DELAY = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request_async,
  input  logic [1:0]  request_kind,
  input  logic [2:0]  request_index,
  input  logic        request_ctrl,
  output logic        acknowledge,
  output logic [31:0] snapshot,
  output logic        steal_en,
  output logic        ctrl_valid,
  input  logic        beat_in,
  input  logic        tile_start,
  input  logic        format_error_event,
  input  logic        beat_out,
  input  logic        tile_end,
  input  logic [3:0]  steal_count,
  input  logic [3:0]  refusal_count
);

  localparam logic [1:0] KIND_COPY  = 2'd1;
  localparam logic [1:0] KIND_CLEAR = 2'd2;

  logic        request;
  logic        armed;
  logic        serve;
  logic        served;
  logic [1:0]  served_kind;
  logic        served_ctrl;
  logic        clear;

  logic [31:0] tiles;
  logic [31:0] beats_in;
  logic [31:0] beats_out;
  logic [31:0] steals;
  logic [31:0] refusals;
  logic [31:0] tile_cycles;
  logic        format_error;
  logic [2:0]  tiles_in_flight;
  logic [31:0] cycle;
  logic [31:0] start_cycle [4];
  logic [1:0]  start_write;
  logic [1:0]  start_read;
  logic [31:0] oldest_start;
  logic [31:0] elapsed;
  logic [1:0]  tile_ended;
  logic [31:0] value;

  wge_sync #(.WIDTH(1)) u_request_sync (
    .clk      (clk),
    .in_async (request_async),
    .out_sync (request)
  );

  // Handshake
  assign serve = armed & request & ~acknowledge & ~served;
  assign clear = served & (served_kind == KIND_CLEAR);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed       <= 1'b0;
      served      <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      armed  <= armed | ~request;
      served <= serve;
      if (served) begin
        acknowledge <= 1'b1;
      end else if (~request) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (serve) begin
      served_kind <= request_kind;
      served_ctrl <= request_ctrl;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steal_en   <= 1'b1;
      ctrl_valid <= 1'b0;
    end else if (served & (served_kind == KIND_COPY)) begin
      steal_en   <= served_ctrl;
      ctrl_valid <= 1'b1;
    end
  end

  // Snapshot
  always_comb begin
    case (request_index)
      3'd0:    value = {29'd0, ctrl_valid, format_error, tiles_in_flight != 3'd0};
      3'd1:    value = tiles;
      3'd2:    value = beats_in;
      3'd3:    value = beats_out;
      3'd4:    value = steals;
      3'd5:    value = refusals;
      default: value = tile_cycles;
    endcase
  end

  always_ff @(posedge clk) begin
    if (serve) begin
      snapshot <= value;
    end
  end

  // Counters
  always_ff @(posedge clk) begin
    if (!rst_n | clear) begin
      tiles        <= 32'd0;
      beats_in     <= 32'd0;
      beats_out    <= 32'd0;
      steals       <= 32'd0;
      refusals     <= 32'd0;
      format_error <= 1'b0;
    end else begin
      tiles        <= tiles + 32'(tile_end);
      beats_in     <= beats_in + 32'(beat_in);
      beats_out    <= beats_out + 32'(beat_out);
      steals       <= steals + 32'(steal_count);
      refusals     <= refusals + 32'(refusal_count);
      format_error <= format_error | format_error_event;
    end
  end

  // Tile timing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle           <= 32'd0;
      tiles_in_flight <= 3'd0;
      start_write     <= 2'd0;
      start_read      <= 2'd0;
      tile_cycles     <= 32'd0;
      tile_ended      <= 2'd0;
    end else begin
      cycle           <= cycle + 32'd1;
      tiles_in_flight <= tiles_in_flight + 3'(tile_start) - 3'(tile_end);
      start_write     <= start_write + 2'(tile_start);
      start_read      <= start_read + 2'(tile_end);
      tile_ended      <= {tile_ended[0], tile_end};
      if (tile_ended[1]) begin
        tile_cycles <= elapsed;
      end
    end
  end

  // The oldest start and the difference each take a cycle, and the start stamps carry that
  // cycle and the tile end's delay.
  always_ff @(posedge clk) begin
    if (tile_start) begin
      start_cycle[start_write] <= cycle + 32'(TILE_END_DELAY + 1);
    end
    oldest_start <= start_cycle[start_read];
    elapsed      <= cycle - oldest_start;
  end

endmodule
