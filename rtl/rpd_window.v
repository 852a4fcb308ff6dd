// =============================================================================
// rpd_window.v : vote window and frame-end commands
// =============================================================================

module rpd_window (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        beat_valid,
    input  wire        beat_last,
    input  wire [31:0] beat_data,
    output wire        beat_ready,
    input  wire [9:0]  row_min,
    input  wire [9:0]  row_max,
    input  wire [10:0] col_min,
    input  wire [10:0] col_max,
    input  wire [10:0] disp_min,
    input  wire [10:0] disp_max,
    input  wire        frame_open,
    output reg         frame_closed,
    output wire        command_valid,
    output wire [2:0]  command_op,
    output wire [31:0] command_data,
    input  wire        command_ready
);

    localparam [2:0] OP_SAMPLE    = 3'd0;
    localparam [2:0] OP_FRAME_END = 3'd2;

    // Window test
    wire [10:0] column    = beat_data[31:21];
    wire [9:0]  row       = beat_data[20:11];
    wire [10:0] disparity = beat_data[10:0];

    wire in_window = (disparity != 11'd0)
                & (row       >= row_min)  & (row       <= row_max)
                & (column    >= col_min)  & (column    <= col_max)
                & (disparity >= disp_min) & (disparity <= disp_max);

    // Held beat
    // The test result is registered with the beat, so the command side
    // works from registers only.
    reg        held_valid;
    reg        held_last;
    reg        held_keep;
    reg        held_sample_sent;
    reg [31:0] held_data;

    // Frame state
    // After a reset every beat up to and including the first with disp_last
    // is discarded. No beat past a disp_last is taken until the controller
    // opens the next frame, because its test needs that frame's bounds.
    reg frame_running;
    reg discard;
    reg last_taken;

    // Commands
    wire sample_pending = held_keep & ~held_sample_sent;
    wire issued         = command_valid & command_ready;

    assign command_valid = held_valid & ~discard & (sample_pending | held_last);
    assign command_op    = sample_pending ? OP_SAMPLE : OP_FRAME_END;
    assign command_data  = held_data & {32{sample_pending}};

    // A kept beat with disp_last is issued twice: its sample, then the frame end.
    wire consumed = held_valid & (discard
                                  | (~held_keep & ~held_last)
                                  | (issued & ~(sample_pending & held_last)));
    wire closing  = consumed & held_last;

    assign beat_ready = frame_running & ~last_taken & (~held_valid | consumed);

    wire take = beat_valid & beat_ready;

    // Held beat update
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_valid       <= 1'b0;
            held_last        <= 1'b0;
            held_keep        <= 1'b0;
            held_sample_sent <= 1'b0;
        end else if (take) begin
            held_valid       <= 1'b1;
            held_last        <= beat_last;
            held_keep        <= in_window;
            held_sample_sent <= 1'b0;
        end else if (consumed) begin
            held_valid       <= 1'b0;
        end else if (issued) begin
            held_sample_sent <= 1'b1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_data <= 32'd0;
        end else if (take) begin
            held_data <= beat_data;
        end
    end

    // Frame state update
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_running <= 1'b0;
        end else if (frame_open) begin
            frame_running <= 1'b1;
        end else if (closing) begin
            frame_running <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_taken <= 1'b0;
        end else if (frame_open) begin
            last_taken <= 1'b0;
        end else if (take & beat_last) begin
            last_taken <= 1'b1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            discard <= 1'b1;
        end else if (closing) begin
            discard <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_closed <= 1'b0;
        end else begin
            frame_closed <= closing;
        end
    end

endmodule
