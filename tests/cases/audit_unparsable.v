// Audit case: fails because the file is not a structural netlist
module audit_unparsable (a, y);
  input a;
  output y;
  always @(a) y <= a
  INVx1_ASAP7_75t_R u_inv (.A(a) .Y(y);
