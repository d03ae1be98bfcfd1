// Audit case: fails on the SLVT share (two cells of five, 40%)
module audit_slvt (a, b, c, y);
  input a;
  input b;
  input c;
  output y;
  wire n0;
  wire n1;
  wire n2;
  wire n3;
  INVx1_ASAP7_75t_SL u_inv0 (.A(a), .Y(n0));
  INVx1_ASAP7_75t_SL u_inv1 (.A(b), .Y(n1));
  NAND2x1_ASAP7_75t_R u_nand0 (.A(n0), .B(n1), .Y(n2));
  NAND2x1_ASAP7_75t_L u_nand1 (.A(n2), .B(c), .Y(n3));
  BUFx2_ASAP7_75t_R u_out (.A(n3), .Y(y));
endmodule
