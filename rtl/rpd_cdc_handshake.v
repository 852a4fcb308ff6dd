// =============================================================================
// rpd_cdc_handshake.v : four-phase data transfer between clock domains
// =============================================================================

module rpd_cdc_handshake #(
    parameter WIDTH        = 32,
    parameter RESET_CYCLES = 4
) (
    input  wire             src_clk,
    input  wire             src_rst_n,
    input  wire             src_load,
    input  wire [WIDTH-1:0] src_data,
    output wire             src_busy,
    input  wire             dst_clk,
    input  wire             dst_rst_n,
    output reg              dst_valid,
    output reg  [WIDTH-1:0] dst_data
);

    localparam COUNT_WIDTH = $clog2(RESET_CYCLES + 1);

    localparam [COUNT_WIDTH-1:0] COUNT_START = RESET_CYCLES[COUNT_WIDTH-1:0];
    localparam [COUNT_WIDTH-1:0] COUNT_ZERO  = 0;
    localparam [COUNT_WIDTH-1:0] COUNT_STEP  = 1;

    reg [COUNT_WIDTH-1:0] release_count;
    reg                   request;
    reg [WIDTH-1:0]       hold_data;
    reg                   acknowledge;

    wire request_sync;
    wire acknowledge_sync;

    wire src_idle = ~request & ~acknowledge_sync & (release_count == COUNT_ZERO);
    wire accept   = src_load & src_idle;
    wire capture  = request_sync & ~acknowledge;

    assign src_busy = ~src_idle;

    // Release wait
    // A request that a source reset cuts short can still be captured, and
    // its acknowledge can still arrive, about two destination periods after
    // the reset. The count keeps the source busy until that acknowledge
    // would be seen. Four cycles suffice from ring_clk to clk. From clk to
    // ring_clk it must be at least 2 * 40 / 8.333 - 2 = 8 cycles.
    always @(posedge src_clk or negedge src_rst_n) begin
        if (!src_rst_n) begin
            release_count <= COUNT_START;
        end else if (release_count != COUNT_ZERO) begin
            release_count <= release_count - COUNT_STEP;
        end
    end

    // Request
    always @(posedge src_clk or negedge src_rst_n) begin
        if (!src_rst_n) begin
            request <= 1'b0;
        end else if (accept) begin
            request <= 1'b1;
        end else if (acknowledge_sync) begin
            request <= 1'b0;
        end
    end

    // Hold register
    // Never reset, so a reset of either domain cannot change the word while
    // the destination may be capturing it. It loads only while idle.
    always @(posedge src_clk) begin
        if (accept) begin
            hold_data <= src_data;
        end
    end

    rpd_sync #(
        .WIDTH (1)
    ) u_request_sync (
        .clk   (dst_clk),
        .rst_n (dst_rst_n),
        .d     (request),
        .q     (request_sync)
    );

    // Acknowledge and capture
    always @(posedge dst_clk or negedge dst_rst_n) begin
        if (!dst_rst_n) begin
            acknowledge <= 1'b0;
            dst_valid   <= 1'b0;
        end else begin
            acknowledge <= request_sync;
            dst_valid   <= capture;
        end
    end

    always @(posedge dst_clk or negedge dst_rst_n) begin
        if (!dst_rst_n) begin
            dst_data <= {WIDTH{1'b0}};
        end else if (capture) begin
            dst_data <= hold_data;
        end
    end

    rpd_sync #(
        .WIDTH (1)
    ) u_acknowledge_sync (
        .clk   (src_clk),
        .rst_n (src_rst_n),
        .d     (acknowledge),
        .q     (acknowledge_sync)
    );

endmodule
