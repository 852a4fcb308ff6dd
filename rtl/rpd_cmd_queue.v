// =============================================================================
// rpd_cmd_queue.v : command input register, queue and credit return
// =============================================================================

module rpd_cmd_queue (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // Partition command ports
    input  wire        cmd_valid,
    input  wire [2:0]  cmd_op,
    input  wire [31:0] cmd_data,
    output reg         cmd_credit,

    // Head of the queue
    output wire        head_valid,
    output wire [2:0]  head_op,
    output wire [31:0] head_data,
    input  wire        pop,

    // All eight credits, once the reset-time clear is done
    input  wire        return_credits
);

    localparam DEPTH = 8;

    // =========================================================================
    // Input register
    // =========================================================================

    reg         input_valid;
    reg  [2:0]  input_op;
    reg  [31:0] input_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
            input_op    <= 3'd0;
            input_data  <= 32'd0;
        end else begin
            input_valid <= cmd_valid;
            input_op    <= cmd_op;
            input_data  <= cmd_data;
        end
    end

    // =========================================================================
    // Pointers and count
    // =========================================================================

    reg  [2:0]  write_pointer;
    reg  [2:0]  read_pointer;
    reg  [3:0]  count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 3'd0;
            read_pointer  <= 3'd0;
            count         <= 4'd0;
        end else begin
            if (input_valid) begin
                write_pointer <= write_pointer + 3'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 3'd1;
            end
            count <= count + {3'd0, input_valid} - {3'd0, pop};
        end
    end

    assign head_valid = (count != 4'd0);

    // =========================================================================
    // Entries, each on its own gated clock
    // =========================================================================

    wire [35*DEPTH-1:0] entries;

    genvar e;
    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : entry
            localparam [2:0] INDEX = e;

            wire       gated_clk;
            reg [34:0] command;

            rpd_clock_gate u_clock_gate (
                .clk       (clk),
                .enable    (input_valid & (write_pointer == INDEX)),
                .scan_en   (scan_en),
                .gated_clk (gated_clk)
            );

            always @(posedge gated_clk or negedge rst_n) begin
                if (!rst_n) begin
                    command <= 35'd0;
                end else begin
                    command <= {input_op, input_data};
                end
            end

            assign entries[35*e +: 35] = command;
        end
    endgenerate

    // =========================================================================
    // Head register
    // =========================================================================

    // The head is held in a register of its own, so that the command decode
    // starts from a flip-flop rather than from an 8-way mux on the read
    // pointer. It takes the entry that the read pointer will point at after
    // this edge, or the incoming command where that entry is being written.
    wire [2:0]  next_pointer = read_pointer + 3'd1;
    wire [34:0] next_entry   = entries[35*next_pointer +: 35];
    wire        write_head   = input_valid & (write_pointer == read_pointer);
    wire        write_next   = input_valid & (write_pointer == next_pointer);
    reg  [34:0] head;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head <= 35'd0;
        end else if (pop) begin
            head <= write_next ? {input_op, input_data} : next_entry;
        end else if (write_head) begin
            head <= {input_op, input_data};
        end
    end

    assign {head_op, head_data} = head;

    // =========================================================================
    // Credit return
    // =========================================================================

    // One pulse per cycle while credits are owed. Entries can be freed while
    // the eight credits after the clear are still going out, so both add up.
    reg  [3:0]  owed_credits;

    wire [3:0]  owed_total  = owed_credits + {3'd0, pop} + (return_credits ? 4'd8 : 4'd0);
    wire        credit_due  = (owed_total != 4'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            owed_credits <= 4'd0;
            cmd_credit   <= 1'b0;
        end else begin
            owed_credits <= owed_total - {3'd0, credit_due};
            cmd_credit   <= credit_due;
        end
    end

endmodule
