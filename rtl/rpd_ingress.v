// =============================================================================
// rpd_ingress.v : disparity input register and SRAM FIFO
// =============================================================================

module rpd_ingress (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        enable,
    input  wire        disp_valid,
    input  wire        disp_last,
    input  wire [31:0] disp_data,
    output wire        disp_ready,
    output wire        beat_valid,
    output wire        beat_last,
    output wire [31:0] beat_data,
    input  wire        beat_ready
);

    localparam ENTRY_WIDTH  = 33;
    localparam BUFFER_DEPTH = 4;

    // Input register
    reg        input_valid;
    reg        input_last;
    reg [31:0] input_data;
    reg        ready_register;
    reg        ready_previous;
    wire       ready_next;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid    <= 1'b0;
            input_last     <= 1'b0;
            input_data     <= 32'd0;
            ready_register <= 1'b0;
            ready_previous <= 1'b0;
        end else begin
            input_valid    <= disp_valid;
            input_last     <= disp_last;
            input_data     <= disp_data;
            ready_register <= ready_next;
            ready_previous <= ready_register;
        end
    end

    assign disp_ready = ready_register;

    // The input register holds a beat only if disp_ready was high in the
    // cycle that disp_valid was, so the delayed copy of disp_ready qualifies it.
    wire write = input_valid & ready_previous;

    // Occupancy
    // Beats written and not yet taken by the window. disp_ready for the next
    // cycle assumes that the beat of this cycle and the one in the input
    // register both land, so at most 256 beats are ever held.
    reg  [8:0] stored;
    wire       dequeue = beat_valid & beat_ready;
    wire [9:0] demand  = {1'b0, stored} + {9'd0, write} + {9'd0, ready_register};

    assign ready_next = enable & (demand < 10'd256);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stored <= 9'd0;
        end else if (write & ~dequeue) begin
            stored <= stored + 9'd1;
        end else if (dequeue & ~write) begin
            stored <= stored - 9'd1;
        end
    end

    // Write side
    reg [7:0]   write_pointer;
    reg [255:0] frame_end_marker;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 8'd0;
        end else if (write) begin
            write_pointer <= write_pointer + 8'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_end_marker <= 256'd0;
        end else if (write) begin
            frame_end_marker[write_pointer] <= input_last;
        end
    end

    // Read issue
    // A read is issued only while the output buffer has room for it and for
    // every read still in flight, because the capture register never stalls.
    reg  [7:0] read_pointer;
    reg  [8:0] sram_count;
    reg  [2:0] reserved;
    wire       read_issue = (sram_count != 9'd0) & ~reserved[2];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= 8'd0;
        end else if (read_issue) begin
            read_pointer <= read_pointer + 8'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sram_count <= 9'd0;
        end else if (write & ~read_issue) begin
            sram_count <= sram_count + 9'd1;
        end else if (read_issue & ~write) begin
            sram_count <= sram_count - 9'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reserved <= 3'd0;
        end else if (read_issue & ~dequeue) begin
            reserved <= reserved + 3'd1;
        end else if (dequeue & ~read_issue) begin
            reserved <= reserved - 3'd1;
        end
    end

    // FIFO SRAM
    // A write never meets a read of its own word: it needs a beat in the
    // input register, which leaves at most 255 words in the SRAM.
    wire [31:0] read_data;

    rpd_sram_256x32 u_sram (
        .clk        (clk),
        .read_en    (read_issue),
        .read_addr  (read_pointer),
        .read_data  (read_data),
        .write_en   (write),
        .write_addr (write_pointer),
        .write_data (input_data)
    );

    // Read pipeline
    reg read_stage1;
    reg read_stage2;
    reg marker_stage1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_stage1   <= 1'b0;
            read_stage2   <= 1'b0;
            marker_stage1 <= 1'b0;
        end else begin
            read_stage1   <= read_issue;
            read_stage2   <= read_stage1;
            marker_stage1 <= frame_end_marker[read_pointer];
        end
    end

    // Read capture at the macro pins
    wire                   capture_clk;
    reg  [ENTRY_WIDTH-1:0] read_capture;

    rpd_clock_gate u_capture_gate (
        .clk       (clk),
        .enable    (read_stage1),
        .scan_en   (scan_en),
        .gated_clk (capture_clk)
    );

    always @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_capture <= {ENTRY_WIDTH{1'b0}};
        end else begin
            read_capture <= {marker_stage1, read_data};
        end
    end

    // Output buffer
    reg [ENTRY_WIDTH*BUFFER_DEPTH-1:0] buffer;
    reg [1:0]                          buffer_write;
    reg [1:0]                          buffer_read;
    reg [2:0]                          buffer_count;
    integer                            entry;

    // Each entry is written at a constant offset, because Yosys turns a
    // write at buffer_write*ENTRY_WIDTH into a select at a negative offset,
    // and that select reads as all zeros when the word-level netlist is
    // simulated.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer <= {(ENTRY_WIDTH*BUFFER_DEPTH){1'b0}};
        end else if (read_stage2) begin
            for (entry = 0; entry < BUFFER_DEPTH; entry = entry + 1) begin
                if (buffer_write == entry[1:0]) begin
                    buffer[entry*ENTRY_WIDTH +: ENTRY_WIDTH] <= read_capture;
                end
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_write <= 2'd0;
        end else if (read_stage2) begin
            buffer_write <= buffer_write + 2'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_read <= 2'd0;
        end else if (dequeue) begin
            buffer_read <= buffer_read + 2'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_count <= 3'd0;
        end else if (read_stage2 & ~dequeue) begin
            buffer_count <= buffer_count + 3'd1;
        end else if (dequeue & ~read_stage2) begin
            buffer_count <= buffer_count - 3'd1;
        end
    end

    wire [ENTRY_WIDTH-1:0] head = buffer[buffer_read*ENTRY_WIDTH +: ENTRY_WIDTH];

    assign beat_valid = (buffer_count != 3'd0);
    assign beat_last  = head[32];
    assign beat_data  = head[31:0];

endmodule
