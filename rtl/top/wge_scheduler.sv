// Steal scheduler and chunk barrier at the centre of the spine. The work counts pass one
// register stage and a two-stage tournament that keeps the most and second most loaded
// partitions, lowest index first on a tie. A steal request goes from the thief's port through
// the choice into the one register stage of the request path, so the victim sees it in the
// cycle after the thief raised it; requests that meet wait in a pending set.
module wge_scheduler (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            steal_en,
  input  logic [7:0][8:0] sc_work,
  input  logic [7:0]      sc_done,
  input  logic [7:0]      xo_req,
  output logic            sc_steal_en,
  output logic [7:0]      xi_req_valid,
  output logic [2:0]      xi_req_thief,
  output logic [7:0]      refuse,
  output logic            chunk_retired
);

  typedef struct packed {
    logic [8:0] first_work;
    logic [2:0] first;
    logic [8:0] second_work;
    logic [2:0] second;
  } loaded_t;

  logic [7:0][8:0] work;
  logic [7:0]      done;
  logic [7:0][1:0] done_count;
  logic [7:0][1:0] done_total;
  logic            retire;
  loaded_t [1:0]   group_choice;
  loaded_t         choice;
  loaded_t         leaf [8];
  loaded_t         pair [4];

  logic [7:0]      pending;
  logic [7:0]      waiting;
  logic [7:0]      taken;
  logic [2:0]      thief;
  logic [2:0]      victim;
  logic            forward;

  // Inputs from the partitions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 8'd0;
    end else begin
      done <= sc_done;
    end
    work        <= sc_work;
    sc_steal_en <= steal_en;
  end

  // Chunk barrier
  always_comb begin
    retire = 1'b1;
    for (int p = 0; p < 8; p++) begin
      done_total[p] = done_count[p] + 2'(done[p]);
      retire        = retire & (done_total[p] != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_count    <= '0;
      chunk_retired <= 1'b0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        done_count[p] <= done_total[p] - 2'(retire);
      end
      chunk_retired <= retire;
    end
  end

  // Most loaded partitions
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      leaf[p] = '{first_work: work[p], first: 3'(p), second_work: 9'd0, second: 3'(p)};
    end
    for (int i = 0; i < 4; i++) begin
      pair[i] = merge(leaf[2*i], leaf[2*i+1]);
    end
  end

  always_ff @(posedge clk) begin
    group_choice[0] <= merge(pair[0], pair[1]);
    group_choice[1] <= merge(pair[2], pair[3]);
    choice          <= merge(group_choice[0], group_choice[1]);
  end

  // Request arbitration
  always_comb begin
    waiting = pending | xo_req;
    for (int p = 0; p < 8; p++) begin
      taken[p] = waiting[p] & ~|(waiting & ((8'd1 << p) - 8'd1));
    end
    thief = 3'd0;
    for (int p = 0; p < 8; p++) begin
      thief = thief | (taken[p] ? 3'(p) : 3'd0);
    end
    if (thief == choice.first) begin
      victim  = choice.second;
      forward = choice.second_work != 9'd0;
    end else begin
      victim  = choice.first;
      forward = choice.first_work != 9'd0;
    end
  end

  // The crossbar's thief register is the one stage of a none answer.
  assign refuse = forward ? 8'd0 : taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending      <= 8'd0;
      xi_req_valid <= 8'd0;
    end else begin
      pending      <= waiting & ~taken;
      xi_req_valid <= (taken != 8'd0 && forward) ? 8'(1) << victim : 8'd0;
    end
    xi_req_thief <= thief;
  end

  function automatic loaded_t merge(input loaded_t low, input loaded_t high);
    loaded_t result;
    if (low.first_work >= high.first_work) begin
      result.first_work = low.first_work;
      result.first      = low.first;
      if (low.second_work >= high.first_work) begin
        result.second_work = low.second_work;
        result.second      = low.second;
      end else begin
        result.second_work = high.first_work;
        result.second      = high.first;
      end
    end else begin
      result.first_work = high.first_work;
      result.first      = high.first;
      if (low.first_work >= high.second_work) begin
        result.second_work = low.first_work;
        result.second      = low.first;
      end else begin
        result.second_work = high.second_work;
        result.second      = high.second;
      end
    end
    return result;
  endfunction

endmodule
