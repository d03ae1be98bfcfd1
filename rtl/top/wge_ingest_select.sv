// Late part of the ingest's next-state logic. in_valid and in_data arrive late in the cycle,
// so everything that does not depend on them is worked out beforehand, and this block only
// counts the column ends of the beat on the port and chooses among the prepared values and
// rows left. Synthesis keeps this block as a level of its own, so that the late inputs
// stay close to the registers.
module wge_ingest_select (
  input  logic            in_valid,
  input  logic            in_ready,
  input  logic [3:0][3:0] last_bits,
  input  logic [4:1]      rows_left_is,
  input  logic [4:0][6:0] rows_left_less,
  input  logic            activation,
  input  logic [2:0]      ready_case,
  output logic            accept,
  output logic            chunk_closes,
  output logic [6:0]      rows_left_after,
  output logic            ready_next
);

  logic [3:0] column_end;
  logic [3:0] ends_at_least;
  logic [4:0] ends_exactly;

  // Column ends in the beat
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      column_end[w] = |last_bits[w];
    end
    ends_at_least[0] = |column_end;
    ends_at_least[1] = (column_end[0] & (column_end[1] | column_end[2] | column_end[3])) |
                       (column_end[1] & (column_end[2] | column_end[3])) | (column_end[2] & column_end[3]);
    ends_at_least[2] = (column_end[0] & column_end[1] & (column_end[2] | column_end[3])) |
                       (column_end[2] & column_end[3] & (column_end[0] | column_end[1]));
    ends_at_least[3] = &column_end;
  end

  assign ends_exactly = {ends_at_least[3], ends_at_least[2:0] & ~ends_at_least[3:1], ~ends_at_least[0]};
  assign chunk_closes = |(rows_left_is & ends_at_least);

  always_comb begin
    rows_left_after = 7'd0;
    for (int k = 0; k < 5; k++) begin
      rows_left_after = rows_left_after | (ends_exactly[k] ? rows_left_less[k] : 7'd0);
    end
  end
  assign accept       = in_valid & in_ready;

  // Choice among the prepared values
  always_comb begin
    if (!accept) begin
      ready_next = ready_case[0];
    end else if (activation & chunk_closes) begin
      ready_next = ready_case[2];
    end else begin
      ready_next = ready_case[1];
    end
  end

endmodule
