// =============================================================================
// rpd_part.v : vote partition, lanes, banks, peak scan and ring node
// =============================================================================

module rpd_part #(
    parameter LANES = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire [1:0]  part_id,

    // Commands and responses
    input  wire        cmd_valid,
    input  wire [2:0]  cmd_op,
    input  wire [31:0] cmd_data,
    output wire        cmd_credit,
    output wire        rsp_valid,
    output wire [1:0]  rsp_kind,
    output wire [31:0] rsp_data,

    // Register ring
    input  wire        ring_in_valid,
    input  wire        ring_in_sop,
    input  wire [7:0]  ring_in_data,
    output wire        ring_out_valid,
    output wire        ring_out_sop,
    output wire [7:0]  ring_out_data,

    // Test
    input  wire        test_mode,
    input  wire        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [1:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [1:0]  scan_out
);

    // The flow stitches the chains.
    assign scan_out = 2'b00;

    // =========================================================================
    // Resets
    // =========================================================================

    wire clk_rst_n;
    wire ring_clk_rst_n;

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
        .rst_n_out (ring_clk_rst_n)
    );

    // =========================================================================
    // Partition index
    // =========================================================================

    // The index is static, so each domain registers its own copy without a
    // synchronizer.
    reg  [1:0] part_id_clk;
    reg  [1:0] part_id_ring;

    always @(posedge clk or negedge clk_rst_n) begin
        if (!clk_rst_n) begin
            part_id_clk <= 2'd0;
        end else begin
            part_id_clk <= part_id;
        end
    end

    always @(posedge ring_clk or negedge ring_clk_rst_n) begin
        if (!ring_clk_rst_n) begin
            part_id_ring <= 2'd0;
        end else begin
            part_id_ring <= part_id;
        end
    end

    // =========================================================================
    // Command queue
    // =========================================================================

    wire        head_valid;
    wire [2:0]  head_op;
    wire [31:0] head_data;
    wire        pop;
    wire        return_credits;

    rpd_cmd_queue u_cmd_queue (
        .clk            (clk),
        .rst_n          (clk_rst_n),
        .scan_en        (scan_en),
        .cmd_valid      (cmd_valid),
        .cmd_op         (cmd_op),
        .cmd_data       (cmd_data),
        .cmd_credit     (cmd_credit),
        .head_valid     (head_valid),
        .head_op        (head_op),
        .head_data      (head_data),
        .pop            (pop),
        .return_credits (return_credits)
    );

    // =========================================================================
    // Lanes
    // =========================================================================

    // The first candidates of a sample in the input register in cycle 0 are
    // at the queue head in cycle 1, in the four lane stages in cycles 2 to 5,
    // in the grant register (R0) in 6, in R1 and R2 in 7 and 8, and R3 drives
    // port B in cycle 9, one cycle inside the specification's 10. Candidate n
    // follows n div LANES cycles later.
    wire               issue_valid;
    wire [6:0]         issue_base;
    wire               tracked;
    wire [3:0]         first_pitch;
    wire [10:0]        row_offset;
    wire [11:0]        column_offset;
    wire [10:0]        disparity;
    wire [95:0]        pitch_slopes;
    wire [95:0]        roll_slopes;
    wire [3:0]         height_shift;
    wire [15:0]        height_base;
    wire               stall;

    wire [LANES-1:0]   lane_vote_valid;
    wire [2*LANES-1:0] lane_vote_bank;
    wire [9*LANES-1:0] lane_vote_word;
    wire [LANES-1:0]   lane_vote_half;
    wire [LANES-1:0]   lane_range_miss;
    wire [LANES-1:0]   lane_busy;

    genvar k;
    generate
        for (k = 0; k < LANES; k = k + 1) begin : lane
            rpd_lane #(
                .INDEX (k)
            ) u_lane (
                .clk           (clk),
                .rst_n         (clk_rst_n),
                .scan_en       (scan_en),
                .stall         (stall),
                .issue_valid   (issue_valid),
                .issue_base    (issue_base),
                .tracked       (tracked),
                .first_pitch   (first_pitch),
                .row_offset    (row_offset),
                .column_offset (column_offset),
                .disparity     (disparity),
                .pitch_slopes  (pitch_slopes),
                .roll_slopes   (roll_slopes),
                .height_shift  (height_shift),
                .height_base   (height_base),
                .vote_valid    (lane_vote_valid[k]),
                .vote_bank     (lane_vote_bank[2*k +: 2]),
                .vote_word     (lane_vote_word[9*k +: 9]),
                .vote_half     (lane_vote_half[k]),
                .range_miss    (lane_range_miss[k]),
                .busy          (lane_busy[k])
            );
        end
    endgenerate

    // =========================================================================
    // Arbiter
    // =========================================================================

    wire [3:0]  grant_valid;
    wire [35:0] grant_addr;
    wire [3:0]  grant_half;
    wire [3:0]  grant_replayed;
    wire        replay_empty;

    rpd_arbiter #(
        .LANES (LANES)
    ) u_arbiter (
        .clk             (clk),
        .rst_n           (clk_rst_n),
        .lane_vote_valid (lane_vote_valid),
        .lane_vote_bank  (lane_vote_bank),
        .lane_vote_word  (lane_vote_word),
        .lane_vote_half  (lane_vote_half),
        .stall           (stall),
        .grant_valid     (grant_valid),
        .grant_addr      (grant_addr),
        .grant_half      (grant_half),
        .grant_replayed  (grant_replayed),
        .replay_empty    (replay_empty)
    );

    // =========================================================================
    // Banks
    // =========================================================================

    wire [3:0]   aux_read_valid;
    wire [8:0]   aux_read_addr;
    wire [127:0] aux_read_data;
    wire [3:0]   aux_read_data_valid;
    wire         clear_valid;
    wire [8:0]   clear_addr;
    wire [3:0]   bank_busy;

    rpd_bank u_bank0 (
        .clk                 (clk),
        .rst_n               (clk_rst_n),
        .vote_valid          (grant_valid[0]),
        .vote_addr           (grant_addr[8:0]),
        .vote_half           (grant_half[0]),
        .aux_read_valid      (aux_read_valid[0]),
        .aux_read_addr       (aux_read_addr),
        .aux_read_data       (aux_read_data[31:0]),
        .aux_read_data_valid (aux_read_data_valid[0]),
        .clear_valid         (clear_valid),
        .clear_addr          (clear_addr),
        .busy                (bank_busy[0])
    );

    rpd_bank u_bank1 (
        .clk                 (clk),
        .rst_n               (clk_rst_n),
        .vote_valid          (grant_valid[1]),
        .vote_addr           (grant_addr[17:9]),
        .vote_half           (grant_half[1]),
        .aux_read_valid      (aux_read_valid[1]),
        .aux_read_addr       (aux_read_addr),
        .aux_read_data       (aux_read_data[63:32]),
        .aux_read_data_valid (aux_read_data_valid[1]),
        .clear_valid         (clear_valid),
        .clear_addr          (clear_addr),
        .busy                (bank_busy[1])
    );

    rpd_bank u_bank2 (
        .clk                 (clk),
        .rst_n               (clk_rst_n),
        .vote_valid          (grant_valid[2]),
        .vote_addr           (grant_addr[26:18]),
        .vote_half           (grant_half[2]),
        .aux_read_valid      (aux_read_valid[2]),
        .aux_read_addr       (aux_read_addr),
        .aux_read_data       (aux_read_data[95:64]),
        .aux_read_data_valid (aux_read_data_valid[2]),
        .clear_valid         (clear_valid),
        .clear_addr          (clear_addr),
        .busy                (bank_busy[2])
    );

    rpd_bank u_bank3 (
        .clk                 (clk),
        .rst_n               (clk_rst_n),
        .vote_valid          (grant_valid[3]),
        .vote_addr           (grant_addr[35:27]),
        .vote_half           (grant_half[3]),
        .aux_read_valid      (aux_read_valid[3]),
        .aux_read_addr       (aux_read_addr),
        .aux_read_data       (aux_read_data[127:96]),
        .aux_read_data_valid (aux_read_data_valid[3]),
        .clear_valid         (clear_valid),
        .clear_addr          (clear_addr),
        .busy                (bank_busy[3])
    );

    // =========================================================================
    // Peak scan
    // =========================================================================

    wire        scan_start;
    wire        scan_read_valid;
    wire [8:0]  scan_read_addr;
    wire        scan_done;
    wire [15:0] peak_count;
    wire [13:0] peak_index;

    // Returned words
    // The banks' capture registers stay beside their SRAMs, so the words
    // cross the partition to the scan's compares in a cycle of their own.
    reg  [127:0] scan_read_data;
    reg          scan_read_data_valid;

    always @(posedge clk or negedge clk_rst_n) begin
        if (!clk_rst_n) begin
            scan_read_data       <= 128'd0;
            scan_read_data_valid <= 1'b0;
        end else begin
            scan_read_data       <= aux_read_data;
            scan_read_data_valid <= aux_read_data_valid[0];
        end
    end

    rpd_peak_scan u_peak_scan (
        .clk             (clk),
        .rst_n           (clk_rst_n),
        .scan_en         (scan_en),
        .part_id         (part_id_clk),
        .start           (scan_start),
        .read_valid      (scan_read_valid),
        .read_addr       (scan_read_addr),
        .read_data0      (scan_read_data[31:0]),
        .read_data1      (scan_read_data[63:32]),
        .read_data2      (scan_read_data[95:64]),
        .read_data3      (scan_read_data[127:96]),
        .read_data_valid (scan_read_data_valid),
        .done            (scan_done),
        .peak_count      (peak_count),
        .peak_index      (peak_index)
    );

    // =========================================================================
    // Ring node and status
    // =========================================================================

    wire        status_load;
    wire [31:0] status_votes;
    wire [31:0] status_replays;
    wire [31:0] status_range;

    rpd_part_ring_node u_ring_node (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_clk_rst_n),
        .clk            (clk),
        .rst_n          (clk_rst_n),
        .part_id        (part_id_ring),
        .ring_in_valid  (ring_in_valid),
        .ring_in_sop    (ring_in_sop),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_sop   (ring_out_sop),
        .ring_out_data  (ring_out_data),
        .status_load    (status_load),
        .status_votes   (status_votes),
        .status_replays (status_replays),
        .status_range   (status_range)
    );

    // =========================================================================
    // Control
    // =========================================================================

    rpd_part_ctrl #(
        .LANES (LANES)
    ) u_ctrl (
        .clk                 (clk),
        .rst_n               (clk_rst_n),
        .scan_en             (scan_en),
        .part_id             (part_id_clk),
        .head_valid          (head_valid),
        .head_op             (head_op),
        .head_data           (head_data),
        .pop                 (pop),
        .return_credits      (return_credits),
        .issue_valid         (issue_valid),
        .issue_base          (issue_base),
        .tracked             (tracked),
        .first_pitch         (first_pitch),
        .row_offset          (row_offset),
        .column_offset       (column_offset),
        .disparity           (disparity),
        .pitch_slopes        (pitch_slopes),
        .roll_slopes         (roll_slopes),
        .height_shift        (height_shift),
        .height_base         (height_base),
        .stall               (stall),
        .lanes_busy          (|lane_busy),
        .lane_range_miss     (lane_range_miss),
        .replay_empty        (replay_empty),
        .grant_valid         (grant_valid),
        .grant_replayed      (grant_replayed),
        .bank_busy           (bank_busy),
        .aux_read_valid      (aux_read_valid),
        .aux_read_addr       (aux_read_addr),
        .aux_read_data       (aux_read_data),
        .aux_read_data_valid (|aux_read_data_valid),
        .clear_valid         (clear_valid),
        .clear_addr          (clear_addr),
        .scan_start          (scan_start),
        .scan_read_valid     (scan_read_valid),
        .scan_read_addr      (scan_read_addr),
        .scan_done           (scan_done),
        .peak_count          (peak_count),
        .peak_index          (peak_index),
        .status_load         (status_load),
        .status_votes        (status_votes),
        .status_replays      (status_replays),
        .status_range        (status_range),
        .rsp_valid           (rsp_valid),
        .rsp_kind            (rsp_kind),
        .rsp_data            (rsp_data)
    );

endmodule
