// =============================================================================
// rpd_readback.v : peak neighborhood readback from the partitions
// =============================================================================

module rpd_readback (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         start,
    input  wire [13:0]  peak_index,
    input  wire         tracked,
    input  wire [4:0]   pitch_start,
    output reg          request_valid,
    output wire [1:0]   request_part,
    output reg  [13:0]  request_index,
    input  wire         request_ready,
    input  wire [3:0]   response_valid,
    input  wire [7:0]   response_kind,
    input  wire [119:0] response_data,
    output reg          weight_valid,
    output reg  [15:0]  weight,
    output reg  [5:0]   weight_offset,
    output reg          done
);

    localparam [1:0] KIND_COUNT = 2'd1;

    // Gated group
    reg  active;
    wire gated_clk;

    rpd_clock_gate u_gate (
        .clk       (clk),
        .enable    (start | active),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // Position
    // The 27 offsets are walked with pitch fastest, so consecutive positions
    // go to three different partitions. Each offset is 2-bit two's complement.
    reg  [1:0] step_pitch;
    reg  [1:0] step_roll;
    reg  [1:0] step_height;
    reg        positions_done;

    wire [1:0] offset_pitch  = step_pitch  - 2'd1;
    wire [1:0] offset_roll   = step_roll   - 2'd1;
    wire [1:0] offset_height = step_height - 2'd1;

    wire [5:0] pitch  = {1'b0, peak_index[13:9]} + {{4{offset_pitch[1]}},  offset_pitch};
    wire [3:0] roll   = {1'b0, peak_index[8:6]}  + {{2{offset_roll[1]}},   offset_roll};
    wire [6:0] height = {1'b0, peak_index[5:0]}  + {{5{offset_height[1]}}, offset_height};

    // Window test
    // A bin outside the accumulator, or outside the voted pitch window in
    // tracked mode, has weight 0 and gets no command.
    wire [5:0] window_offset = {1'b0, pitch[4:0]} - {1'b0, pitch_start};
    wire       in_window     = (window_offset < 6'd8);
    wire       in_range      = ~pitch[5] & ~roll[3] & ~height[6] & (in_window | ~tracked);

    // Request
    reg  [3:0] outstanding;
    wire [1:0] owner          = pitch[1:0];
    wire       slot_free      = ~request_valid | request_ready;
    wire       position_live  = active & ~positions_done;
    wire       place          = position_live & in_range & slot_free & ~outstanding[owner];
    wire       advance        = position_live & (place | ~in_range);

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            step_pitch     <= 2'd0;
            step_roll      <= 2'd0;
            step_height    <= 2'd0;
            positions_done <= 1'b0;
        end else if (start) begin
            step_pitch     <= 2'd0;
            step_roll      <= 2'd0;
            step_height    <= 2'd0;
            positions_done <= 1'b0;
        end else if (advance) begin
            if (step_pitch != 2'd2) begin
                step_pitch <= step_pitch + 2'd1;
            end else begin
                step_pitch <= 2'd0;
                if (step_roll != 2'd2) begin
                    step_roll <= step_roll + 2'd1;
                end else begin
                    step_roll <= 2'd0;
                    if (step_height != 2'd2) begin
                        step_height <= step_height + 2'd1;
                    end else begin
                        positions_done <= 1'b1;
                    end
                end
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
        end else if (place) begin
            request_valid <= 1'b1;
        end else if (request_ready) begin
            request_valid <= 1'b0;
        end
    end

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            request_index <= 14'd0;
        end else if (place) begin
            request_index <= {pitch[4:0], roll[2:0], height[5:0]};
        end
    end

    // Partition i owns the pitch bins with g mod 4 = i.
    assign request_part = request_index[10:9];

    // Outstanding reads
    // One read at a time per partition, so a response waits in the
    // broadcast capture register until it is forwarded. Its offsets follow
    // from its bin index.
    reg  [3:0] pending;
    wire [3:0] count_arrival;
    wire [3:0] forward_select;
    wire       forward = |pending;

    assign forward_select[0] = pending[0];
    assign forward_select[1] = pending[1] & ~pending[0];
    assign forward_select[2] = pending[2] & ~pending[1] & ~pending[0];
    assign forward_select[3] = pending[3] & ~pending[2] & ~pending[1] & ~pending[0];

    genvar i;

    generate
        for (i = 0; i < 4; i = i + 1) begin : partition_group
            assign count_arrival[i] = response_valid[i] & (response_kind[2*i +: 2] == KIND_COUNT);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    outstanding[i] <= 1'b0;
                end else if (place & (owner == i)) begin
                    outstanding[i] <= 1'b1;
                end else if (forward_select[i]) begin
                    outstanding[i] <= 1'b0;
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    pending[i] <= 1'b0;
                end else if (count_arrival[i] & active) begin
                    pending[i] <= 1'b1;
                end else if (forward_select[i]) begin
                    pending[i] <= 1'b0;
                end
            end
        end
    endgenerate

    // Weight output
    // An offset is -1, 0 or 1, so the low two bits of the index difference
    // give it, and the upper index bits are not needed.
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [29:0] selected;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(*) begin
        case (forward_select)
            4'b0010: selected = response_data[59:30];
            4'b0100: selected = response_data[89:60];
            4'b1000: selected = response_data[119:90];
            default: selected = response_data[29:0];
        endcase
    end

    wire [1:0] response_pitch  = selected[26:25] - peak_index[10:9];
    wire [1:0] response_roll   = selected[23:22] - peak_index[7:6];
    wire [1:0] response_height = selected[17:16] - peak_index[1:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            weight_valid <= 1'b0;
        end else begin
            weight_valid <= forward;
        end
    end

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            weight        <= 16'd0;
            weight_offset <= 6'd0;
        end else if (forward) begin
            weight        <= selected[15:0];
            weight_offset <= {response_pitch, response_roll, response_height};
        end
    end

    // Completion
    wire finished = active & positions_done & ~request_valid
                  & (outstanding == 4'd0) & ~weight_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
        end else if (start) begin
            active <= 1'b1;
        end else if (finished) begin
            active <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done <= 1'b0;
        end else begin
            done <= finished;
        end
    end

endmodule
