// Audit case: fails on a flop with asynchronous set and reset
module audit_async (clk, d, set_n, reset_n, qn);
  input clk;
  input d;
  input set_n;
  input reset_n;
  output qn;
  DFFASRHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(d), .SETN(set_n), .RESETN(reset_n), .QN(qn));
endmodule
