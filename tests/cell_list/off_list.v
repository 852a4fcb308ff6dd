// -----------------------------------------------------------------------------
// off_list.v   Netlist holding one off-list cell
// -----------------------------------------------------------------------------

module cell_list_off_list (clk, rst_n, a, b, c, d, q);
  input  clk;
  input  rst_n;
  input  a;
  input  b;
  input  c;
  input  d;
  output q;

  wire   all_n;
  wire   all;

  // Four-input NAND, removed by the yield-approved list
  sg13g2_nand4_1    u_nand    (.A(a), .B(b), .C(c), .D(d), .Y(all_n));
  sg13g2_inv_2      u_inv     (.A(all_n), .Y(all));
  sg13g2_dfrbpq_2   u_flop    (.CLK(clk), .RESET_B(rst_n), .D(all), .Q(q));
endmodule
