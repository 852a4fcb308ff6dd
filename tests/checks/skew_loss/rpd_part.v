// -----------------------------------------------------------------------------
// rpd_part.v   Small partition for the skew-loss check
// -----------------------------------------------------------------------------

module rpd_part (clk, vote_in, peak_out);
  input  clk;
  input  vote_in;
  output peak_out;

  sg13g2_dfrbpq_2 peak_register (.CLK(clk), .D(vote_in), .RESET_B(1'b1), .Q(peak_out));
endmodule
