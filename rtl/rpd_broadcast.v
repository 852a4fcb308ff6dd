// =============================================================================
// rpd_broadcast.v : partition command register, credits and responses
// =============================================================================

module rpd_broadcast (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         control_valid,
    input  wire [2:0]   control_op,
    input  wire [31:0]  control_data,
    output wire         control_ready,
    input  wire         readback_valid,
    input  wire [1:0]   readback_part,
    input  wire [13:0]  readback_index,
    output wire         readback_ready,
    input  wire         window_valid,
    input  wire [2:0]   window_op,
    input  wire [31:0]  window_data,
    output wire         window_ready,
    input  wire         frame_open,
    output reg  [3:0]   cmd_valid,
    output reg  [2:0]   cmd_op,
    output reg  [31:0]  cmd_data,
    input  wire [3:0]   cmd_credit,
    input  wire [3:0]   rsp_valid,
    input  wire [7:0]   rsp_kind,
    input  wire [119:0] rsp_data,
    output reg  [3:0]   response_valid,
    output wire [7:0]   response_kind,
    output wire [119:0] response_data
);

    localparam [2:0] OP_FRAME_END = 3'd2;
    localparam [2:0] OP_READBACK  = 3'd3;

    // Credits
    reg  [3:0]  credit_pulse;
    reg  [15:0] credit;
    wire [3:0]  available;

    genvar i;

    generate
        for (i = 0; i < 4; i = i + 1) begin : credit_group
            assign available[i] = (credit[4*i +: 4] != 4'd0);
        end
    endgenerate

    wire all_available      = &available;
    wire readback_available = available[readback_part];

    // Frame-end lock
    // From a window frame end until the controller opens the next frame only
    // the controller and the readback reach the partitions.
    reg locked;

    // Issue, controller first
    wire issue_control  = control_valid & all_available;
    wire issue_readback = ~control_valid & readback_valid & readback_available;
    wire issue_window   = ~control_valid & ~readback_valid & ~locked & window_valid & all_available;

    assign control_ready  = all_available;
    assign readback_ready = ~control_valid & readback_available;
    assign window_ready   = ~control_valid & ~readback_valid & ~locked & all_available;

    wire [3:0] readback_target = 4'b0001 << readback_part;
    wire [3:0] issue_target    = {4{issue_control | issue_window}}
                               | ({4{issue_readback}} & readback_target);

    // Command register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_valid <= 4'd0;
        end else begin
            cmd_valid <= issue_target;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_op   <= 3'd0;
            cmd_data <= 32'd0;
        end else if (issue_control) begin
            cmd_op   <= control_op;
            cmd_data <= control_data;
        end else if (issue_readback) begin
            cmd_op   <= OP_READBACK;
            cmd_data <= {18'd0, readback_index};
        end else if (issue_window) begin
            cmd_op   <= window_op;
            cmd_data <= window_data;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            locked <= 1'b0;
        end else if (frame_open) begin
            locked <= 1'b0;
        end else if (issue_window & (window_op == OP_FRAME_END)) begin
            locked <= 1'b1;
        end
    end

    // Credit counters
    // Each starts at 0, so nothing is sent to a partition before it has
    // cleared its banks and returned its 8 credits.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit_pulse <= 4'd0;
        end else begin
            credit_pulse <= cmd_credit;
        end
    end

    generate
        for (i = 0; i < 4; i = i + 1) begin : counter_group
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    credit[4*i +: 4] <= 4'd0;
                end else if (credit_pulse[i] & ~issue_target[i]) begin
                    credit[4*i +: 4] <= credit[4*i +: 4] + 4'd1;
                end else if (issue_target[i] & ~credit_pulse[i]) begin
                    credit[4*i +: 4] <= credit[4*i +: 4] - 4'd1;
                end
            end
        end
    endgenerate

    // Response capture
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            response_valid <= 4'd0;
        end else begin
            response_valid <= rsp_valid;
        end
    end

    generate
        for (i = 0; i < 4; i = i + 1) begin : response_group
            wire        response_clk;
            reg  [1:0]  kind;
            reg  [29:0] data;

            rpd_clock_gate u_response_gate (
                .clk       (clk),
                .enable    (rsp_valid[i]),
                .scan_en   (scan_en),
                .gated_clk (response_clk)
            );

            always @(posedge response_clk or negedge rst_n) begin
                if (!rst_n) begin
                    kind <= 2'd0;
                    data <= 30'd0;
                end else begin
                    kind <= rsp_kind[2*i +: 2];
                    data <= rsp_data[30*i +: 30];
                end
            end

            assign response_kind[2*i +: 2]  = kind;
            assign response_data[30*i +: 30] = data;
        end
    endgenerate

endmodule
