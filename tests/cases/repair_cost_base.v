// The base of tests/cases/repair_cost_netlist.v, without its xor cell
module cost_case (input a, input b, output y, output z);
  sg13g2_buf_1 u_buf (.A(a), .X(y));
endmodule
