// =============================================================================
// rpd_lane.v : vote lane, one candidate height and address per cycle
// =============================================================================

module rpd_lane #(
    parameter INDEX = 0
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               scan_en,

    // Issue from the sequencer
    input  wire               stall,
    input  wire               issue_valid,
    input  wire [6:0]         issue_base,
    input  wire               tracked,
    input  wire [3:0]         first_pitch,
    input  wire signed [10:0] row_offset,
    input  wire signed [11:0] column_offset,
    input  wire [10:0]        disparity,

    // Frame parameters
    input  wire [95:0]        pitch_slopes,
    input  wire [95:0]        roll_slopes,
    input  wire [3:0]         height_shift,
    input  wire signed [15:0] height_base,

    // Vote to the arbiter
    output reg                vote_valid,
    output reg  [1:0]         vote_bank,
    output reg  [8:0]         vote_word,
    output reg                vote_half,
    output reg                range_miss,
    output wire               busy
);

    // =========================================================================
    // Addend less a signed 12 x 12 product
    // =========================================================================

    // Radix-4 Booth digits of the negated multiplier give six rows of 13 bits.
    // Each row's sign bit is inverted and SIGN_CORRECTION (minus the sum of
    // 2^(12+2i), modulo 2^24) puts back what that removes, so no row is
    // sign-extended. The rows, the addend and the corrections meet in a
    // carry-save tree and one carry-propagate adder.
    localparam [23:0] SIGN_CORRECTION = 24'hAAB000;

    function [47:0] carry_save;
        input [23:0] first;
        input [23:0] second;
        input [23:0] third;
        begin
            carry_save = {((first & second) | (first & third) | (second & third)) << 1,
                          first ^ second ^ third};
        end
    endfunction

    // The carries form a Kogge-Stone tree, because synthesis turns a plain
    // adder into a long carry chain here.
    function [23:0] prefix_add;
        input [23:0] first;
        input [23:0] second;
        reg   [23:0] generate_bits;
        reg   [23:0] propagate_bits;
        reg   [23:0] next_generate;
        reg   [23:0] next_propagate;
        integer      span;
        integer      j;
        begin
            generate_bits  = first & second;
            propagate_bits = first ^ second;
            for (span = 1; span < 24; span = span * 2) begin
                next_generate  = generate_bits;
                next_propagate = propagate_bits;
                for (j = span; j < 24; j = j + 1) begin
                    next_generate[j]  = generate_bits[j] | (propagate_bits[j] & generate_bits[j-span]);
                    next_propagate[j] = propagate_bits[j] & propagate_bits[j-span];
                end
                generate_bits  = next_generate;
                propagate_bits = next_propagate;
            end
            prefix_add = first ^ second ^ {generate_bits[22:0], 1'b0};
        end
    endfunction

    function [23:0] subtract_product;
        input [23:0]  addend;
        input [11:0]  multiplicand;
        input [11:0]  multiplier;
        reg   [12:0]  padded;
        reg   [2:0]   group;
        reg           one;
        reg           two;
        reg   [12:0]  digit;
        reg   [143:0] rows;
        reg   [23:0]  corrections;
        reg   [47:0]  level1_low;
        reg   [47:0]  level1_high;
        reg   [47:0]  level2_low;
        reg   [47:0]  level2_high;
        reg   [47:0]  level3;
        reg   [47:0]  level4;
        integer       i;
        begin
            padded      = {multiplier, 1'b0};
            corrections = SIGN_CORRECTION;

            // Partial product rows
            for (i = 0; i < 6; i = i + 1) begin
                group              = padded[2*i +: 3];
                one                = group[1] ^ group[0];
                two                = (group[2] & ~group[1] & ~group[0]) | (~group[2] & group[1] & group[0]);
                digit              = ({13{one}} & {multiplicand[11], multiplicand}) | ({13{two}} & {multiplicand, 1'b0});
                digit              = digit ^ {13{~group[2]}};
                rows[24*i +: 24]   = {11'd0, ~digit[12], digit[11:0]} << (2 * i);
                corrections[2*i]   = ~group[2];
            end

            // Carry-save tree
            level1_low       = carry_save(rows[0 +: 24], rows[24 +: 24], rows[48 +: 24]);
            level1_high      = carry_save(rows[72 +: 24], rows[96 +: 24], rows[120 +: 24]);
            level2_low       = carry_save(level1_low[23:0], level1_low[47:24], level1_high[23:0]);
            level2_high      = carry_save(level1_high[47:24], addend, corrections);
            level3           = carry_save(level2_low[23:0], level2_low[47:24], level2_high[23:0]);
            level4           = carry_save(level3[23:0], level3[47:24], level2_high[47:24]);
            subtract_product = prefix_add(level4[23:0], level4[47:24]);
        end
    endfunction

    // =========================================================================
    // Candidate selection
    // =========================================================================

    // Candidate n has roll n mod 8 and the (n div 8)-th owned pitch bin.
    localparam [6:0] OFFSET = INDEX;

    wire [6:0]  candidate   = issue_base + OFFSET;
    wire [6:0]  limit       = tracked ? 7'd16 : 7'd64;
    wire [2:0]  roll        = candidate[2:0];
    wire [3:0]  pitch       = first_pitch + {1'b0, candidate[5:3]};

    // A tracked window that starts above pitch bin 24 runs past the
    // accumulator, and its candidates beyond bin 31 are not voted.
    wire        selected    = issue_valid & (candidate < limit) & ~pitch[3];

    wire signed [11:0] pitch_slope = pitch_slopes[pitch[2:0]*12 +: 12];
    wire signed [11:0] roll_slope  = roll_slopes[roll*12 +: 12];

    reg                select_valid;
    reg                pitch_valid;
    reg                height_valid;

    // =========================================================================
    // Data stages on a gated clock
    // =========================================================================

    wire        gated_clk;
    wire        advance     = ~stall & (selected | select_valid | pitch_valid | height_valid);

    rpd_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (advance),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // Stage 1: slopes and offsets of the candidate
    reg signed [11:0] select_pitch_slope;
    reg signed [11:0] select_roll_slope;
    reg signed [10:0] select_row_offset;
    reg signed [11:0] select_column_offset;
    reg        [10:0] select_disparity;
    reg        [2:0]  select_pitch;
    reg        [2:0]  select_roll;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            select_pitch_slope   <= 12'sd0;
            select_roll_slope    <= 12'sd0;
            select_row_offset    <= 11'sd0;
            select_column_offset <= 12'sd0;
            select_disparity     <= 11'd0;
            select_pitch         <= 3'd0;
            select_roll          <= 3'd0;
        end else begin
            select_pitch_slope   <= pitch_slope;
            select_roll_slope    <= roll_slope;
            select_row_offset    <= row_offset;
            select_column_offset <= column_offset;
            select_disparity     <= disparity;
            select_pitch         <= pitch[2:0];
            select_roll          <= roll;
        end
    end

    // Stage 2: disparity term less the pitch product
    wire [23:0] pitch_term = subtract_product({5'd0, select_disparity, 8'd0},
                                              select_pitch_slope,
                                              {select_row_offset[10], select_row_offset});

    reg        [23:0] partial_term;
    reg signed [11:0] partial_roll_slope;
    reg signed [11:0] partial_column_offset;
    reg        [2:0]  partial_pitch;
    reg        [2:0]  partial_roll;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_term          <= 24'd0;
            partial_roll_slope    <= 12'sd0;
            partial_column_offset <= 12'sd0;
            partial_pitch         <= 3'd0;
            partial_roll          <= 3'd0;
        end else begin
            partial_term          <= pitch_term;
            partial_roll_slope    <= select_roll_slope;
            partial_column_offset <= select_column_offset;
            partial_pitch         <= select_pitch;
            partial_roll          <= select_roll;
        end
    end

    // Stage 3: less the roll product
    wire [23:0] full_term = subtract_product(partial_term,
                                             partial_roll_slope,
                                             partial_column_offset);

    reg signed [23:0] height_term;
    reg        [2:0]  height_pitch;
    reg        [2:0]  height_roll;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            height_term  <= 24'sd0;
            height_pitch <= 3'd0;
            height_roll  <= 3'd0;
        end else begin
            height_term  <= full_term;
            height_pitch <= partial_pitch;
            height_roll  <= partial_roll;
        end
    end

    // Stage 4: height, range and bank address
    wire signed [23:0] shifted_term = height_term >>> height_shift;
    wire signed [24:0] height       = {shifted_term[23], shifted_term} - {{9{height_base[15]}}, height_base};
    wire               in_range     = (height[24:6] == 19'd0);

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            vote_bank <= 2'd0;
            vote_word <= 9'd0;
            vote_half <= 1'b0;
        end else begin
            vote_bank <= height_roll[1:0] + height[4:3];
            vote_word <= {height_pitch, height_roll, height[5], height[2:1]};
            vote_half <= height[0];
        end
    end

    // =========================================================================
    // Stage valid bits
    // =========================================================================

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_valid <= 1'b0;
            pitch_valid  <= 1'b0;
            height_valid <= 1'b0;
            vote_valid   <= 1'b0;
            range_miss   <= 1'b0;
        end else if (!stall) begin
            select_valid <= selected;
            pitch_valid  <= select_valid;
            height_valid <= pitch_valid;
            vote_valid   <= height_valid & in_range;
            range_miss   <= height_valid & ~in_range;
        end
    end

    assign busy = select_valid | pitch_valid | height_valid | vote_valid | range_miss;

endmodule
