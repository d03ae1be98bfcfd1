// Audit case: fails on an xp33 drive strength inside a submodule
module audit_xp33_inner (a, y);
  input a;
  output y;
  INVxp33_ASAP7_75t_R u_inv (.A(a), .Y(y));
endmodule

module audit_xp33 (a, b, y);
  input a;
  input b;
  output y;
  wire n;
  audit_xp33_inner u_inner (.a(a), .y(n));
  NAND2x1_ASAP7_75t_R u_nand (.A(n), .B(b), .Y(y));
endmodule
