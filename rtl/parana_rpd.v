// =============================================================================
// parana_rpd.v : Parana-RPD road-plane detector top level
// =============================================================================

module parana_rpd (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        disp_valid,
    input  wire        disp_last,
    input  wire [31:0] disp_data,
    output wire        disp_ready,
    output wire        plane_valid,
    output wire [63:0] plane_data,
    input  wire        plane_ready,
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        ring_in_valid,
    input  wire        ring_in_sop,
    input  wire [7:0]  ring_in_data,
    output wire        ring_out_valid,
    output wire        ring_out_sop,
    output wire [7:0]  ring_out_data,
    input  wire        test_mode,
    input  wire        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [9:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [9:0]  scan_out
);

    // Reset synchronizers
    wire clk_rst_n;
    wire ring_domain_rst_n;

    rpd_reset_sync u_clk_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (clk_rst_n)
    );

    rpd_reset_sync u_ring_reset_sync (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n),
        .test_mode (test_mode),
        .rst_n_out (ring_domain_rst_n)
    );

    // The flow stitches the top's own chains.
    assign scan_out[1:0] = 2'b00;

    // Ingress
    wire        ingress_enable;
    wire        beat_valid;
    wire        beat_last;
    wire [31:0] beat_data;
    wire        beat_ready;

    rpd_ingress u_ingress (
        .clk        (clk),
        .rst_n      (clk_rst_n),
        .scan_en    (scan_en),
        .enable     (ingress_enable),
        .disp_valid (disp_valid),
        .disp_last  (disp_last),
        .disp_data  (disp_data),
        .disp_ready (disp_ready),
        .beat_valid (beat_valid),
        .beat_last  (beat_last),
        .beat_data  (beat_data),
        .beat_ready (beat_ready)
    );

    // Vote window
    wire [9:0]  row_min;
    wire [9:0]  row_max;
    wire [10:0] col_min;
    wire [10:0] col_max;
    wire [10:0] disp_min;
    wire [10:0] disp_max;
    wire        frame_open;
    wire        frame_closed;
    wire        window_valid;
    wire [2:0]  window_op;
    wire [31:0] window_data;
    wire        window_ready;

    rpd_window u_window (
        .clk           (clk),
        .rst_n         (clk_rst_n),
        .beat_valid    (beat_valid),
        .beat_last     (beat_last),
        .beat_data     (beat_data),
        .beat_ready    (beat_ready),
        .row_min       (row_min),
        .row_max       (row_max),
        .col_min       (col_min),
        .col_max       (col_max),
        .disp_min      (disp_min),
        .disp_max      (disp_max),
        .frame_open    (frame_open),
        .frame_closed  (frame_closed),
        .command_valid (window_valid),
        .command_op    (window_op),
        .command_data  (window_data),
        .command_ready (window_ready)
    );

    // Broadcast
    wire         control_valid;
    wire [2:0]   control_op;
    wire [31:0]  control_data;
    wire         control_ready;
    wire         readback_valid;
    wire [1:0]   readback_part;
    wire [13:0]  readback_index;
    wire         readback_ready;
    wire [3:0]   cmd_valid;
    wire [2:0]   cmd_op;
    wire [31:0]  cmd_data;
    wire [3:0]   cmd_credit;
    wire [3:0]   rsp_valid;
    wire [7:0]   rsp_kind;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [127:0] rsp_data;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [3:0]   response_valid;
    wire [7:0]   response_kind;
    wire [119:0] response_data;

    // Responses carry data in bits 29:0 only.
    wire [119:0] rsp_payload = {rsp_data[125:96], rsp_data[93:64], rsp_data[61:32], rsp_data[29:0]};

    rpd_broadcast u_broadcast (
        .clk            (clk),
        .rst_n          (clk_rst_n),
        .scan_en        (scan_en),
        .control_valid  (control_valid),
        .control_op     (control_op),
        .control_data   (control_data),
        .control_ready  (control_ready),
        .readback_valid (readback_valid),
        .readback_part  (readback_part),
        .readback_index (readback_index),
        .readback_ready (readback_ready),
        .window_valid   (window_valid),
        .window_op      (window_op),
        .window_data    (window_data),
        .window_ready   (window_ready),
        .frame_open     (frame_open),
        .cmd_valid      (cmd_valid),
        .cmd_op         (cmd_op),
        .cmd_data       (cmd_data),
        .cmd_credit     (cmd_credit),
        .rsp_valid      (rsp_valid),
        .rsp_kind       (rsp_kind),
        .rsp_data       (rsp_payload),
        .response_valid (response_valid),
        .response_kind  (response_kind),
        .response_data  (response_data)
    );

    // Merge
    wire        merge_clear;
    wire        merge_done;
    wire [15:0] peak_count;
    wire [13:0] peak_index;

    rpd_merge u_merge (
        .clk            (clk),
        .rst_n          (clk_rst_n),
        .scan_en        (scan_en),
        .clear          (merge_clear),
        .response_valid (response_valid),
        .response_kind  (response_kind),
        .response_data  (response_data),
        .done           (merge_done),
        .peak_count     (peak_count),
        .peak_index     (peak_index)
    );

    // Readback
    wire        readback_start;
    wire        readback_done;
    wire        frame_tracked;
    wire [4:0]  frame_pitch_start;
    wire        weight_valid;
    wire [15:0] weight;
    wire [5:0]  weight_offset;

    rpd_readback u_readback (
        .clk            (clk),
        .rst_n          (clk_rst_n),
        .scan_en        (scan_en),
        .start          (readback_start),
        .peak_index     (peak_index),
        .tracked        (frame_tracked),
        .pitch_start    (frame_pitch_start),
        .request_valid  (readback_valid),
        .request_part   (readback_part),
        .request_index  (readback_index),
        .request_ready  (readback_ready),
        .response_valid (response_valid),
        .response_kind  (response_kind),
        .response_data  (response_data),
        .weight_valid   (weight_valid),
        .weight         (weight),
        .weight_offset  (weight_offset),
        .done           (readback_done)
    );

    // Fit
    wire        fit_divide;
    wire        fit_done;
    wire [12:0] pitch_measure;
    wire [10:0] roll_measure;
    wire [13:0] height_measure;

    rpd_fit u_fit (
        .clk            (clk),
        .rst_n          (clk_rst_n),
        .scan_en        (scan_en),
        .start          (readback_start),
        .weight_valid   (weight_valid),
        .weight         (weight),
        .weight_offset  (weight_offset),
        .divide         (fit_divide),
        .peak_index     (peak_index),
        .done           (fit_done),
        .pitch_measure  (pitch_measure),
        .roll_measure   (roll_measure),
        .height_measure (height_measure)
    );

    // Tracker
    wire        track_update;
    wire        peak_valid;
    wire        track_enable;
    wire [2:0]  filter_shift;
    wire [3:0]  lost_limit;
    wire        track_done;
    wire        tracked;
    wire [3:0]  lost_count;
    wire [12:0] pitch_estimate;
    wire [10:0] roll_estimate;
    wire [13:0] height_estimate;
    wire [4:0]  pitch_start;

    rpd_track u_track (
        .clk             (clk),
        .rst_n           (clk_rst_n),
        .scan_en         (scan_en),
        .update          (track_update),
        .peak_valid      (peak_valid),
        .pitch_measure   (pitch_measure),
        .roll_measure    (roll_measure),
        .height_measure  (height_measure),
        .track_enable    (track_enable),
        .filter_shift    (filter_shift),
        .lost_limit      (lost_limit),
        .done            (track_done),
        .tracked         (tracked),
        .lost_count      (lost_count),
        .pitch_estimate  (pitch_estimate),
        .roll_estimate   (roll_estimate),
        .height_estimate (height_estimate),
        .pitch_start     (pitch_start)
    );

    // Result
    wire         result_load;
    wire         result_plane;
    wire         result_resync;
    wire [15:0]  result_count;
    wire         status_load;
    wire [159:0] status_words;

    rpd_result u_result (
        .clk            (clk),
        .rst_n          (clk_rst_n),
        .scan_en        (scan_en),
        .load           (result_load),
        .plane          (result_plane),
        .tracked        (frame_tracked),
        .resync         (result_resync),
        .height         (height_estimate),
        .pitch          (pitch_estimate),
        .roll           (roll_estimate),
        .count          (result_count),
        .status_tracked (tracked),
        .status_lost    (lost_count),
        .plane_valid    (plane_valid),
        .plane_data     (plane_data),
        .plane_ready    (plane_ready),
        .status_load    (status_load),
        .status_words   (status_words)
    );

    // Frame sequencer
    wire         config_ready;
    wire [287:0] config_words;

    rpd_frame_ctrl u_frame_ctrl (
        .clk               (clk),
        .rst_n             (clk_rst_n),
        .scan_en           (scan_en),
        .config_ready      (config_ready),
        .config_words      (config_words),
        .response_valid    (response_valid),
        .response_kind     (response_kind),
        .ingress_enable    (ingress_enable),
        .frame_open        (frame_open),
        .frame_closed      (frame_closed),
        .control_valid     (control_valid),
        .control_op        (control_op),
        .control_data      (control_data),
        .control_ready     (control_ready),
        .merge_clear       (merge_clear),
        .merge_done        (merge_done),
        .peak_count        (peak_count),
        .readback_start    (readback_start),
        .readback_done     (readback_done),
        .fit_divide        (fit_divide),
        .fit_done          (fit_done),
        .track_update      (track_update),
        .peak_valid        (peak_valid),
        .track_done        (track_done),
        .tracked           (tracked),
        .pitch_start       (pitch_start),
        .result_load       (result_load),
        .result_full       (plane_valid),
        .result_plane      (result_plane),
        .result_resync     (result_resync),
        .result_count      (result_count),
        .frame_tracked     (frame_tracked),
        .frame_pitch_start (frame_pitch_start),
        .row_min           (row_min),
        .row_max           (row_max),
        .col_min           (col_min),
        .col_max           (col_max),
        .disp_min          (disp_min),
        .disp_max          (disp_max),
        .track_enable      (track_enable),
        .filter_shift      (filter_shift),
        .lost_limit        (lost_limit)
    );

    // Ring node 0
    wire       ring0_valid;
    wire       ring0_sop;
    wire [7:0] ring0_data;

    rpd_ring_node u_ring_node (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_domain_rst_n),
        .clk            (clk),
        .rst_n          (clk_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_sop    (ring_in_sop),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring0_valid),
        .ring_out_sop   (ring0_sop),
        .ring_out_data  (ring0_data),
        .config_ready   (config_ready),
        .config_words   (config_words),
        /* verilator lint_off PINCONNECTEMPTY */
        .config_landed  (),
        /* verilator lint_on PINCONNECTEMPTY */
        .status_load    (status_load),
        .status_words   (status_words)
    );

    // Partitions
    // Each gets the reset ports directly and synchronizes them itself.
    wire       ring1_valid;
    wire       ring1_sop;
    wire [7:0] ring1_data;
    wire       ring2_valid;
    wire       ring2_sop;
    wire [7:0] ring2_data;
    wire       ring3_valid;
    wire       ring3_sop;
    wire [7:0] ring3_data;

    rpd_part u_part0 (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .part_id        (2'd0),
        .cmd_valid      (cmd_valid[0]),
        .cmd_op         (cmd_op),
        .cmd_data       (cmd_data),
        .cmd_credit     (cmd_credit[0]),
        .rsp_valid      (rsp_valid[0]),
        .rsp_kind       (rsp_kind[1:0]),
        .rsp_data       (rsp_data[31:0]),
        .ring_in_valid  (ring0_valid),
        .ring_in_sop    (ring0_sop),
        .ring_in_data   (ring0_data),
        .ring_out_valid (ring1_valid),
        .ring_out_sop   (ring1_sop),
        .ring_out_data  (ring1_data),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[3:2]),
        .scan_out       (scan_out[3:2])
    );

    rpd_part u_part1 (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .part_id        (2'd1),
        .cmd_valid      (cmd_valid[1]),
        .cmd_op         (cmd_op),
        .cmd_data       (cmd_data),
        .cmd_credit     (cmd_credit[1]),
        .rsp_valid      (rsp_valid[1]),
        .rsp_kind       (rsp_kind[3:2]),
        .rsp_data       (rsp_data[63:32]),
        .ring_in_valid  (ring1_valid),
        .ring_in_sop    (ring1_sop),
        .ring_in_data   (ring1_data),
        .ring_out_valid (ring2_valid),
        .ring_out_sop   (ring2_sop),
        .ring_out_data  (ring2_data),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[5:4]),
        .scan_out       (scan_out[5:4])
    );

    rpd_part u_part2 (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .part_id        (2'd2),
        .cmd_valid      (cmd_valid[2]),
        .cmd_op         (cmd_op),
        .cmd_data       (cmd_data),
        .cmd_credit     (cmd_credit[2]),
        .rsp_valid      (rsp_valid[2]),
        .rsp_kind       (rsp_kind[5:4]),
        .rsp_data       (rsp_data[95:64]),
        .ring_in_valid  (ring2_valid),
        .ring_in_sop    (ring2_sop),
        .ring_in_data   (ring2_data),
        .ring_out_valid (ring3_valid),
        .ring_out_sop   (ring3_sop),
        .ring_out_data  (ring3_data),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[7:6]),
        .scan_out       (scan_out[7:6])
    );

    rpd_part u_part3 (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .part_id        (2'd3),
        .cmd_valid      (cmd_valid[3]),
        .cmd_op         (cmd_op),
        .cmd_data       (cmd_data),
        .cmd_credit     (cmd_credit[3]),
        .rsp_valid      (rsp_valid[3]),
        .rsp_kind       (rsp_kind[7:6]),
        .rsp_data       (rsp_data[127:96]),
        .ring_in_valid  (ring3_valid),
        .ring_in_sop    (ring3_sop),
        .ring_in_data   (ring3_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_sop   (ring_out_sop),
        .ring_out_data  (ring_out_data),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[9:8]),
        .scan_out       (scan_out[9:8])
    );

endmodule
