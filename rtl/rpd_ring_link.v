// =============================================================================
// rpd_ring_link.v : ring node packet decode and forwarding
// =============================================================================

module rpd_ring_link (
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire [3:0]  node_id,
    input  wire        in_valid,
    input  wire        in_sop,
    input  wire [7:0]  in_data,
    output reg         out_valid,
    output reg         out_sop,
    output reg  [7:0]  out_data,
    output reg         reg_write,
    output reg  [7:0]  reg_addr,
    output wire [31:0] reg_write_data,
    output wire        reg_read,
    input  wire [31:0] reg_read_data
);

    localparam [3:0] COMMAND_READ  = 4'd1;
    localparam [3:0] COMMAND_WRITE = 4'd2;
    localparam [2:0] BEAT_ADDRESS  = 3'd1;
    localparam [2:0] BEAT_FIRST    = 3'd2;
    localparam [2:0] BEAT_LAST     = 3'd5;
    localparam [2:0] BEAT_OUTSIDE  = 3'd6;

    reg        armed;
    reg        beat_valid;
    reg        beat_sop;
    reg  [7:0] beat_data;
    reg  [2:0] beat_index;
    reg        read_hit;
    reg        write_hit;
    reg [31:0] data_shift;

    // Beat decode
    // beat_index is the position that the next beat without sop takes. The
    // reset value is the one after beat 5, so beats are ignored until a sop.
    wire start        = beat_valid & beat_sop;
    wire continued    = beat_valid & ~beat_sop & (beat_index != BEAT_OUTSIDE);
    wire address_beat = continued & (beat_index == BEAT_ADDRESS);
    wire data_beat    = continued & (beat_index >= BEAT_FIRST);
    wire first_beat   = continued & (beat_index == BEAT_FIRST);
    wire last_beat    = continued & (beat_index == BEAT_LAST);
    wire hit          = read_hit | write_hit;

    wire        command_read  = (beat_data[7:4] == COMMAND_READ)  & (beat_data[3:0] == node_id);
    wire        command_write = (beat_data[7:4] == COMMAND_WRITE) & (beat_data[3:0] == node_id);
    wire [31:0] read_word     = reg_read ? reg_read_data : data_shift;
    wire [7:0]  shift_in      = write_hit ? beat_data : 8'h00;

    assign reg_read       = first_beat & read_hit;
    assign reg_write_data = data_shift;

    // Input register
    // The beat taken in the first cycle after the reset release loses its
    // sop. With the two cycles of the reset synchronizer, a packet that
    // starts within three cycles of the port's release has no effect.
    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            armed      <= 1'b0;
            beat_valid <= 1'b0;
            beat_sop   <= 1'b0;
            beat_data  <= 8'h00;
        end else begin
            armed      <= 1'b1;
            beat_valid <= in_valid;
            beat_sop   <= in_sop & armed;
            beat_data  <= in_data;
        end
    end

    // Packet position
    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            beat_index <= BEAT_OUTSIDE;
        end else if (start) begin
            beat_index <= BEAT_ADDRESS;
        end else if (continued) begin
            beat_index <= beat_index + 3'd1;
        end
    end

    // Command match
    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            read_hit  <= 1'b0;
            write_hit <= 1'b0;
        end else if (start) begin
            read_hit  <= command_read;
            write_hit <= command_write;
        end
    end

    // Register address
    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            reg_addr <= 8'h00;
        end else if (address_beat & hit) begin
            reg_addr <= beat_data;
        end
    end

    // Data shift register
    // A read loads the register value at beat 2 and shifts it out, most
    // significant byte first. A write shifts the four data beats in.
    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            data_shift <= 32'h0000_0000;
        end else if (data_beat & hit) begin
            data_shift <= {read_word[23:0], shift_in};
        end
    end

    // Write strobe
    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            reg_write <= 1'b0;
        end else begin
            reg_write <= last_beat & write_hit;
        end
    end

    // Output register
    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            out_valid <= 1'b0;
            out_sop   <= 1'b0;
            out_data  <= 8'h00;
        end else begin
            out_valid <= beat_valid;
            out_sop   <= beat_sop;
            out_data  <= (data_beat & read_hit) ? read_word[31:24] : beat_data;
        end
    end

endmodule
