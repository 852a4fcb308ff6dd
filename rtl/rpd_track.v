// =============================================================================
// rpd_track.v : plane filter, tracking mode and next window
// =============================================================================

module rpd_track (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        update,
    input  wire        peak_valid,
    input  wire [12:0] pitch_measure,
    input  wire [10:0] roll_measure,
    input  wire [13:0] height_measure,
    input  wire        track_enable,
    input  wire [2:0]  filter_shift,
    input  wire [3:0]  lost_limit,
    output reg         done,
    output reg         tracked,
    output reg  [3:0]  lost_count,
    output reg  [12:0] pitch_estimate,
    output reg  [10:0] roll_estimate,
    output reg  [13:0] height_estimate,
    output wire [4:0]  pitch_start
);

    // Sequence
    // A valid peak in tracked mode takes two more cycles: the differences,
    // then the shift and add.
    reg  difference_phase;
    reg  apply_phase;
    wire filter = update & peak_valid & tracked;
    wire copy   = update & peak_valid & ~tracked;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            difference_phase <= 1'b0;
            apply_phase      <= 1'b0;
            done             <= 1'b0;
        end else begin
            difference_phase <= filter;
            apply_phase      <= difference_phase;
            done             <= apply_phase | (update & ~filter);
        end
    end

    // Mode and lost count
    wire [3:0] limit       = (lost_limit == 4'd0) ? 4'd1 : lost_limit;
    wire [4:0] lost_next   = {1'b0, lost_count} + 5'd1;
    wire       limit_met   = (lost_next >= {1'b0, limit});

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tracked    <= 1'b0;
            lost_count <= 4'd0;
        end else if (update & peak_valid) begin
            tracked    <= track_enable;
            lost_count <= 4'd0;
        end else if (update & tracked) begin
            if (limit_met) begin
                tracked    <= 1'b0;
                lost_count <= 4'd0;
            end else begin
                lost_count <= lost_next[3:0];
            end
        end
    end

    // Gated group
    wire gated_clk;

    rpd_clock_gate u_gate (
        .clk       (clk),
        .enable    (copy | filter | difference_phase | apply_phase),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // Filter
    // estimate + ((measurement - estimate) >>> filter_shift) lies between the
    // two, so it never leaves the field width.
    reg signed [13:0] pitch_difference;
    reg signed [11:0] roll_difference;
    reg signed [14:0] height_difference;

    wire signed [13:0] pitch_step  = pitch_difference  >>> filter_shift;
    wire signed [11:0] roll_step   = roll_difference   >>> filter_shift;
    wire signed [14:0] height_step = height_difference >>> filter_shift;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [13:0] pitch_sum  = {1'b0, pitch_estimate}  + pitch_step;
    wire [11:0] roll_sum   = {1'b0, roll_estimate}   + roll_step;
    wire [14:0] height_sum = {1'b0, height_estimate} + height_step;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            pitch_difference  <= 14'sd0;
            roll_difference   <= 12'sd0;
            height_difference <= 15'sd0;
        end else if (filter) begin
            pitch_difference  <= {1'b0, pitch_measure}  - {1'b0, pitch_estimate};
            roll_difference   <= {1'b0, roll_measure}   - {1'b0, roll_estimate};
            height_difference <= {1'b0, height_measure} - {1'b0, height_estimate};
        end
    end

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            pitch_estimate  <= 13'd0;
            roll_estimate   <= 11'd0;
            height_estimate <= 14'd0;
        end else if (copy) begin
            pitch_estimate  <= pitch_measure;
            roll_estimate   <= roll_measure;
            height_estimate <= height_measure;
        end else if (apply_phase) begin
            pitch_estimate  <= pitch_sum[12:0];
            roll_estimate   <= roll_sum[10:0];
            height_estimate <= height_sum[13:0];
        end
    end

    // Next window
    // pitch_start = clamp(((pitch_e + 128) >> 8) - 3, 0, 24)
    wire [5:0] rounded_pitch = {1'b0, pitch_estimate[12:8]} + {5'd0, pitch_estimate[7]};

    assign pitch_start = (rounded_pitch < 6'd3)  ? 5'd0  :
                         (rounded_pitch > 6'd27) ? 5'd24 :
                         rounded_pitch[4:0] - 5'd3;

endmodule
