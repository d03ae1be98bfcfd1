// Reset synchronizers and the core reset pipeline
module wge_reset #(
  parameter int CORE_COPIES = 1
) (
  input  logic                   clk_core,
  input  logic                   clk_apb,
  input  logic                   rst_core_n,
  input  logic                   rst_apb_n,
  output logic [CORE_COPIES-1:0] core_rst_n,
  output logic                   apb_rst_n,
  output logic                   core_up_apb
);

  logic core_sync_n;
  logic core_pipe_n;

  // Core reset
  wge_sync #(.WIDTH(1)) u_core_sync (
    .clk      (clk_core),
    .in_async (rst_core_n),
    .out_sync (core_sync_n)
  );

  always_ff @(posedge clk_core) begin
    core_pipe_n <= core_sync_n;
  end

  // Last stage, one copy for each consumer
  // One flop cannot reach every reset and clock gate enable across the die in a cycle, so each
  // consumer has a copy of its own that can be placed next to it. The keep attribute on a
  // one-bit register of its own stops synthesis from merging the copies.
  for (genvar i = 0; i < CORE_COPIES; i++) begin : g_copy
    (* keep *) always_ff @(posedge clk_core) begin
      core_rst_n[i] <= core_pipe_n;
    end
  end

  // Register reset
  wge_sync #(.WIDTH(1)) u_apb_sync (
    .clk      (clk_apb),
    .in_async (rst_apb_n),
    .out_sync (apb_rst_n)
  );

  // Core reset as seen by the register side
  wge_sync #(.WIDTH(1)) u_core_seen (
    .clk      (clk_apb),
    .in_async (rst_core_n),
    .out_sync (core_up_apb)
  );

endmodule
