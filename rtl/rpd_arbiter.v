// =============================================================================
// rpd_arbiter.v : lane votes to banks, with a replay queue per bank
// =============================================================================

module rpd_arbiter #(
    parameter LANES = 4
) (
    input  wire               clk,
    input  wire               rst_n,

    // Lane votes, ignored while stall is high
    input  wire [LANES-1:0]   lane_vote_valid,
    input  wire [2*LANES-1:0] lane_vote_bank,
    input  wire [9*LANES-1:0] lane_vote_word,
    input  wire [LANES-1:0]   lane_vote_half,
    output reg                stall,

    // Grant registers, stage R0 of each bank
    output reg  [3:0]         grant_valid,
    output reg  [35:0]        grant_addr,
    output reg  [3:0]         grant_half,
    output reg  [3:0]         grant_replayed,

    output wire               replay_empty
);

    localparam BANKS = 4;
    localparam DEPTH = 8;

    // The lanes stall while a queue could not take one vote from every lane.
    localparam integer STALL_ABOVE = DEPTH - LANES;

    // Packed positions rounded up to a power of two, for plain multiplexers
    localparam SELECT_BITS = (LANES <= 2) ? 1 : (LANES <= 4) ? 2 : 3;
    localparam POSITIONS   = 1 << SELECT_BITS;

    wire [LANES-1:0] accepted = lane_vote_valid & {LANES{~stall}};
    wire [BANKS-1:0] nearly_full;
    wire [BANKS-1:0] empty;

    genvar b;
    generate
        for (b = 0; b < BANKS; b = b + 1) begin : bank
            localparam [1:0] INDEX = b;

            reg  [2:0]              write_pointer;
            reg  [2:0]              read_pointer;
            reg  [3:0]              count;
            wire [10*DEPTH-1:0]     entries;

            wire                    head_valid = (count != 4'd0);
            wire [9:0]              head_entry = entries[10*read_pointer +: 10];

            // =================================================================
            // Grant and replay pushes
            // =================================================================

            // The replay head goes first. Otherwise the lowest lane wins, and
            // the other votes for the bank are packed in lane order, then
            // written from the write pointer on.
            reg  [10*POSITIONS-1:0] packed_votes;
            reg  [LANES-1:0]        losers;
            reg  [3*LANES-1:0]      ranks;
            reg  [9:0]              lane_entry;
            reg                     taken;
            reg                     request;
            reg  [3:0]              pushes;
            integer                 k;
            integer                 j;

            always @(*) begin
                lane_entry = 10'd0;
                taken      = head_valid;
                pushes     = 4'd0;
                for (k = 0; k < LANES; k = k + 1) begin
                    request           = accepted[k] & (lane_vote_bank[2*k +: 2] == INDEX);
                    losers[k]         = request & taken;
                    ranks[3*k +: 3]   = pushes[2:0];

                    if (request & ~taken) begin
                        lane_entry = {lane_vote_half[k], lane_vote_word[9*k +: 9]};
                    end
                    taken             = taken | request;
                    pushes            = pushes + {3'd0, losers[k]};
                end

                packed_votes = {10*POSITIONS{1'b0}};
                for (j = 0; j < LANES; j = j + 1) begin
                    for (k = j; k < LANES; k = k + 1) begin
                        packed_votes[10*j +: 10] = packed_votes[10*j +: 10]
                                                 | ({10{losers[k] & (ranks[3*k +: 3] == j[2:0])}}
                                                    & {lane_vote_half[k], lane_vote_word[9*k +: 9]});
                    end
                end
            end

            wire [9:0]              grant_entry = head_valid ? head_entry : lane_entry;
            wire [3:0]              next_count  = count + pushes - {3'd0, head_valid};

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    write_pointer  <= 3'd0;
                    read_pointer   <= 3'd0;
                    count          <= 4'd0;
                end else begin
                    write_pointer  <= write_pointer + pushes[2:0];
                    read_pointer   <= read_pointer + {2'd0, head_valid};
                    count          <= next_count;
                end
            end

            genvar e;
            for (e = 0; e < DEPTH; e = e + 1) begin : entry
                localparam [2:0] SLOT = e;

                wire [2:0] offset    = SLOT - write_pointer;
                wire [9:0] slot_vote = packed_votes[10*offset[SELECT_BITS-1:0] +: 10];
                reg  [9:0] vote;

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        vote <= 10'd0;
                    end else if ({1'b0, offset} < pushes) begin
                        vote <= slot_vote;
                    end
                end

                assign entries[10*e +: 10] = vote;
            end

            // =================================================================
            // Grant register
            // =================================================================

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    grant_valid[b]       <= 1'b0;
                    grant_addr[9*b +: 9] <= 9'd0;
                    grant_half[b]        <= 1'b0;
                    grant_replayed[b]    <= 1'b0;
                end else begin
                    grant_valid[b]       <= taken;
                    grant_addr[9*b +: 9] <= grant_entry[8:0];
                    grant_half[b]        <= grant_entry[9];
                    grant_replayed[b]    <= head_valid;
                end
            end

            assign nearly_full[b] = (next_count > STALL_ABOVE[3:0]);
            assign empty[b]       = ~head_valid;
        end
    endgenerate

    // =========================================================================
    // Stall register
    // =========================================================================

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stall <= 1'b0;
        end else begin
            stall <= |nearly_full;
        end
    end

    assign replay_empty = &empty;

endmodule
