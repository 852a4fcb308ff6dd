// =============================================================================
// rpd_peak_scan.v : frame-end bank scan for the strongest bin
// =============================================================================

module rpd_peak_scan (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [1:0]  part_id,
    input  wire        start,

    // Auxiliary read of all four banks
    output reg         read_valid,
    output reg  [8:0]  read_addr,
    input  wire [31:0] read_data0,
    input  wire [31:0] read_data1,
    input  wire [31:0] read_data2,
    input  wire [31:0] read_data3,
    input  wire        read_data_valid,

    // Strongest bin: highest count, then lowest global bin index
    output reg         done,
    output wire [15:0] peak_count,
    output wire [13:0] peak_index
);

    // =========================================================================
    // Clock gates
    // =========================================================================

    // Control and candidate, the bank bests, and the partition's best each
    // have their own gate.
    reg  collecting;
    reg  merge_active;
    reg  candidate_valid;
    wire data_take;

    wire control_enable = start | collecting | merge_active | candidate_valid | done;
    wire best_enable    = data_take;
    wire final_enable   = candidate_valid;

    wire control_clk;
    wire best_clk;
    wire final_clk;

    rpd_clock_gate u_control_gate (
        .clk       (clk),
        .enable    (control_enable),
        .scan_en   (scan_en),
        .gated_clk (control_clk)
    );

    rpd_clock_gate u_best_gate (
        .clk       (clk),
        .enable    (best_enable),
        .scan_en   (scan_en),
        .gated_clk (best_clk)
    );

    rpd_clock_gate u_final_gate (
        .clk       (clk),
        .enable    (final_enable),
        .scan_en   (scan_en),
        .gated_clk (final_clk)
    );

    // =========================================================================
    // Read addresses
    // =========================================================================

    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            read_addr  <= 9'd0;
        end else if (start) begin
            read_valid <= 1'b1;
            read_addr  <= 9'd0;
        end else if (read_valid) begin
            read_valid <= (read_addr != 9'd511);
            read_addr  <= read_addr + 9'd1;
        end
    end

    // =========================================================================
    // Returned words
    // =========================================================================

    // Reads return in order, so a count of the returned words is their address.
    reg  [8:0] data_addr;
    wire       data_first = data_take & (data_addr == 9'd0);
    wire       data_last  = data_take & (data_addr == 9'd511);

    assign data_take = collecting & read_data_valid;

    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            collecting <= 1'b0;
            data_addr  <= 9'd0;
        end else if (start) begin
            collecting <= 1'b1;
            data_addr  <= 9'd0;
        end else if (data_take) begin
            collecting <= ~data_last;
            data_addr  <= data_addr + 9'd1;
        end
    end

    // =========================================================================
    // Bank bests
    // =========================================================================

    // Each bank keeps its strongest bin. A bank's global bin index rises with
    // the address and the half, so a new count replaces the held one only if
    // it is higher, and an upper half wins over its lower half only if higher.
    // The first word of the scan is taken whatever the held values are.
    reg  [1:0]   merge_select;
    wire [103:0] bank_bests;
    wire [127:0] read_words = {read_data3, read_data2, read_data1, read_data0};

    genvar j;
    generate
        for (j = 0; j < 4; j = j + 1) begin : bank
            reg  [15:0] best_count;
            reg  [8:0]  best_addr;
            reg         best_half;

            wire [15:0] lower_count = read_words[32*j +: 16];
            wire [15:0] upper_count = read_words[32*j + 16 +: 16];
            wire        upper_wins  = (upper_count > lower_count);
            wire [15:0] word_count  = upper_wins ? upper_count : lower_count;
            wire        replace     = data_first | (word_count > best_count);

            always @(posedge best_clk or negedge rst_n) begin
                if (!rst_n) begin
                    best_count <= 16'd0;
                    best_addr  <= 9'd0;
                    best_half  <= 1'b0;
                end else if (replace) begin
                    best_count <= word_count;
                    best_addr  <= data_addr;
                    best_half  <= upper_wins;
                end
            end

            assign bank_bests[26*j +: 26] = {best_count, best_addr, best_half};
        end
    endgenerate

    // =========================================================================
    // Candidates
    // =========================================================================

    // The four bank bests pass one a cycle, bank 0 first, into a register
    // that holds the entry with its global bin index.
    reg         candidate_first;
    reg         candidate_last;
    reg  [15:0] candidate_count;
    reg  [13:0] candidate_index;

    wire [25:0] select_best  = bank_bests[26*merge_select +: 26];
    wire [15:0] select_count = select_best[25:10];
    wire [8:0]  select_addr  = select_best[9:1];
    wire        select_half  = select_best[0];

    // Bank (r[1:0] + h[4:3]) mod 4 gives h[4:3] = bank - r[1:0]
    wire [1:0]  select_height_middle = merge_select - select_addr[4:3];
    wire [13:0] select_index         = {select_addr[8:6], part_id, select_addr[5:3],
                                        select_addr[2], select_height_middle,
                                        select_addr[1:0], select_half};

    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            merge_active <= 1'b0;
            merge_select <= 2'd0;
        end else if (start) begin
            merge_active <= 1'b0;
            merge_select <= 2'd0;
        end else if (data_last) begin
            merge_active <= 1'b1;
            merge_select <= 2'd0;
        end else if (merge_active) begin
            merge_active <= (merge_select != 2'd3);
            merge_select <= merge_select + 2'd1;
        end
    end

    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            candidate_valid <= 1'b0;
            candidate_first <= 1'b0;
            candidate_last  <= 1'b0;
            candidate_count <= 16'd0;
            candidate_index <= 14'd0;
        end else begin
            candidate_valid <= merge_active & ~start;
            candidate_first <= merge_active & (merge_select == 2'd0);
            candidate_last  <= merge_active & (merge_select == 2'd3) & ~start;
            candidate_count <= select_count;
            candidate_index <= select_index;
        end
    end

    // =========================================================================
    // Partition best
    // =========================================================================

    // The candidate wins with a higher count, or an equal count and a lower
    // index; bank 0's candidate is taken whatever the held values are.
    reg  [15:0] final_count;
    reg  [13:0] final_index;

    wire candidate_wins = candidate_first
                        | (candidate_count > final_count)
                        | ((candidate_count == final_count) & (candidate_index < final_index));

    always @(posedge final_clk or negedge rst_n) begin
        if (!rst_n) begin
            final_count <= 16'd0;
            final_index <= 14'd0;
        end else if (candidate_wins) begin
            final_count <= candidate_count;
            final_index <= candidate_index;
        end
    end

    // =========================================================================
    // Done
    // =========================================================================

    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            done <= 1'b0;
        end else begin
            done <= candidate_last & ~start;
        end
    end

    assign peak_count = final_count;
    assign peak_index = final_index;

endmodule
