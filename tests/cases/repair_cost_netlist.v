// A netlist with one cell more than tests/cases/repair_cost_base.v, of a master that
// tests/cases/repair_cost_prices.tsv does not price and whose function it has no kin of
module cost_case (input a, input b, output y, output z);
  sg13g2_buf_1 u_buf (.A(a), .X(y));
  sg13g2_xor2_1 u_xor (.A(a), .B(b), .X(z));
endmodule
