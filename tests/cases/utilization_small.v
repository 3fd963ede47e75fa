// A netlist of one inverter, far too small for any outline, for the utilization check to refuse outside the frozen outline
module lahr_orb (a, y);
  input a;
  output y;
  INVx2_ASAP7_75t_R u_inv (.A(a), .Y(y));
endmodule
