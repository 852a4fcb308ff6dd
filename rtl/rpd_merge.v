// =============================================================================
// rpd_merge.v : best peak over the four partitions
// =============================================================================

module rpd_merge (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         clear,
    input  wire [3:0]   response_valid,
    input  wire [7:0]   response_kind,
    input  wire [119:0] response_data,
    output reg          done,
    output wire [15:0]  peak_count,
    output wire [13:0]  peak_index
);

    localparam [1:0] KIND_PEAK = 2'd0;

    // Peak collection
    // Each partition sends one peak, its strongest bin, which is its
    // candidate; the partition is complete once it has arrived.
    reg  [3:0]   peak_seen;
    wire [119:0] candidate;
    wire [3:0]   partition_complete;

    genvar i;

    generate
        for (i = 0; i < 4; i = i + 1) begin : partition_group
            wire        peak_arrival = response_valid[i] & (response_kind[2*i +: 2] == KIND_PEAK);
            wire        first        = peak_arrival & ~peak_seen[i];
            wire        candidate_clk;
            reg  [29:0] best_of_partition;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    peak_seen[i] <= 1'b0;
                end else if (clear) begin
                    peak_seen[i] <= 1'b0;
                end else if (peak_arrival) begin
                    peak_seen[i] <= 1'b1;
                end
            end

            rpd_clock_gate u_candidate_gate (
                .clk       (clk),
                .enable    (first),
                .scan_en   (scan_en),
                .gated_clk (candidate_clk)
            );

            always @(posedge candidate_clk or negedge rst_n) begin
                if (!rst_n) begin
                    best_of_partition <= 30'd0;
                end else begin
                    best_of_partition <= response_data[30*i +: 30];
                end
            end

            assign candidate[30*i +: 30]  = best_of_partition;
            assign partition_complete[i] = peak_seen[i];
        end
    endgenerate

    // Selection
    // The four candidates are compared one per cycle: the higher count wins,
    // and the lower global bin index wins a tie.
    reg  [2:0]  step;
    reg  [29:0] best;
    wire [29:0] challenger = candidate[30*step[1:0] +: 30];

    wire [15:0] challenger_count = challenger[15:0];
    wire [13:0] challenger_index = challenger[29:16];
    wire [15:0] best_count       = best[15:0];
    wire [13:0] best_index       = best[29:16];

    wire challenger_wins = (challenger_count > best_count)
                         | ((challenger_count == best_count) & (challenger_index < best_index));

    wire selecting = (step != 3'd0) & ~done;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= 3'd0;
            done <= 1'b0;
        end else if (clear) begin
            step <= 3'd0;
            done <= 1'b0;
        end else if ((step == 3'd0) & (&partition_complete)) begin
            step <= 3'd1;
        end else if (selecting) begin
            step <= step + 3'd1;
            done <= (step == 3'd3);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            best <= 30'd0;
        end else if ((step == 3'd0) & (&partition_complete)) begin
            best <= candidate[29:0];
        end else if (selecting & challenger_wins) begin
            best <= challenger;
        end
    end

    assign peak_count = best[15:0];
    assign peak_index = best[29:16];

endmodule
