// =============================================================================
// rpd_part_ctrl.v : partition command sequencer, parameters and status
// =============================================================================

module rpd_part_ctrl #(
    parameter LANES = 4
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire [1:0]       part_id,

    // Command queue head
    input  wire             head_valid,
    input  wire [2:0]       head_op,
    input  wire [31:0]      head_data,
    output wire             pop,
    output wire             return_credits,

    // Lane issue and frame parameters
    output wire             issue_valid,
    output reg  [6:0]       issue_base,
    output reg              tracked,
    output reg  [3:0]       first_pitch,
    output wire [10:0]      row_offset,
    output wire [11:0]      column_offset,
    output wire [10:0]      disparity,
    output reg  [95:0]      pitch_slopes,
    output reg  [95:0]      roll_slopes,
    output reg  [3:0]       height_shift,
    output reg  [15:0]      height_base,
    input  wire             stall,
    input  wire             lanes_busy,
    input  wire [LANES-1:0] lane_range_miss,

    // Arbiter and banks
    input  wire             replay_empty,
    input  wire [3:0]       grant_valid,
    input  wire [3:0]       grant_replayed,
    input  wire [3:0]       bank_busy,
    output wire [3:0]       aux_read_valid,
    output wire [8:0]       aux_read_addr,
    input  wire [127:0]     aux_read_data,
    input  wire             aux_read_data_valid,
    output reg              clear_valid,
    output reg  [8:0]       clear_addr,

    // Peak scan
    output reg              scan_start,
    input  wire             scan_read_valid,
    input  wire [8:0]       scan_read_addr,
    input  wire             scan_done,
    input  wire [15:0]      peak_count,
    input  wire [13:0]      peak_index,

    // Status to the ring node
    output reg              status_load,
    output reg  [31:0]      status_votes,
    output reg  [31:0]      status_replays,
    output reg  [31:0]      status_range,

    // Responses
    output reg              rsp_valid,
    output reg  [1:0]       rsp_kind,
    output reg  [31:0]      rsp_data
);

    // =========================================================================
    // Codes
    // =========================================================================

    localparam [2:0] OP_SAMPLE     = 3'd0;
    localparam [2:0] OP_PARAM      = 3'd1;
    localparam [2:0] OP_FRAME_END  = 3'd2;
    localparam [2:0] OP_READBACK   = 3'd3;
    localparam [2:0] OP_CLEAR      = 3'd4;

    localparam [3:0] PARAM_CENTER  = 4'd0;
    localparam [3:0] PARAM_PITCH   = 4'd1;
    localparam [3:0] PARAM_ROLL    = 4'd2;
    localparam [3:0] PARAM_HEIGHT  = 4'd3;
    localparam [3:0] PARAM_WINDOW  = 4'd4;

    localparam [1:0] KIND_PEAK     = 2'd0;
    localparam [1:0] KIND_COUNT    = 2'd1;
    localparam [1:0] KIND_DONE     = 2'd2;

    localparam [3:0] STATE_RESET_CLEAR   = 4'd0;
    localparam [3:0] STATE_RESET_DONE    = 4'd1;
    localparam [3:0] STATE_RESET_CREDITS = 4'd2;
    localparam [3:0] STATE_DISPATCH      = 4'd3;
    localparam [3:0] STATE_TABLE         = 4'd4;
    localparam [3:0] STATE_DRAIN         = 4'd5;
    localparam [3:0] STATE_SCAN          = 4'd6;
    localparam [3:0] STATE_PEAK          = 4'd7;
    localparam [3:0] STATE_READ          = 4'd8;
    localparam [3:0] STATE_CLEAR         = 4'd9;

    // =========================================================================
    // Command decode
    // =========================================================================

    reg  [3:0]  state;
    reg  [2:0]  counter;

    wire [3:0]  param_index  = head_data[31:28];
    wire        is_sample    = head_valid & (head_op == OP_SAMPLE);
    wire        is_param     = head_valid & (head_op == OP_PARAM);
    wire        is_drained   = head_valid & ((head_op == OP_FRAME_END) | (head_op == OP_READBACK) | (head_op == OP_CLEAR));
    wire        is_ignored   = head_valid & (head_op > OP_CLEAR);
    wire        is_table     = (param_index == PARAM_PITCH) | (param_index == PARAM_ROLL);

    wire        dispatch     = (state == STATE_DISPATCH);
    wire        path_idle    = ~lanes_busy & replay_empty & (bank_busy == 4'd0);

    // A parameter waits for the lanes to empty, because their last stage
    // still uses HEIGHT for the candidates before it.
    wire        param_now    = dispatch & is_param & ~lanes_busy;

    // =========================================================================
    // Sample issue
    // =========================================================================

    reg  [9:0]  row_center;
    reg  [10:0] column_center;

    wire [6:0]  candidates   = tracked ? 7'd16 : 7'd64;
    wire [6:0]  next_base    = issue_base + LANES[6:0];
    wire        last_group   = (next_base >= candidates);

    assign issue_valid   = dispatch & is_sample & ~stall;
    assign row_offset    = {1'b0, head_data[20:11]} - {1'b0, row_center};
    assign column_offset = {1'b0, head_data[31:21]} - {1'b0, column_center};
    assign disparity     = head_data[10:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_base <= 7'd0;
        end else if (issue_valid) begin
            issue_base <= last_group ? 7'd0 : next_base;
        end
    end

    // =========================================================================
    // Sequencer
    // =========================================================================

    wire        clear_last   = (clear_addr == 9'd511);
    wire        table_last   = (counter == 3'd7);
    wire        frame_end    = (head_op == OP_FRAME_END);
    wire        readback     = (head_op == OP_READBACK);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state   <= STATE_RESET_CLEAR;
            counter <= 3'd0;
        end else begin
            case (state)
                STATE_RESET_CLEAR: begin
                    if (clear_last) begin
                        state <= STATE_RESET_DONE;
                    end
                end
                STATE_RESET_DONE: begin
                    state <= STATE_RESET_CREDITS;
                end
                STATE_RESET_CREDITS: begin
                    state <= STATE_DISPATCH;
                end
                STATE_DISPATCH: begin
                    counter <= 3'd0;
                    if (param_now & is_table) begin
                        state <= STATE_TABLE;
                    end else if (is_drained) begin
                        state <= STATE_DRAIN;
                    end
                end
                STATE_TABLE: begin
                    counter <= counter + 3'd1;
                    if (table_last) begin
                        state <= STATE_DISPATCH;
                    end
                end
                STATE_DRAIN: begin
                    if (path_idle) begin
                        state <= frame_end ? STATE_SCAN :
                                 readback  ? STATE_READ :
                                             STATE_CLEAR;
                    end
                end
                STATE_SCAN: begin
                    if (scan_done) begin
                        state <= STATE_PEAK;
                    end
                end
                STATE_PEAK: begin
                    state <= STATE_DISPATCH;
                end
                STATE_READ: begin
                    if (aux_read_data_valid) begin
                        state <= STATE_DISPATCH;
                    end
                end
                STATE_CLEAR: begin
                    if (clear_last) begin
                        state <= STATE_DISPATCH;
                    end
                end
                default: begin
                    state <= STATE_DISPATCH;
                end
            endcase
        end
    end

    // A command leaves the queue when its work is done.
    assign pop = (issue_valid & last_group)
               | (param_now & ~is_table)
               | ((state == STATE_TABLE) & table_last)
               | (dispatch & is_ignored)
               | (state == STATE_PEAK)
               | ((state == STATE_READ) & aux_read_data_valid)
               | ((state == STATE_CLEAR) & clear_last);

    assign return_credits = (state == STATE_RESET_CREDITS);

    // =========================================================================
    // Bank clear
    // =========================================================================

    wire        clearing     = (state == STATE_RESET_CLEAR) | (state == STATE_CLEAR);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_valid <= 1'b0;
            clear_addr  <= 9'd0;
        end else begin
            clear_valid <= clearing & ~clear_last;
            if (clear_valid) begin
                clear_addr <= clear_addr + 9'd1;
            end
        end
    end

    // =========================================================================
    // Parameters
    // =========================================================================

    wire        center_clk;
    wire        height_clk;

    rpd_clock_gate u_center_gate (
        .clk       (clk),
        .enable    (param_now & (param_index == PARAM_CENTER)),
        .scan_en   (scan_en),
        .gated_clk (center_clk)
    );

    rpd_clock_gate u_height_gate (
        .clk       (clk),
        .enable    (param_now & (param_index == PARAM_HEIGHT)),
        .scan_en   (scan_en),
        .gated_clk (height_clk)
    );

    always @(posedge center_clk or negedge rst_n) begin
        if (!rst_n) begin
            row_center    <= 10'd0;
            column_center <= 11'd0;
        end else begin
            row_center    <= head_data[9:0];
            column_center <= head_data[20:10];
        end
    end

    always @(posedge height_clk or negedge rst_n) begin
        if (!rst_n) begin
            height_shift <= 4'd0;
            height_base  <= 16'd0;
        end else begin
            height_shift <= head_data[3:0];
            height_base  <= head_data[19:4];
        end
    end

    // The owned bin p * 4 + part_id at or above pitch_start, as p.
    wire [4:0]  pitch_start  = head_data[5:1];
    wire        start_carry  = (pitch_start[1:0] > part_id);
    wire [3:0]  first_owned  = {1'b0, pitch_start[4:2]} + {3'd0, start_carry};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tracked     <= 1'b0;
            first_pitch <= 4'd0;
        end else if (param_now & (param_index == PARAM_WINDOW)) begin
            tracked     <= head_data[0];
            first_pitch <= head_data[0] ? first_owned : 4'd0;
        end
    end

    // =========================================================================
    // Slope tables
    // =========================================================================

    // One entry per cycle from a running sum of base + bin * step, saturated
    // to 12 bits. The pitch bins of this partition are 4p + part_id.
    wire signed [11:0] slope_base = head_data[11:0];
    wire signed [11:0] slope_step = head_data[23:12];
    wire        pitch_table  = (param_index == PARAM_PITCH);

    wire signed [17:0] step_wide    = {{6{slope_step[11]}}, slope_step};
    wire signed [17:0] first_offset = (pitch_table & part_id[0] ? step_wide : 18'sd0)
                                    + (pitch_table & part_id[1] ? (step_wide <<< 1) : 18'sd0);
    wire signed [17:0] stride       = pitch_table ? (step_wide <<< 2) : step_wide;

    reg  signed [17:0] slope_sum;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slope_sum <= 18'sd0;
        end else if (param_now & is_table) begin
            slope_sum <= {{6{slope_base[11]}}, slope_base} + first_offset;
        end else if (state == STATE_TABLE) begin
            slope_sum <= slope_sum + stride;
        end
    end

    wire        slope_fits   = (slope_sum[17:11] == {7{slope_sum[11]}});
    wire [11:0] slope        = slope_fits       ? slope_sum[11:0] :
                               slope_sum[17]    ? 12'h800 :
                                                  12'h7FF;

    wire        pitch_table_clk;
    wire        roll_table_clk;
    wire        table_shift  = (state == STATE_TABLE);

    rpd_clock_gate u_pitch_table_gate (
        .clk       (clk),
        .enable    (table_shift & pitch_table),
        .scan_en   (scan_en),
        .gated_clk (pitch_table_clk)
    );

    rpd_clock_gate u_roll_table_gate (
        .clk       (clk),
        .enable    (table_shift & ~pitch_table),
        .scan_en   (scan_en),
        .gated_clk (roll_table_clk)
    );

    // Entries shift down, so after eight cycles entry 0 holds bin 0.
    always @(posedge pitch_table_clk or negedge rst_n) begin
        if (!rst_n) begin
            pitch_slopes <= 96'd0;
        end else begin
            pitch_slopes <= {slope, pitch_slopes[95:12]};
        end
    end

    always @(posedge roll_table_clk or negedge rst_n) begin
        if (!rst_n) begin
            roll_slopes <= 96'd0;
        end else begin
            roll_slopes <= {slope, roll_slopes[95:12]};
        end
    end

    // =========================================================================
    // Readback and peak scan reads
    // =========================================================================

    // Bin {g, r, h} lies in bank (r + h[4:3]) mod 4, word {g[4:2], r, h[5], h[2:1]}.
    wire [13:0] read_index   = head_data[13:0];
    wire [1:0]  read_bank    = read_index[7:6] + read_index[4:3];
    wire [8:0]  read_word    = {read_index[13:11], read_index[8:6], read_index[5], read_index[2:1]};
    wire        read_owned   = (read_index[10:9] == part_id);

    reg  [3:0]  readback_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            readback_valid <= 4'd0;
        end else begin
            readback_valid <= (state == STATE_DRAIN) & readback & path_idle ? (4'd1 << read_bank) : 4'd0;
        end
    end

    assign aux_read_valid = readback_valid | {4{scan_read_valid}};
    assign aux_read_addr  = scan_read_valid ? scan_read_addr : read_word;

    wire [31:0] read_word_data = aux_read_data[32*read_bank +: 32];
    wire [15:0] read_count     = ~read_owned   ? 16'd0 :
                                 read_index[0] ? read_word_data[31:16] :
                                                 read_word_data[15:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_start <= 1'b0;
        end else begin
            scan_start <= (state == STATE_DRAIN) & frame_end & path_idle;
        end
    end

    // =========================================================================
    // Responses
    // =========================================================================

    wire        respond_peak  = (state == STATE_PEAK);
    wire        respond_count = (state == STATE_READ) & aux_read_data_valid;
    wire        respond_done  = (state == STATE_RESET_DONE) | ((state == STATE_CLEAR) & clear_last);
    wire        respond       = respond_peak | respond_count | respond_done;


    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rsp_valid <= 1'b0;
            rsp_kind  <= 2'd0;
        end else begin
            rsp_valid <= respond;
            rsp_kind  <= respond_peak  ? KIND_PEAK :
                         respond_count ? KIND_COUNT :
                                         KIND_DONE;
        end
    end

    wire        response_clk;

    rpd_clock_gate u_response_gate (
        .clk       (clk),
        .enable    (respond),
        .scan_en   (scan_en),
        .gated_clk (response_clk)
    );

    always @(posedge response_clk or negedge rst_n) begin
        if (!rst_n) begin
            rsp_data <= 32'd0;
        end else begin
            rsp_data <= respond_peak  ? {2'd0, peak_index, peak_count} :
                        respond_count ? {2'd0, read_index, read_count} :
                                        32'd0;
        end
    end

    // =========================================================================
    // Status counters
    // =========================================================================

    // The frame end snapshots the counters after its drain, so no vote or
    // candidate can be counted in the same cycle. The snapshot is registered,
    // since the status gate's clock comes early from the tree's root, and the
    // counters hold in the cycle between: the sequencer is then in its scan,
    // with no lane busy and no sample issued.
    wire        frame_drained = (state == STATE_DRAIN) & frame_end & path_idle;
    reg         snapshot;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snapshot <= 1'b0;
        end else begin
            snapshot <= frame_drained;
        end
    end

    reg  [31:0] vote_count;
    reg  [31:0] replay_count;
    reg  [31:0] range_count;

    function [2:0] ones4;
        input [3:0] bits;
        begin
            ones4 = {2'd0, bits[0]} + {2'd0, bits[1]} + {2'd0, bits[2]} + {2'd0, bits[3]};
        end
    endfunction

    wire [2:0]  granted      = ones4(grant_valid);
    wire [2:0]  replayed     = ones4(grant_replayed);

    reg  [3:0]  range_misses;
    integer     k;

    always @(*) begin
        range_misses = 4'd0;
        for (k = 0; k < LANES; k = k + 1) begin
            range_misses = range_misses + {3'd0, lane_range_miss[k] & ~stall};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            vote_count   <= 32'd0;
            replay_count <= 32'd0;
            range_count  <= 32'd0;
        end else if (snapshot) begin
            vote_count   <= 32'd0;
            replay_count <= 32'd0;
            range_count  <= 32'd0;
        end else begin
            vote_count   <= vote_count   + {29'd0, granted};
            replay_count <= replay_count + {29'd0, replayed};
            range_count  <= range_count  + {28'd0, range_misses};
        end
    end

    wire        status_clk;

    rpd_clock_gate u_status_gate (
        .clk       (clk),
        .enable    (snapshot),
        .scan_en   (scan_en),
        .gated_clk (status_clk)
    );

    always @(posedge status_clk or negedge rst_n) begin
        if (!rst_n) begin
            status_votes   <= 32'd0;
            status_replays <= 32'd0;
            status_range   <= 32'd0;
        end else begin
            status_votes   <= vote_count;
            status_replays <= replay_count;
            status_range   <= range_count;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_load <= 1'b0;
        end else begin
            status_load <= snapshot;
        end
    end

endmodule
