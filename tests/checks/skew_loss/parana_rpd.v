// -----------------------------------------------------------------------------
// parana_rpd.v   Small top for the skew-loss check
// -----------------------------------------------------------------------------

module parana_rpd (clk, ring_clk, rst_n, scan_en, test_mode, plane_valid, ring_out_valid);
  input  clk;
  input  ring_clk;
  input  rst_n;
  input  scan_en;
  input  test_mode;
  output plane_valid;
  output ring_out_valid;

  wire        clk_root;
  wire        clk_leaf_0;
  wire        clk_leaf_1;
  wire        ring_root;
  wire        reset_n;
  wire        buffer_read;
  wire        held_keep;
  wire        held_next;
  wire        peak_valid;
  wire        ring_in_data;
  wire        ring_out_data;
  wire        ring_seen;
  wire [31:0] fifo_write_data;
  wire [31:0] fifo_read_data;
  wire [3:0]  part_out;

  // Clock trees
  sg13g2_buf_16 clk_port_buffer  (.A(clk), .X(clk_root));
  sg13g2_buf_8  clk_leaf_buffer_0 (.A(clk_root), .X(clk_leaf_0));
  sg13g2_buf_8  clk_leaf_buffer_1 (.A(clk_root), .X(clk_leaf_1));
  sg13g2_buf_16 ring_port_buffer (.A(ring_clk), .X(ring_root));

  // FIFO read to the window, the path of the planted fault
  sg13g2_sdfrbpq_2 \u_ingress.buffer_read[0]$_DFFE_PN0P_  (.CLK(clk_leaf_0), .D(fifo_read_data[0]), .RESET_B(reset_n),
      .SCD(1'b0), .SCE(scan_en), .Q(buffer_read));
  sg13g2_and2_2 window_keep (.A(buffer_read), .B(peak_valid), .X(held_next));
  sg13g2_sdfrbpq_2 \u_window.held_keep$_DFFE_PN0P_  (.CLK(clk_leaf_1), .D(held_next), .RESET_B(reset_n),
      .SCD(buffer_read), .SCE(scan_en), .Q(held_keep));

  // FIFO
  sg13g2_sdfrbpq_2 \u_ingress.input_data[0]$_DFF_PN0_  (.CLK(clk_leaf_0), .D(held_keep), .RESET_B(reset_n),
      .SCD(held_keep), .SCE(scan_en), .Q(fifo_write_data[0]));
  RM_IHPSG13_2P_256x32_c2_bm_bist \u_ingress.u_sram.u_macro  (.A_CLK(clk_leaf_0), .B_CLK(clk_leaf_0),
      .A_REN(1'b1), .A_WEN(1'b0), .A_MEN(1'b1), .B_REN(1'b0), .B_WEN(1'b1), .B_MEN(1'b1),
      .A_BIST_EN(1'b0), .B_BIST_EN(1'b0), .B_DIN(fifo_write_data), .A_DOUT(fifo_read_data));

  // Partitions
  rpd_part u_part0 (.clk(clk_root), .vote_in(held_keep), .peak_out(part_out[0]));
  rpd_part u_part1 (.clk(clk_root), .vote_in(held_keep), .peak_out(part_out[1]));
  rpd_part u_part2 (.clk(clk_root), .vote_in(held_keep), .peak_out(part_out[2]));
  rpd_part u_part3 (.clk(clk_root), .vote_in(held_keep), .peak_out(part_out[3]));
  sg13g2_sdfrbpq_2 \u_merge.peak_valid$_DFF_PN0_  (.CLK(clk_leaf_1), .D(part_out[0]), .RESET_B(reset_n),
      .SCD(held_keep), .SCE(scan_en), .Q(peak_valid));
  sg13g2_buf_2 plane_valid_buffer (.A(peak_valid), .X(plane_valid));

  // Reset synchronizer
  sg13g2_sdfrbpq_2 \u_clk_reset_sync.sync_stage2$_DFF_PN0_  (.CLK(clk_leaf_1), .D(1'b1), .RESET_B(rst_n),
      .SCD(1'b0), .SCE(scan_en), .Q(reset_n));

  // Register ring and its crossing into clk
  sg13g2_sdfrbpq_2 \u_ring.in_data[0]$_DFF_PN0_  (.CLK(ring_root), .D(ring_out_data), .RESET_B(rst_n),
      .SCD(1'b0), .SCE(scan_en), .Q(ring_in_data));
  sg13g2_sdfrbpq_2 \u_ring.out_data[0]$_DFF_PN0_  (.CLK(ring_root), .D(ring_in_data), .RESET_B(rst_n),
      .SCD(1'b0), .SCE(scan_en), .Q(ring_out_data));
  sg13g2_buf_2 ring_out_buffer (.A(ring_out_data), .X(ring_out_valid));
  sg13g2_sdfrbpq_2 \u_ring_sync.stage1$_DFF_PN0_  (.CLK(clk_leaf_1), .D(ring_out_data), .RESET_B(reset_n),
      .SCD(1'b0), .SCE(scan_en), .Q(ring_seen));
endmodule
