// Audit case: passes (no withdrawn cell, SLVT one cell in five)
module audit_parity (a, b, c, y);
  input a;
  input b;
  input c;
  output y;
  wire ab;
  XOR2x1_ASAP7_75t_R u_xor0 (.A(a), .B(b), .Y(ab));
  XOR2x1_ASAP7_75t_L u_xor1 (.A(ab), .B(c), .Y(y));
endmodule

module audit_good (clk, a, b, c, q);
  input clk;
  input a;
  input b;
  input c;
  output q;
  wire y;
  wire d;
  wire qn;
  audit_parity u_parity (.a(a), .b(b), .c(c), .y(y));
  INVx1_ASAP7_75t_SL u_inv (.A(y), .Y(d));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(d), .QN(qn));
  BUFx2_ASAP7_75t_R u_out (.A(qn), .Y(q));
endmodule
