// =============================================================================
// rpd_bank.v : counter bank and its read-modify-write pipeline
// =============================================================================

module rpd_bank (
    input  wire        clk,
    input  wire        rst_n,

    // R0: the arbiter's grant register
    input  wire        vote_valid,
    input  wire [8:0]  vote_addr,
    input  wire        vote_half,

    // Peak scan and readback, only while the vote pipeline is idle
    input  wire        aux_read_valid,
    input  wire [8:0]  aux_read_addr,
    output wire [31:0] aux_read_data,
    output reg         aux_read_data_valid,

    // Bank clear, only while the vote pipeline is idle
    input  wire        clear_valid,
    input  wire [8:0]  clear_addr,

    output wire        busy
);

    // =========================================================================
    // SRAM
    // =========================================================================

    wire [31:0] read_data;
    reg         r3_write;
    reg  [8:0]  r3_addr;
    reg  [31:0] r3_data;

    rpd_sram_512x32 u_sram (
        .clk        (clk),
        .read_en    (vote_valid | aux_read_valid),
        .read_addr  (vote_valid ? vote_addr : aux_read_addr),
        .read_data  (read_data),
        .write_en   (r3_write),
        .write_addr (r3_addr),
        .write_data (r3_data)
    );

    // =========================================================================
    // R1: read capture and compares
    // =========================================================================

    // A_DOUT settles late in the cycle, so it goes into read_capture alone.
    reg  [31:0] read_capture;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_capture <= 32'd0;
        end else begin
            read_capture <= read_data;
        end
    end

    reg         r1_valid;
    reg  [8:0]  r1_addr;
    reg         r1_half;
    reg         aux_pending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            r1_valid            <= 1'b0;
            r1_addr             <= 9'd0;
            r1_half             <= 1'b0;
            aux_pending         <= 1'b0;
            aux_read_data_valid <= 1'b0;
        end else begin
            r1_valid            <= vote_valid;
            r1_addr             <= vote_addr;
            r1_half             <= vote_half;
            aux_pending         <= aux_read_valid & ~vote_valid;
            aux_read_data_valid <= aux_pending;
        end
    end

    assign aux_read_data = read_capture;

    // Writes still ahead of the R1 vote: R2, R3 and W1 now, which are R3, W1
    // and W2 when the vote reaches R2. Older writes were in the SRAM before
    // its read.
    reg         r2_valid;
    reg  [8:0]  r2_addr;
    reg         r2_half;
    reg         w1_write;
    reg  [8:0]  w1_addr;

    wire        match_r2    = r2_valid & (r2_addr == r1_addr);
    wire        match_r3    = r3_write & (r3_addr == r1_addr);
    wire        match_w1    = w1_write & (w1_addr == r1_addr);

    // =========================================================================
    // R2: forward, increment and merge
    // =========================================================================

    reg         forward_r3;
    reg         forward_w1;
    reg         forward_w2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            r2_valid   <= 1'b0;
            r2_addr    <= 9'd0;
            r2_half    <= 1'b0;
            forward_r3 <= 1'b0;
            forward_w1 <= 1'b0;
            forward_w2 <= 1'b0;
        end else begin
            r2_valid   <= r1_valid;
            r2_addr    <= r1_addr;
            r2_half    <= r1_half;
            forward_r3 <= r1_valid & match_r2;
            forward_w1 <= r1_valid & match_r3;
            forward_w2 <= r1_valid & match_w1;
        end
    end

    reg  [31:0] w1_data;
    reg  [31:0] w2_data;

    // Word with the voted half counted up, saturating
    function [31:0] counted;
        input [31:0] word;
        input        half;
        reg   [15:0] count;
        reg   [15:0] next_count;
        begin
            count      = half ? word[31:16] : word[15:0];
            next_count = (count == 16'hFFFF) ? count : count + 16'd1;
            counted    = half ? {next_count, word[15:0]} : {word[31:16], next_count};
        end
    endfunction

    // Youngest write of the word, else the SRAM word
    // Each source is counted up before the select, so the forward flags,
    // which fan out to every bit, only drive the last mux.
    wire [31:0] counted_r3   = counted(r3_data, r2_half);
    wire [31:0] counted_w1   = counted(w1_data, r2_half);
    wire [31:0] counted_w2   = counted(w2_data, r2_half);
    wire [31:0] counted_read = counted(read_capture, r2_half);

    wire [31:0] merged_word  = forward_r3 ? counted_r3 :
                               forward_w1 ? counted_w1 :
                               forward_w2 ? counted_w2 :
                                            counted_read;

    // =========================================================================
    // R3: port B write, the vote or a clear
    // =========================================================================

    reg         r3_vote;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            r3_vote  <= 1'b0;
            r3_write <= 1'b0;
            r3_addr  <= 9'd0;
            r3_data  <= 32'd0;
        end else begin
            r3_vote  <= r2_valid;
            r3_write <= r2_valid | clear_valid;
            r3_addr  <= r2_valid ? r2_addr : clear_addr;
            r3_data  <= r2_valid ? merged_word : 32'd0;
        end
    end

    // =========================================================================
    // W1 and W2: the last two written words
    // =========================================================================

    // The history moves every cycle, so W1 is always the write of the cycle
    // before. Clears enter it as well, so a vote after a clear never takes an
    // older count. W2 needs no address, because its compare was made in R1
    // while it was W1.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            w1_write <= 1'b0;
            w1_addr  <= 9'd0;
            w1_data  <= 32'd0;
            w2_data  <= 32'd0;
        end else begin
            w1_write <= r3_write;
            w1_addr  <= r3_addr;
            w1_data  <= r3_data;
            w2_data  <= w1_data;
        end
    end

    assign busy = vote_valid | r1_valid | r2_valid | r3_vote;

endmodule
