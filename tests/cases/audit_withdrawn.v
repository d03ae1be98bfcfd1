// Audit case: fails on the withdrawn full adder FAx1
module audit_withdrawn (a, b, ci, con, sn);
  input a;
  input b;
  input ci;
  output con;
  output sn;
  FAx1_ASAP7_75t_R u_adder (.A(a), .B(b), .CI(ci), .CON(con), .SN(sn));
endmodule
