// =============================================================================
// rpd_peak_scan.v : frame-end bank scan for the four strongest bins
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

    // Peaks, rank 0 first
    output reg         done,
    output wire [15:0] peak_count0,
    output wire [15:0] peak_count1,
    output wire [15:0] peak_count2,
    output wire [15:0] peak_count3,
    output wire [13:0] peak_index0,
    output wire [13:0] peak_index1,
    output wire [13:0] peak_index2,
    output wire [13:0] peak_index3
);

    // =========================================================================
    // Clock gates
    // =========================================================================

    // Control and candidate, the bank lists, and the final list each have
    // their own gate, so that no register needs a hold mux.
    reg  collecting;
    reg  merge_active;
    reg  candidate_valid;
    wire data_take;

    wire control_enable = start | collecting | merge_active | candidate_valid | done;
    wire list_enable    = start | data_take | merge_active;
    wire final_enable   = start | candidate_valid;

    wire control_clk;
    wire list_clk;
    wire final_clk;

    rpd_clock_gate u_control_gate (
        .clk       (clk),
        .enable    (control_enable),
        .scan_en   (scan_en),
        .gated_clk (control_clk)
    );

    rpd_clock_gate u_list_gate (
        .clk       (clk),
        .enable    (list_enable),
        .scan_en   (scan_en),
        .gated_clk (list_clk)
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
    wire       data_last = data_take & (data_addr == 9'd511);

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
    // Bank lists
    // =========================================================================

    // Each bank keeps its four strongest bins. A bank's global bin index rises
    // with the address and the half, so a new count ranks below a held count
    // that it only equals, and an upper half below an equal lower half.
    reg  [3:0]   merge_select;
    wire [1:0]   merge_bank = merge_select[3:2];
    wire [127:0] read_words = {read_data3, read_data2, read_data1, read_data0};
    wire [107:0] bank_tails;

    genvar j;
    generate
        for (j = 0; j < 4; j = j + 1) begin : bank
            localparam [1:0] INDEX = j;

            reg  [63:0] counts;
            reg  [35:0] addrs;
            reg  [3:0]  halves;
            reg  [3:0]  valids;

            wire [15:0] lower_count = read_words[32*j +: 16];
            wire [15:0] upper_count = read_words[32*j + 16 +: 16];
            wire        unload      = merge_active & (merge_bank == INDEX);

            // Slots that each new count outranks
            wire [3:0]  lower_above;
            wire [3:0]  upper_above;
            genvar i;
            for (i = 0; i < 4; i = i + 1) begin : slot
                assign lower_above[i] = ~valids[i] | (lower_count > counts[16*i +: 16]);
                assign upper_above[i] = ~valids[i] | (upper_count > counts[16*i +: 16]);
            end

            // New counts in rank order
            wire        upper_first    = (upper_count > lower_count);
            wire [15:0] first_count    = upper_first ? upper_count : lower_count;
            wire [15:0] second_count   = upper_first ? lower_count : upper_count;
            wire        first_half     = upper_first;
            wire        second_half    = ~upper_first;
            wire [3:0]  first_compare  = upper_first ? upper_above : lower_above;
            wire [3:0]  second_compare = upper_first ? lower_above : upper_above;

            // While the list is unloaded an empty entry enters at the top, the
            // others move down one slot, and the tail leaves for the merge.
            wire [3:0]  first_above  = merge_active ? {4{unload}} : first_compare;
            wire [3:0]  second_above = merge_active ? 4'd0        : second_compare;

            // Merge the held list with the two new entries
            reg  [63:0] next_counts;
            reg  [35:0] next_addrs;
            reg  [3:0]  next_halves;
            reg  [3:0]  next_valids;
            integer     k;

            always @(*) begin
                next_counts = counts;
                next_addrs  = addrs;
                next_halves = halves;
                next_valids = valids;
                for (k = 0; k < 4; k = k + 1) begin
                    if (k > 1 && second_above[k - 2]) begin
                        next_counts[16*k +: 16] = counts[16*(k - 2) +: 16];
                        next_addrs[9*k +: 9]    = addrs[9*(k - 2) +: 9];
                        next_halves[k]          = halves[k - 2];
                        next_valids[k]          = valids[k - 2];
                    end else if (k > 0 && second_above[k - 1]) begin
                        next_counts[16*k +: 16] = second_count;
                        next_addrs[9*k +: 9]    = data_addr;
                        next_halves[k]          = second_half;
                        next_valids[k]          = 1'b1;
                    end else if (k > 0 && first_above[k - 1]) begin
                        next_counts[16*k +: 16] = counts[16*(k - 1) +: 16];
                        next_addrs[9*k +: 9]    = addrs[9*(k - 1) +: 9];
                        next_halves[k]          = halves[k - 1];
                        next_valids[k]          = valids[k - 1];
                    end else if (first_above[k]) begin
                        next_counts[16*k +: 16] = first_count;
                        next_addrs[9*k +: 9]    = data_addr;
                        next_halves[k]          = first_half;
                        next_valids[k]          = ~merge_active;
                    end
                end
            end

            always @(posedge list_clk or negedge rst_n) begin
                if (!rst_n) begin
                    counts <= 64'd0;
                    addrs  <= 36'd0;
                    halves <= 4'd0;
                    valids <= 4'd0;
                end else begin
                    counts <= next_counts;
                    addrs  <= next_addrs;
                    halves <= next_halves;
                    valids <= next_valids & {4{~start}};
                end
            end

            assign bank_tails[27*j +: 27] = {counts[63:48], addrs[35:27], halves[3], valids[3]};
        end
    endgenerate

    // =========================================================================
    // Merge candidates
    // =========================================================================

    // The 16 list entries pass one a cycle, tail first, into a register that
    // holds the entry with its global bin index.
    reg         candidate_last;
    reg  [15:0] candidate_count;
    reg  [13:0] candidate_index;

    wire [26:0] select_tail  = bank_tails[27*merge_bank +: 27];
    wire [15:0] select_count = select_tail[26:11];
    wire [8:0]  select_addr  = select_tail[10:2];
    wire        select_half  = select_tail[1];
    wire        select_valid = select_tail[0];

    // Bank (r[1:0] + h[4:3]) mod 4 gives h[4:3] = bank - r[1:0]
    wire [1:0]  select_height_middle = merge_bank - select_addr[4:3];
    wire [13:0] select_index         = {select_addr[8:6], part_id, select_addr[5:3],
                                        select_addr[2], select_height_middle,
                                        select_addr[1:0], select_half};

    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            merge_active <= 1'b0;
            merge_select <= 4'd0;
        end else if (start) begin
            merge_active <= 1'b0;
            merge_select <= 4'd0;
        end else if (data_last) begin
            merge_active <= 1'b1;
            merge_select <= 4'd0;
        end else if (merge_active) begin
            merge_active <= (merge_select != 4'd15);
            merge_select <= merge_select + 4'd1;
        end
    end

    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            candidate_valid <= 1'b0;
            candidate_last  <= 1'b0;
            candidate_count <= 16'd0;
            candidate_index <= 14'd0;
        end else begin
            candidate_valid <= merge_active & select_valid & ~start;
            candidate_last  <= merge_active & (merge_select == 4'd15) & ~start;
            candidate_count <= select_count;
            candidate_index <= select_index;
        end
    end

    // =========================================================================
    // Final list
    // =========================================================================

    reg  [63:0] final_counts;
    reg  [55:0] final_indices;
    reg  [3:0]  final_valids;

    // Slots that the candidate outranks: higher count, or equal count and
    // lower index
    wire [3:0]  final_above;

    genvar m;
    generate
        for (m = 0; m < 4; m = m + 1) begin : rank
            wire [15:0] count = final_counts[16*m +: 16];
            wire [13:0] index = final_indices[14*m +: 14];

            assign final_above[m] = ~final_valids[m]
                                  | (candidate_count > count)
                                  | ((candidate_count == count) & (candidate_index < index));
        end
    endgenerate

    reg  [63:0] next_final_counts;
    reg  [55:0] next_final_indices;
    reg  [3:0]  next_final_valids;
    integer     n;

    always @(*) begin
        next_final_counts  = final_counts;
        next_final_indices = final_indices;
        next_final_valids  = final_valids;
        for (n = 0; n < 4; n = n + 1) begin
            if (n > 0 && final_above[n - 1]) begin
                next_final_counts[16*n +: 16]  = final_counts[16*(n - 1) +: 16];
                next_final_indices[14*n +: 14] = final_indices[14*(n - 1) +: 14];
                next_final_valids[n]           = final_valids[n - 1];
            end else if (final_above[n]) begin
                next_final_counts[16*n +: 16]  = candidate_count;
                next_final_indices[14*n +: 14] = candidate_index;
                next_final_valids[n]           = 1'b1;
            end
        end
    end

    always @(posedge final_clk or negedge rst_n) begin
        if (!rst_n) begin
            final_counts  <= 64'd0;
            final_indices <= 56'd0;
            final_valids  <= 4'd0;
        end else begin
            final_counts  <= next_final_counts;
            final_indices <= next_final_indices;
            final_valids  <= next_final_valids & {4{~start}};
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

    assign peak_count0 = final_counts[15:0];
    assign peak_count1 = final_counts[31:16];
    assign peak_count2 = final_counts[47:32];
    assign peak_count3 = final_counts[63:48];
    assign peak_index0 = final_indices[13:0];
    assign peak_index1 = final_indices[27:14];
    assign peak_index2 = final_indices[41:28];
    assign peak_index3 = final_indices[55:42];

endmodule
