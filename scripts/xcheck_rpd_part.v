`timescale 1ns / 1ps
// =============================================================================
// xcheck_rpd_part.v : four-state reset bench of the vote partition
// =============================================================================

module xcheck_rpd_part;

    // Timeline in ns
    // The resets come up unknown and are asserted from X, so that the
    // asynchronous clear sees an edge even in the cell models.
    localparam real CLK_HALF       = 4.1665;
    localparam real RING_HALF      = 20.0;
    localparam real ASSERT_TIME    = 2.0;
    localparam real RING_RELEASE   = 330.0;
    localparam real MAIN_RELEASE   = 410.0;
    localparam      CLEAR_LIMIT    = 2000;
    localparam      SETTLED_CYCLES = 100;
    localparam      REPORT_LIMIT   = 20;
    localparam      QUEUE_CREDITS  = 8;

    // Clocks and resets
    reg clk        = 1'b0;
    reg ring_clk   = 1'b0;
    reg rst_n      = 1'bx;
    reg ring_rst_n = 1'bx;

    always #(CLK_HALF) clk = ~clk;
    always #(RING_HALF) ring_clk = ~ring_clk;

    // Design
    wire        cmd_credit;
    wire        rsp_valid;
    wire [1:0]  rsp_kind;
    wire [31:0] rsp_data;
    wire        ring_out_valid;
    wire        ring_out_sop;
    wire [7:0]  ring_out_data;
    wire [1:0]  scan_out;

    rpd_part dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .part_id        (2'd1),
        .cmd_valid      (1'b0),
        .cmd_op         (3'd0),
        .cmd_data       (32'd0),
        .cmd_credit     (cmd_credit),
        .rsp_valid      (rsp_valid),
        .rsp_kind       (rsp_kind),
        .rsp_data       (rsp_data),
        .ring_in_valid  (1'b0),
        .ring_in_sop    (1'b0),
        .ring_in_data   (8'd0),
        .ring_out_valid (ring_out_valid),
        .ring_out_sop   (ring_out_sop),
        .ring_out_data  (ring_out_data),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (2'd0),
        .scan_out       (scan_out)
    );

    // Counters
    integer control_samples = 0;
    integer control_unknown = 0;
    integer output_samples  = 0;
    integer output_unknown  = 0;
    integer reported        = 0;
    integer credits         = 0;
    reg     control_phase   = 1'b0;
    reg     settled_phase   = 1'b0;

    task report_unknown;
        input [8*16:1] group;
        input [8*16:1] name;
        input [63:0]   value;
        input integer  width;
        begin
            if (reported < REPORT_LIMIT) begin
                $display("XCHECK unknown %0.3f %0s %0s %0h", $realtime, group, name, value & ({64{1'b1}} >> (64 - width)));
            end
            reported = reported + 1;
        end
    endtask

    // Sampling
    // Every output is sampled at each clk falling edge, which also covers the
    // ring_clk outputs between their edges. A credit is a one-cycle pulse, so
    // each sample that sees it high counts one.
    always @(negedge clk) begin
        if (control_phase) begin
            control_samples = control_samples + 1;
            if (^cmd_credit === 1'bx) begin
                control_unknown = control_unknown + 1;
                report_unknown("control", "cmd_credit", cmd_credit, 1);
            end
            if (^rsp_valid === 1'bx) begin
                control_unknown = control_unknown + 1;
                report_unknown("control", "rsp_valid", rsp_valid, 1);
            end
            if (^ring_out_valid === 1'bx) begin
                control_unknown = control_unknown + 1;
                report_unknown("control", "ring_out_valid", ring_out_valid, 1);
            end
            if (^ring_out_sop === 1'bx) begin
                control_unknown = control_unknown + 1;
                report_unknown("control", "ring_out_sop", ring_out_sop, 1);
            end
            if (cmd_credit === 1'b1) begin
                credits = credits + 1;
            end
        end
        if (settled_phase) begin
            output_samples = output_samples + 1;
            if (^rsp_kind === 1'bx) begin
                output_unknown = output_unknown + 1;
                report_unknown("output", "rsp_kind", {62'd0, rsp_kind}, 2);
            end
            if (^rsp_data === 1'bx) begin
                output_unknown = output_unknown + 1;
                report_unknown("output", "rsp_data", {32'd0, rsp_data}, 32);
            end
            if (^ring_out_data === 1'bx) begin
                output_unknown = output_unknown + 1;
                report_unknown("output", "ring_out_data", {56'd0, ring_out_data}, 8);
            end
            if (^scan_out === 1'bx) begin
                output_unknown = output_unknown + 1;
                report_unknown("output", "scan_out", {62'd0, scan_out}, 2);
            end
        end
    end

    // Sequence
    // The control outputs are checked once two edges of each clock have
    // passed in reset, and every output once the partition has returned its
    // queue credits, which follows the bank clear.
    integer cycles;

    initial begin
        #(ASSERT_TIME);
        rst_n      = 1'b0;
        ring_rst_n = 1'b0;
        repeat (2) @(posedge ring_clk);
        @(negedge clk);
        control_phase = 1'b1;

        #(RING_RELEASE - $realtime);
        ring_rst_n = 1'b1;
        #(MAIN_RELEASE - $realtime);
        rst_n = 1'b1;

        cycles = 0;
        while (credits < QUEUE_CREDITS && cycles < CLEAR_LIMIT) begin
            @(posedge clk);
            cycles = cycles + 1;
        end
        if (credits >= QUEUE_CREDITS) begin
            $display("XCHECK clear %0d", cycles);
        end else begin
            $display("XCHECK timeout %0d", cycles);
        end

        @(negedge clk);
        settled_phase = 1'b1;
        repeat (SETTLED_CYCLES) @(posedge clk);
        @(negedge clk);

        $display("XCHECK samples %0d %0d %0d %0d", control_samples, control_unknown, output_samples, output_unknown);
        $display("XCHECK end");
        $finish;
    end

endmodule
