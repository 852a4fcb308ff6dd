// =============================================================================
// rpd_sram_256x32.v : FIFO SRAM, read on port A, write on port B
// =============================================================================

module rpd_sram_256x32 (
    input  wire        clk,
    input  wire        read_en,
    input  wire [7:0]  read_addr,
    output wire [31:0] read_data,
    input  wire        write_en,
    input  wire [7:0]  write_addr,
    input  wire [31:0] write_data
);

    // Tie-offs
    localparam [31:0] ALL_ONES  = {32{1'b1}};
    localparam [31:0] ALL_ZEROS = {32{1'b0}};

    wire [31:0] unused_port_b_data;

    // The macro has no conflict handling, so a read of the word that port B
    // writes in the same cycle returns undefined data. The user must not rely on it.
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (read_en),
        .A_WEN       (1'b0),
        .A_REN       (read_en),
        .A_ADDR      (read_addr),
        .A_DIN       (ALL_ZEROS),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        (ALL_ONES),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (ALL_ZEROS),
        .A_BIST_BM   (ALL_ZEROS),
        .B_CLK       (clk),
        .B_MEN       (write_en),
        .B_WEN       (write_en),
        .B_REN       (1'b0),
        .B_ADDR      (write_addr),
        .B_DIN       (write_data),
        .B_DLY       (1'b1),
        .B_DOUT      (unused_port_b_data),
        .B_BM        (ALL_ONES),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'd0),
        .B_BIST_DIN  (ALL_ZEROS),
        .B_BIST_BM   (ALL_ZEROS)
    );

endmodule
