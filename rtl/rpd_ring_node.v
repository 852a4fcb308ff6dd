// =============================================================================
// rpd_ring_node.v : ring node 0, configuration and status registers
// =============================================================================

module rpd_ring_node #(
    parameter LANES = 4
) (
    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire         clk,
    input  wire         rst_n,
    input  wire         ring_in_valid,
    input  wire         ring_in_sop,
    input  wire [7:0]   ring_in_data,
    output wire         ring_out_valid,
    output wire         ring_out_sop,
    output wire [7:0]   ring_out_data,
    output reg          config_ready,
    output wire [287:0] config_words,
    output wire         config_landed,
    input  wire         status_load,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [159:0] status_words
    /* verilator lint_on UNUSEDSIGNAL */
);

    // Register map
    localparam [7:0] ADDR_ID               = 8'h00;
    localparam [7:0] ADDR_CONTROL          = 8'h01;
    localparam [7:0] ADDR_MIN_COUNT        = 8'h02;
    localparam [7:0] ADDR_ROW_WINDOW       = 8'h03;
    localparam [7:0] ADDR_COLUMN_WINDOW    = 8'h04;
    localparam [7:0] ADDR_DISPARITY_WINDOW = 8'h05;
    localparam [7:0] ADDR_CENTER           = 8'h06;
    localparam [7:0] ADDR_PITCH_SLOPE      = 8'h07;
    localparam [7:0] ADDR_ROLL_SLOPE       = 8'h08;
    localparam [7:0] ADDR_HEIGHT           = 8'h09;
    localparam [7:0] ADDR_COMMIT           = 8'h0F;
    localparam [7:0] ADDR_STATUS           = 8'h10;
    localparam [7:0] ADDR_FRAME_COUNT      = 8'h11;
    localparam [7:0] ADDR_NO_PLANE_COUNT   = 8'h12;
    localparam [7:0] ADDR_RESULT_HIGH      = 8'h13;
    localparam [7:0] ADDR_RESULT_LOW       = 8'h14;

    // The top sets LANES to the partition's value, which ID reports.
    localparam [31:0] ID_VALUE = 32'h5250_0001 + LANES * 32'h0000_0100;

    // Staging reset values and field masks
    localparam [31:0] CONTROL_RESET          = 32'h0000_0431;
    localparam [31:0] MIN_COUNT_RESET        = 32'h0000_0008;
    localparam [31:0] ROW_WINDOW_RESET       = 32'h03FF_0000;
    localparam [31:0] COLUMN_WINDOW_RESET    = 32'h07FF_0000;
    localparam [31:0] DISPARITY_WINDOW_RESET = 32'h07FF_0001;
    localparam [31:0] CENTER_RESET           = 32'h0400_0200;
    localparam [31:0] PITCH_SLOPE_RESET      = 32'h0008_0080;
    localparam [31:0] ROLL_SLOPE_RESET       = 32'h0002_0FF8;
    localparam [31:0] HEIGHT_RESET           = 32'h0000_0008;

    localparam [31:0] CONTROL_MASK           = 32'h0000_0F71;
    localparam [31:0] MIN_COUNT_MASK         = 32'h0000_FFFF;
    localparam [31:0] ROW_WINDOW_MASK        = 32'h03FF_03FF;
    localparam [31:0] COLUMN_WINDOW_MASK     = 32'h07FF_07FF;
    localparam [31:0] DISPARITY_WINDOW_MASK  = 32'h07FF_07FF;
    localparam [31:0] CENTER_MASK            = 32'h07FF_03FF;
    localparam [31:0] PITCH_SLOPE_MASK       = 32'h0FFF_0FFF;
    localparam [31:0] ROLL_SLOPE_MASK        = 32'h0FFF_0FFF;
    localparam [31:0] HEIGHT_MASK            = 32'hFFFF_000F;

    // Packed widths
    // The crossings carry only the defined field bits: 177 for the
    // configuration and 133 for the status words.
    localparam CONFIG_WIDTH = 177;
    localparam STATUS_WIDTH = 133;

    // The status crossing runs from clk to ring_clk and needs a release
    // wait of at least 8 clk cycles. Twice that is used for margin.
    localparam STATUS_RESET_CYCLES = 16;

    // Ring link
    wire        reg_write;
    wire [7:0]  reg_addr;
    wire [31:0] reg_write_data;
    reg  [31:0] reg_read_data;

    rpd_ring_link u_link (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .node_id        (4'd0),
        .in_valid       (ring_in_valid),
        .in_sop         (ring_in_sop),
        .in_data        (ring_in_data),
        .out_valid      (ring_out_valid),
        .out_sop        (ring_out_sop),
        .out_data       (ring_out_data),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_write_data (reg_write_data),
        /* verilator lint_off PINCONNECTEMPTY */
        .reg_read       (),
        /* verilator lint_on PINCONNECTEMPTY */
        .reg_read_data  (reg_read_data)
    );

    // Staging registers
    reg [31:0] control;
    reg [31:0] min_count;
    reg [31:0] row_window;
    reg [31:0] column_window;
    reg [31:0] disparity_window;
    reg [31:0] center;
    reg [31:0] pitch_slope;
    reg [31:0] roll_slope;
    reg [31:0] height;

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            control          <= CONTROL_RESET;
            min_count        <= MIN_COUNT_RESET;
            row_window       <= ROW_WINDOW_RESET;
            column_window    <= COLUMN_WINDOW_RESET;
            disparity_window <= DISPARITY_WINDOW_RESET;
            center           <= CENTER_RESET;
            pitch_slope      <= PITCH_SLOPE_RESET;
            roll_slope       <= ROLL_SLOPE_RESET;
            height           <= HEIGHT_RESET;
        end else if (reg_write) begin
            case (reg_addr)
                ADDR_CONTROL:          control          <= reg_write_data & CONTROL_MASK;
                ADDR_MIN_COUNT:        min_count        <= reg_write_data & MIN_COUNT_MASK;
                ADDR_ROW_WINDOW:       row_window       <= reg_write_data & ROW_WINDOW_MASK;
                ADDR_COLUMN_WINDOW:    column_window    <= reg_write_data & COLUMN_WINDOW_MASK;
                ADDR_DISPARITY_WINDOW: disparity_window <= reg_write_data & DISPARITY_WINDOW_MASK;
                ADDR_CENTER:           center           <= reg_write_data & CENTER_MASK;
                ADDR_PITCH_SLOPE:      pitch_slope      <= reg_write_data & PITCH_SLOPE_MASK;
                ADDR_ROLL_SLOPE:       roll_slope       <= reg_write_data & ROLL_SLOPE_MASK;
                ADDR_HEIGHT:           height           <= reg_write_data & HEIGHT_MASK;
                default:               ;
            endcase
        end
    end

    // Staging set packing
    wire [CONFIG_WIDTH-1:0] staging_set = {
        height[31:16],           height[3:0],
        roll_slope[27:16],       roll_slope[11:0],
        pitch_slope[27:16],      pitch_slope[11:0],
        center[26:16],           center[9:0],
        disparity_window[26:16], disparity_window[10:0],
        column_window[26:16],    column_window[10:0],
        row_window[25:16],       row_window[9:0],
        min_count[15:0],
        control[11:8],           control[6:4],           control[0]
    };

    localparam [CONFIG_WIDTH-1:0] DEFAULT_SET = {
        HEIGHT_RESET[31:16],           HEIGHT_RESET[3:0],
        ROLL_SLOPE_RESET[27:16],       ROLL_SLOPE_RESET[11:0],
        PITCH_SLOPE_RESET[27:16],      PITCH_SLOPE_RESET[11:0],
        CENTER_RESET[26:16],           CENTER_RESET[9:0],
        DISPARITY_WINDOW_RESET[26:16], DISPARITY_WINDOW_RESET[10:0],
        COLUMN_WINDOW_RESET[26:16],    COLUMN_WINDOW_RESET[10:0],
        ROW_WINDOW_RESET[25:16],       ROW_WINDOW_RESET[9:0],
        MIN_COUNT_RESET[15:0],
        CONTROL_RESET[11:8],           CONTROL_RESET[6:4],     CONTROL_RESET[0]
    };

    // Pending set
    // A ring reset sets the pending flag with the defaults in the pending
    // set, so the defaults are launched as if committed once the handshake
    // is idle. While the flag is low the pending set equals the launch
    // register, and a copy request relaunches it.
    reg  [CONFIG_WIDTH-1:0] pending_set;
    reg                     pending_valid;
    wire                    copy_request_sync;
    wire                    config_busy;

    wire commit         = reg_write & (reg_addr == ADDR_COMMIT);
    wire launch_load    = pending_valid | copy_request_sync;
    wire launch_accept  = launch_load & ~config_busy;
    wire commit_pending = pending_valid | config_busy;

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            pending_set <= DEFAULT_SET;
        end else if (commit) begin
            pending_set <= staging_set;
        end
    end

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            pending_valid <= 1'b1;
        end else if (commit) begin
            pending_valid <= 1'b1;
        end else if (launch_accept) begin
            pending_valid <= 1'b0;
        end
    end

    // Configuration transfer
    wire [CONFIG_WIDTH-1:0] active_set;

    rpd_cdc_handshake #(
        .WIDTH        (CONFIG_WIDTH),
        .RESET_CYCLES (4)
    ) u_config_handshake (
        .src_clk   (ring_clk),
        .src_rst_n (ring_rst_n),
        .src_load  (launch_load),
        .src_data  (pending_set),
        .src_busy  (config_busy),
        .dst_clk   (clk),
        .dst_rst_n (rst_n),
        .dst_valid (config_landed),
        .dst_data  (active_set)
    );

    // Copy request
    // Set by rst_n and held until a set lands, so a reset pulse shorter
    // than a ring_clk period is still seen by the ring side.
    reg copy_request;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            copy_request <= 1'b1;
            config_ready <= 1'b0;
        end else if (config_landed) begin
            copy_request <= 1'b0;
            config_ready <= 1'b1;
        end
    end

    rpd_sync #(
        .WIDTH (1)
    ) u_copy_request_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (copy_request),
        .q     (copy_request_sync)
    );

    // Configuration words
    assign config_words[31:0]    = {20'h00000, active_set[7:4], 1'b0, active_set[3:1], 3'b000, active_set[0]};
    assign config_words[63:32]   = {16'h0000, active_set[23:8]};
    assign config_words[95:64]   = {6'h00, active_set[43:34], 6'h00, active_set[33:24]};
    assign config_words[127:96]  = {5'h00, active_set[65:55], 5'h00, active_set[54:44]};
    assign config_words[159:128] = {5'h00, active_set[87:77], 5'h00, active_set[76:66]};
    assign config_words[191:160] = {5'h00, active_set[108:98], 6'h00, active_set[97:88]};
    assign config_words[223:192] = {4'h0, active_set[132:121], 4'h0, active_set[120:109]};
    assign config_words[255:224] = {4'h0, active_set[156:145], 4'h0, active_set[144:133]};
    assign config_words[287:256] = {active_set[176:161], 12'h000, active_set[160:157]};

    // Status transfer
    // status_words are snapshot registers that change together, at the edge
    // that raises status_load. A pending flag is therefore enough: whenever
    // the handshake takes the words, they are the newest whole snapshot.
    wire [STATUS_WIDTH-1:0] status_set = {
        status_words[159:128],
        status_words[127:96],
        status_words[95:64],
        status_words[63:32],
        status_words[7:4],
        status_words[0]
    };

    reg  status_pending;
    wire status_busy;
    wire status_accept = status_pending & ~status_busy;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_pending <= 1'b0;
        end else if (status_load) begin
            status_pending <= 1'b1;
        end else if (status_accept) begin
            status_pending <= 1'b0;
        end
    end

    wire [STATUS_WIDTH-1:0] status_registers;

    rpd_cdc_handshake #(
        .WIDTH        (STATUS_WIDTH),
        .RESET_CYCLES (STATUS_RESET_CYCLES)
    ) u_status_handshake (
        .src_clk   (clk),
        .src_rst_n (rst_n),
        .src_load  (status_pending),
        .src_data  (status_set),
        .src_busy  (status_busy),
        .dst_clk   (ring_clk),
        .dst_rst_n (ring_rst_n),
        /* verilator lint_off PINCONNECTEMPTY */
        .dst_valid (),
        /* verilator lint_on PINCONNECTEMPTY */
        .dst_data  (status_registers)
    );

    // Register read
    always @(*) begin
        case (reg_addr)
            ADDR_ID:               reg_read_data = ID_VALUE;
            ADDR_CONTROL:          reg_read_data = control;
            ADDR_MIN_COUNT:        reg_read_data = min_count;
            ADDR_ROW_WINDOW:       reg_read_data = row_window;
            ADDR_COLUMN_WINDOW:    reg_read_data = column_window;
            ADDR_DISPARITY_WINDOW: reg_read_data = disparity_window;
            ADDR_CENTER:           reg_read_data = center;
            ADDR_PITCH_SLOPE:      reg_read_data = pitch_slope;
            ADDR_ROLL_SLOPE:       reg_read_data = roll_slope;
            ADDR_HEIGHT:           reg_read_data = height;
            ADDR_STATUS:           reg_read_data = {23'h000000, commit_pending, status_registers[4:1], 3'b000, status_registers[0]};
            ADDR_FRAME_COUNT:      reg_read_data = status_registers[36:5];
            ADDR_NO_PLANE_COUNT:   reg_read_data = status_registers[68:37];
            ADDR_RESULT_HIGH:      reg_read_data = status_registers[100:69];
            ADDR_RESULT_LOW:       reg_read_data = status_registers[132:101];
            default:               reg_read_data = 32'h0000_0000;
        endcase
    end

endmodule
