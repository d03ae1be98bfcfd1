// Reset synchronizers and the core reset pipeline
module wge_reset (
  input  logic clk_core,
  input  logic clk_apb,
  input  logic rst_core_n,
  input  logic rst_apb_n,
  output logic core_rst_n,
  output logic apb_rst_n,
  output logic core_up_apb
);

  logic       core_sync_n;
  logic [1:0] core_pipe_n;

  // Core reset
  wge_sync #(.WIDTH(1)) u_core_sync (
    .clk      (clk_core),
    .in_async (rst_core_n),
    .out_sync (core_sync_n)
  );

  always_ff @(posedge clk_core) begin
    core_pipe_n <= {core_pipe_n[0], core_sync_n};
  end

  assign core_rst_n = core_pipe_n[1];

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
