// =============================================================================
// rpd_part_ring_node.v : partition ring node and status registers
// =============================================================================

module rpd_part_ring_node (
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        clk,
    input  wire        rst_n,
    input  wire [1:0]  part_id,

    // Register ring
    input  wire        ring_in_valid,
    input  wire        ring_in_sop,
    input  wire [7:0]  ring_in_data,
    output wire        ring_out_valid,
    output wire        ring_out_sop,
    output wire [7:0]  ring_out_data,

    // Frame-end snapshot, clk domain
    input  wire        status_load,
    input  wire [31:0] status_votes,
    input  wire [31:0] status_replays,
    input  wire [31:0] status_range
);

    // Register map
    localparam [7:0] ADDR_ID           = 8'h00;
    localparam [7:0] ADDR_VOTE_COUNT   = 8'h10;
    localparam [7:0] ADDR_REPLAY_COUNT = 8'h11;
    localparam [7:0] ADDR_RANGE_COUNT  = 8'h12;

    localparam [31:0] ID_BASE = 32'h5250_0100;

    // The status crossing runs from clk to ring_clk, so its release wait is
    // counted in clk cycles and must cover about three ring_clk periods.
    localparam STATUS_RESET_CYCLES = 16;

    // =========================================================================
    // Ring link
    // =========================================================================

    wire [3:0]  node_id = {2'b00, part_id} + 4'd1;
    wire [7:0]  reg_addr;
    reg  [31:0] reg_read_data;

    // Every register is read-only, so writes and the read strobe go unused.
    wire        unused_reg_write;
    wire [31:0] unused_reg_write_data;
    wire        unused_reg_read;

    rpd_ring_link u_link (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .node_id        (node_id),
        .in_valid       (ring_in_valid),
        .in_sop         (ring_in_sop),
        .in_data        (ring_in_data),
        .out_valid      (ring_out_valid),
        .out_sop        (ring_out_sop),
        .out_data       (ring_out_data),
        .reg_write      (unused_reg_write),
        .reg_addr       (reg_addr),
        .reg_write_data (unused_reg_write_data),
        .reg_read       (unused_reg_read),
        .reg_read_data  (reg_read_data)
    );

    // =========================================================================
    // Status transfer
    // =========================================================================

    // The status words are snapshot registers that change together at the
    // edge that raises status_load. A pending flag is therefore enough, and
    // whenever the handshake takes the words they are the newest snapshot.
    reg         status_pending;
    wire        status_busy;
    wire        status_accept = status_pending & ~status_busy;
    wire [95:0] status_registers;
    wire        unused_status_landed;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_pending <= 1'b0;
        end else if (status_load) begin
            status_pending <= 1'b1;
        end else if (status_accept) begin
            status_pending <= 1'b0;
        end
    end

    rpd_cdc_handshake #(
        .WIDTH        (96),
        .RESET_CYCLES (STATUS_RESET_CYCLES)
    ) u_status_handshake (
        .src_clk   (clk),
        .src_rst_n (rst_n),
        .src_load  (status_pending),
        .src_data  ({status_range, status_replays, status_votes}),
        .src_busy  (status_busy),
        .dst_clk   (ring_clk),
        .dst_rst_n (ring_rst_n),
        .dst_valid (unused_status_landed),
        .dst_data  (status_registers)
    );

    // =========================================================================
    // Register read
    // =========================================================================

    always @(*) begin
        case (reg_addr)
            ADDR_ID:           reg_read_data = {ID_BASE[31:2], part_id};
            ADDR_VOTE_COUNT:   reg_read_data = status_registers[31:0];
            ADDR_REPLAY_COUNT: reg_read_data = status_registers[63:32];
            ADDR_RANGE_COUNT:  reg_read_data = status_registers[95:64];
            default:           reg_read_data = 32'h0000_0000;
        endcase
    end

endmodule
