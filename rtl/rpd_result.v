// =============================================================================
// rpd_result.v : plane result register and status snapshot
// =============================================================================

module rpd_result (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         load,
    input  wire         plane,
    input  wire         tracked,
    input  wire         resync,
    input  wire [13:0]  height,
    input  wire [12:0]  pitch,
    input  wire [10:0]  roll,
    input  wire [15:0]  count,
    input  wire         status_tracked,
    input  wire [3:0]   status_lost,
    output reg          plane_valid,
    output wire [63:0]  plane_data,
    input  wire         plane_ready,
    output reg          status_load,
    output wire [159:0] status_words
);

    // Handshake
    // plane_valid must fall in the cycle after the transfer, so plane_ready
    // reaches its next state through one gate. The controller loads only
    // while the register is empty.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            plane_valid <= 1'b0;
        end else begin
            plane_valid <= load | (plane_valid & ~plane_ready);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_load <= 1'b0;
        end else begin
            status_load <= load;
        end
    end

    // Gated group
    wire gated_clk;

    rpd_clock_gate u_gate (
        .clk       (clk),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // Result and counters
    reg [63:0] result;
    reg [31:0] frame_count;
    reg [31:0] no_plane_count;
    reg        snapshot_tracked;
    reg [3:0]  snapshot_lost;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            result           <= 64'd0;
            frame_count      <= 32'd0;
            no_plane_count   <= 32'd0;
            snapshot_tracked <= 1'b0;
            snapshot_lost    <= 4'd0;
        end else begin
            result           <= {plane, tracked, resync, frame_count[4:0],
                                 height, pitch, roll, 2'b00, count};
            frame_count      <= frame_count + 32'd1;
            no_plane_count   <= no_plane_count + {31'd0, ~plane};
            snapshot_tracked <= status_tracked;
            snapshot_lost    <= status_lost;
        end
    end

    assign plane_data = result;

    // Status words for registers 0x10 to 0x14
    assign status_words[31:0]    = {24'd0, snapshot_lost, 3'd0, snapshot_tracked};
    assign status_words[63:32]   = frame_count;
    assign status_words[95:64]   = no_plane_count;
    assign status_words[127:96]  = result[63:32];
    assign status_words[159:128] = result[31:0];

endmodule
