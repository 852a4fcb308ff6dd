// -----------------------------------------------------------------------------
// clean.v   Netlist of approved cells only
// -----------------------------------------------------------------------------

module cell_list_clean (clk, rst_n, a, b, c, d, q);
  input  clk;
  input  rst_n;
  input  a;
  input  b;
  input  c;
  input  d;
  output q;

  wire   ab_n;
  wire   cd_n;
  wire   sum;

  sg13g2_nand2_1    u_nand_ab (.A(a), .B(b), .Y(ab_n));
  sg13g2_nand2_1    u_nand_cd (.A(c), .B(d), .Y(cd_n));
  sg13g2_or2_1      u_or      (.A(ab_n), .B(cd_n), .X(sum));
  sg13g2_dfrbpq_2   u_flop    (.CLK(clk), .RESET_B(rst_n), .D(sum), .Q(q));
endmodule
