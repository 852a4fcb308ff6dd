// =============================================================================
// rpd_frame_ctrl.v : frame start and frame-end sequencer
// =============================================================================

module rpd_frame_ctrl (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         config_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [287:0] config_words,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [3:0]   response_valid,
    input  wire [7:0]   response_kind,
    output reg          ingress_enable,
    output wire         frame_open,
    input  wire         frame_closed,
    output wire         control_valid,
    output wire [2:0]   control_op,
    output reg  [31:0]  control_data,
    input  wire         control_ready,
    output wire         merge_clear,
    input  wire         merge_done,
    input  wire [15:0]  peak_count,
    output wire         readback_start,
    input  wire         readback_done,
    output wire         fit_divide,
    input  wire         fit_done,
    output wire         track_update,
    output reg          peak_valid,
    input  wire         track_done,
    input  wire         tracked,
    input  wire [4:0]   pitch_start,
    output wire         result_load,
    input  wire         result_full,
    output wire         result_plane,
    output wire         result_resync,
    output wire [15:0]  result_count,
    output reg          frame_tracked,
    output reg  [4:0]   frame_pitch_start,
    output reg  [9:0]   row_min,
    output reg  [9:0]   row_max,
    output reg  [10:0]  col_min,
    output reg  [10:0]  col_max,
    output reg  [10:0]  disp_min,
    output reg  [10:0]  disp_max,
    output reg          track_enable,
    output reg  [2:0]   filter_shift,
    output reg  [3:0]   lost_limit
);

    localparam [3:0] STATE_INIT      = 4'd0;
    localparam [3:0] STATE_TAKE      = 4'd1;
    localparam [3:0] STATE_PARAM     = 4'd2;
    localparam [3:0] STATE_WAIT_DONE = 4'd3;
    localparam [3:0] STATE_OPEN      = 4'd4;
    localparam [3:0] STATE_RUN       = 4'd5;
    localparam [3:0] STATE_MERGE     = 4'd6;
    localparam [3:0] STATE_CHECK     = 4'd7;
    localparam [3:0] STATE_READBACK  = 4'd8;
    localparam [3:0] STATE_FIT       = 4'd9;
    localparam [3:0] STATE_TRACK     = 4'd10;
    localparam [3:0] STATE_RESULT    = 4'd11;
    localparam [3:0] STATE_CLEAR     = 4'd12;

    localparam [2:0] OP_PARAM = 3'd1;
    localparam [2:0] OP_CLEAR = 3'd4;

    localparam [1:0] KIND_DONE = 2'd2;

    reg [3:0] state;
    reg [2:0] param_index;
    reg       clear_sent;
    reg       resync;
    reg [3:0] done_seen;

    // Clear done responses
    wire [3:0] done_arrival;

    genvar i;

    generate
        for (i = 0; i < 4; i = i + 1) begin : done_group
            assign done_arrival[i] = response_valid[i] & (response_kind[2*i +: 2] == KIND_DONE);
        end
    endgenerate

    wire all_done = &done_seen;

    // Step conditions
    wire init_complete  = (state == STATE_INIT) & all_done & config_ready;
    wire param_sent     = (state == STATE_PARAM) & control_ready;
    wire params_finished = param_sent & (param_index == 3'd4);
    wire clears_finished = (state == STATE_WAIT_DONE) & all_done;
    wire clear_issued   = (state == STATE_CLEAR) & control_ready;

    // Minimum count, where 0 acts as 1
    reg  [15:0] min_count;
    wire        count_passes = (peak_count != 16'd0) & (peak_count >= min_count);

    // Unit strobes
    assign frame_open     = (state == STATE_OPEN);
    assign merge_clear    = result_load;
    assign readback_start = (state == STATE_CHECK) & peak_valid;
    assign fit_divide     = (state == STATE_READBACK) & readback_done;
    assign track_update   = ((state == STATE_CHECK) & ~peak_valid) | ((state == STATE_FIT) & fit_done);
    assign result_load    = (state == STATE_RESULT) & ~result_full;

    // Sequencer
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_INIT;
        end else begin
            case (state)
                STATE_INIT:      if (init_complete)   state <= STATE_TAKE;
                STATE_TAKE:                           state <= STATE_PARAM;
                STATE_PARAM:     if (params_finished) state <= clear_sent ? STATE_WAIT_DONE : STATE_OPEN;
                STATE_WAIT_DONE: if (all_done)        state <= STATE_OPEN;
                STATE_OPEN:                           state <= STATE_RUN;
                STATE_RUN:       if (frame_closed)    state <= resync ? STATE_RESULT : STATE_MERGE;
                STATE_MERGE:     if (merge_done)      state <= STATE_CHECK;
                STATE_CHECK:                          state <= peak_valid ? STATE_READBACK : STATE_TRACK;
                STATE_READBACK:  if (readback_done)   state <= STATE_FIT;
                STATE_FIT:       if (fit_done)        state <= STATE_TRACK;
                STATE_TRACK:     if (track_done)      state <= STATE_RESULT;
                STATE_RESULT:    if (~result_full)    state <= resync ? STATE_TAKE : STATE_CLEAR;
                STATE_CLEAR:     if (control_ready)   state <= STATE_TAKE;
                default:                              state <= STATE_INIT;
            endcase
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_seen <= 4'd0;
        end else if (init_complete | clears_finished) begin
            done_seen <= 4'd0;
        end else begin
            done_seen <= done_seen | done_arrival;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ingress_enable <= 1'b0;
        end else if (init_complete) begin
            ingress_enable <= 1'b1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            param_index <= 3'd0;
        end else if (state == STATE_TAKE) begin
            param_index <= 3'd0;
        end else if (param_sent) begin
            param_index <= param_index + 3'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_sent <= 1'b0;
        end else if (clear_issued) begin
            clear_sent <= 1'b1;
        end else if (frame_open) begin
            clear_sent <= 1'b0;
        end
    end

    // The frame that is discarded after a reset gives the resync result.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            resync <= 1'b1;
        end else if (result_load) begin
            resync <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            peak_valid <= 1'b0;
        end else if ((state == STATE_MERGE) & merge_done) begin
            peak_valid <= count_passes;
        end else if (state == STATE_TAKE) begin
            peak_valid <= 1'b0;
        end
    end

    // Active set
    // Taken whole from the landed configuration at each frame start, on a
    // gated clock because it loads once per frame.
    wire active_clk;

    rpd_clock_gate u_active_gate (
        .clk       (clk),
        .enable    (state == STATE_TAKE),
        .scan_en   (scan_en),
        .gated_clk (active_clk)
    );

    reg [9:0]  row_center;
    reg [10:0] col_center;
    reg [11:0] pitch_base;
    reg [11:0] pitch_step;
    reg [11:0] roll_base;
    reg [11:0] roll_step;
    reg [3:0]  height_shift;
    reg [15:0] height_base;

    always @(posedge active_clk or negedge rst_n) begin
        if (!rst_n) begin
            track_enable      <= 1'b0;
            filter_shift      <= 3'd0;
            lost_limit        <= 4'd0;
            min_count         <= 16'd0;
            row_min           <= 10'd0;
            row_max           <= 10'd0;
            col_min           <= 11'd0;
            col_max           <= 11'd0;
            disp_min          <= 11'd0;
            disp_max          <= 11'd0;
            row_center        <= 10'd0;
            col_center        <= 11'd0;
            pitch_base        <= 12'd0;
            pitch_step        <= 12'd0;
            roll_base         <= 12'd0;
            roll_step         <= 12'd0;
            height_shift      <= 4'd0;
            height_base       <= 16'd0;
            frame_tracked     <= 1'b0;
            frame_pitch_start <= 5'd0;
        end else begin
            track_enable      <= config_words[0];
            filter_shift      <= config_words[6:4];
            lost_limit        <= config_words[11:8];
            min_count         <= config_words[47:32];
            row_min           <= config_words[73:64];
            row_max           <= config_words[89:80];
            col_min           <= config_words[106:96];
            col_max           <= config_words[122:112];
            disp_min          <= config_words[138:128];
            disp_max          <= config_words[154:144];
            row_center        <= config_words[169:160];
            col_center        <= config_words[186:176];
            pitch_base        <= config_words[203:192];
            pitch_step        <= config_words[219:208];
            roll_base         <= config_words[235:224];
            roll_step         <= config_words[251:240];
            height_shift      <= config_words[259:256];
            height_base       <= config_words[287:272];
            frame_tracked     <= tracked;
            frame_pitch_start <= tracked ? pitch_start : 5'd0;
        end
    end

    // Partition commands
    assign control_valid = (state == STATE_PARAM) | (state == STATE_CLEAR);
    assign control_op    = (state == STATE_CLEAR) ? OP_CLEAR : OP_PARAM;

    always @(*) begin
        case ({state == STATE_CLEAR, param_index})
            4'b0000: control_data = {4'd0, 7'd0, col_center, row_center};
            4'b0001: control_data = {4'd1, 4'd0, pitch_step, pitch_base};
            4'b0010: control_data = {4'd2, 4'd0, roll_step, roll_base};
            4'b0011: control_data = {4'd3, 8'd0, height_base, height_shift};
            4'b0100: control_data = {4'd4, 22'd0, frame_pitch_start, frame_tracked};
            default: control_data = 32'd0;
        endcase
    end

    // Result fields
    assign result_plane  = peak_valid;
    assign result_resync = resync;
    assign result_count  = resync ? 16'd0 : peak_count;

endmodule
