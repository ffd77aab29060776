// ============================================================================
// reset_x_tb.v
// Four-state reset check of the sparse_conv netlist
// ============================================================================
`timescale 1ns / 1ps

module reset_x_tb;

    // ========================================================================
    // Clocks
    // ========================================================================
    localparam real CLK_PERIOD  = 10.0;
    localparam real RCLK_PERIOD = 12.5;
    localparam real TCK_PERIOD  = 50.0;

    reg clk  = 1'b0;
    reg rclk = 1'b0;
    reg tck  = 1'b0;

    always #(CLK_PERIOD / 2.0) clk = ~clk;

    initial begin
        #3.1;
        forever #(RCLK_PERIOD / 2.0) rclk = ~rclk;
    end

    initial begin
        #11.3;
        forever #(TCK_PERIOD / 2.0) tck = ~tck;
    end

    // ========================================================================
    // Device under test, inputs idle
    // ========================================================================
    reg          rst_n         = 1'b1;
    reg          rrst_n        = 1'b1;
    reg          trst_n        = 1'b1;
    reg          event_valid   = 1'b0;
    reg  [31:0]  event_data    = 32'd0;
    reg          feature_ready = 1'b1;
    reg  [127:0] frame_in      = 128'd0;
    reg          tms           = 1'b1;
    reg          tdi           = 1'b0;
    reg          scan_en       = 1'b0;
    reg  [19:0]  scan_in       = 20'd0;
    wire         event_ready;
    wire         feature_valid;
    wire [63:0]  feature_data;
    wire         feature_last;
    wire [127:0] frame_out;
    wire         tdo;
    wire         tdo_en;
    wire [19:0]  scan_out;

    sparse_conv dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .rclk          (rclk),
        .rrst_n        (rrst_n),
        .event_valid   (event_valid),
        .event_ready   (event_ready),
        .event_data    (event_data),
        .feature_valid (feature_valid),
        .feature_ready (feature_ready),
        .feature_data  (feature_data),
        .feature_last  (feature_last),
        .frame_in      (frame_in),
        .frame_out     (frame_out),
        .tck           (tck),
        .trst_n        (trst_n),
        .tms           (tms),
        .tdi           (tdi),
        .tdo           (tdo),
        .tdo_en        (tdo_en),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // ========================================================================
    // Judged signals
    // ========================================================================
    // A partition port is judged in all four instances at once, as a vector
    // with NW in bit 0, then NE, SW and SE.
`define ACROSS(port) {dut.u_quadrant_se.port, dut.u_quadrant_sw.port, dut.u_quadrant_ne.port, dut.u_quadrant_nw.port}

    localparam ITEMS = 20;

    string  item_name  [0:ITEMS-1];
    string  item_clock [0:ITEMS-1];
    integer samples    [0:ITEMS-1];
    integer unknowns   [0:ITEMS-1];
    real    first_miss [0:ITEMS-1];
    integer misses       = 0;
    integer value_misses = 0;
    reg     judging      = 1'b0;
    real    judged_from  = 0.0;

    initial begin
        item_name[0]  = "event_ready";
        item_name[1]  = "feature_valid";
        item_name[2]  = "feature_last";
        item_name[3]  = "tdo";
        item_name[4]  = "tdo_en";
        item_name[5]  = "frame_out[127:0]";
        item_name[6]  = "u_quadrant_*.event_dequeue";
        item_name[7]  = "u_quadrant_*.readout_data_valid";
        item_name[8]  = "u_quadrant_*.readout_frame_ready";
        item_name[9]  = "u_quadrant_*.readout_credit";
        item_name[10] = "u_quadrant_*.bist_fail[3:0]";
        item_name[11] = "u_quadrant_*.event_valid";
        item_name[12] = "u_quadrant_*.time_valid";
        item_name[13] = "u_quadrant_*.readout_valid";
        item_name[14] = "u_quadrant_*.readout_frame_done";
        item_name[15] = "u_quadrant_*.bist_en";
        item_name[16] = "u_quadrant_*.bist_wen";
        item_name[17] = "u_quadrant_*.bist_ren";
        item_name[18] = "u_quadrant_*.bist_clear";
        item_name[19] = "u_quadrant_*.test_mode";
        for (int item = 0; item < ITEMS; item++) begin
            item_clock[item] = "clk";
            samples[item]    = 0;
            unknowns[item]   = 0;
            first_miss[item] = -1.0;
        end
        item_clock[0] = "rclk";
        item_clock[3] = "tck";
        item_clock[4] = "tck";
    end

    task automatic judge(input integer item, input logic [127:0] value, input integer width);
        logic  unknown;
        string bits;
        unknown = 1'b0;
        bits    = "";
        for (int index = width - 1; index >= 0; index--) begin
            bits = {bits, $sformatf("%b", value[index])};
            if (value[index] !== 1'b0 && value[index] !== 1'b1)
                unknown = 1'b1;
        end
        samples[item] = samples[item] + 1;
        if (unknown) begin
            unknowns[item] = unknowns[item] + 1;
            misses = misses + 1;
            if (first_miss[item] < 0.0) begin
                first_miss[item] = $realtime;
                $display("MISS %0.1f ns: %s is %s", $realtime, item_name[item], bits);
            end
        end
    endtask

    task automatic value_miss(input string message);
        value_misses = value_misses + 1;
        $display("MISS %0.1f ns: %s", $realtime, message);
    endtask

    // Sample each signal in mid-cycle of its own clock. tdo and tdo_en change
    // on the falling edge of tck, so they are taken on the rising edge.
    always @(negedge rclk) begin
        if (judging) begin
            judge(0, event_ready, 1);
            if ((!rst_n || !rrst_n) && event_ready !== 1'b0)
                value_miss($sformatf("event_ready %b while a reset is asserted", event_ready));
        end
    end

    always @(negedge clk) begin
        if (judging) begin
            judge(1, feature_valid, 1);
            judge(2, feature_last, 1);
            if (feature_valid !== 1'b0)
                value_miss($sformatf("feature_valid %b without a frame request", feature_valid));
            judge(5, frame_out, 128);
            if (frame_out !== 128'd0)
                value_miss("frame_out does not follow the idle frame_in");
            judge(6, `ACROSS(event_dequeue), 4);
            judge(7, `ACROSS(readout_data_valid), 4);
            judge(8, `ACROSS(readout_frame_ready), 4);
            judge(9, `ACROSS(readout_credit), 4);
            judge(10, `ACROSS(bist_fail), 16);
            judge(11, `ACROSS(event_valid), 4);
            judge(12, `ACROSS(time_valid), 4);
            judge(13, `ACROSS(readout_valid), 4);
            judge(14, `ACROSS(readout_frame_done), 4);
            judge(15, `ACROSS(bist_en), 4);
            judge(16, `ACROSS(bist_wen), 4);
            judge(17, `ACROSS(bist_ren), 4);
            judge(18, `ACROSS(bist_clear), 4);
            judge(19, `ACROSS(test_mode), 4);
        end
    end

    // tms stays high, so the TAP rests in Test-Logic-Reset from trst_n on and
    // the TDO pad must stay disabled.
    always @(posedge tck) begin
        if (judging) begin
            judge(3, tdo, 1);
            judge(4, tdo_en, 1);
            if (tdo_en !== 1'b0)
                value_miss($sformatf("tdo_en %b in Test-Logic-Reset", tdo_en));
        end
    end

    // ========================================================================
    // Reset helpers
    // ========================================================================
    // Resets change 3.75 ns after a rising edge of rclk, away from its
    // sampling edge and 0.65 ns or more from every clk and tck edge, so the
    // rclk edges after a release can be counted.
    task automatic rclk_slot();
        @(posedge rclk);
        #(RCLK_PERIOD * 0.3);
    endtask

    task automatic check_ready_rise(input string released);
        for (int edge_number = 1; edge_number <= 3; edge_number++) begin
            @(posedge rclk);
            @(negedge rclk);
            if (event_ready !== (edge_number == 3))
                value_miss($sformatf("event_ready %b after rclk edge %0d from the release of %s, expected to rise on edge 3",
                                     event_ready, edge_number, released));
        end
        $display("%0.1f ns: event_ready %b on the third rclk edge after the release of %s", $realtime, event_ready,
                 released);
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================
    integer annotated;
    integer expected_cells;
    logic   spoil;

    initial begin
        annotated = $clock_to_q(0.1);
        if (!$value$plusargs("sequential_cells=%d", expected_cells))
            expected_cells = -1;
        $display("clock-to-Q delay of 0.1 ns on %0d flops and latches, %0d in the netlists", annotated,
                 expected_cells);
        if (annotated == 0 || annotated != expected_cells)
            value_miss("the clock-to-Q delay did not reach every flop and latch");
        spoil = $test$plusargs("spoil");

        // power-up, every domain in reset
        #1;
        rst_n  = 1'b0;
        rrst_n = 1'b0;
        trst_n = 1'b0;
        repeat (2) @(posedge clk);
        #(CLK_PERIOD / 2.0 - 0.5);
        judging     = 1'b1;
        judged_from = $realtime;
        $display("%0.1f ns: control outputs judged from here on", $realtime);
        repeat (20) @(posedge clk);

        // release trst_n, then rrst_n, then rst_n as the later of the two
        #(CLK_PERIOD * 0.3);
        trst_n = 1'b1;
        repeat (5) @(posedge tck);
        rclk_slot();
        rrst_n = 1'b1;
        repeat (4) rclk_slot();
        rst_n = 1'b1;
        $display("%0.1f ns: power-up resets released", $realtime);
        check_ready_rise("rst_n at power-up");
        repeat (100) @(posedge clk);

        if (spoil) begin
            $display("%0.1f ns: SPOIL forces X on the driver of u_quadrant_se.readout_credit", $realtime);
            force dut.u_quadrant_se.readout_credit = 1'bx;
        end

        // rrst_n alone
        rclk_slot();
        rrst_n = 1'b0;
        repeat (8) rclk_slot();
        rrst_n = 1'b1;
        check_ready_rise("rrst_n alone");
        repeat (50) @(posedge clk);

        // rst_n alone
        rclk_slot();
        rst_n = 1'b0;
        repeat (8) rclk_slot();
        rst_n = 1'b1;
        check_ready_rise("rst_n alone");
        repeat (50) @(posedge clk);

        // trst_n alone
        @(negedge tck);
        #7.0;
        trst_n = 1'b0;
        repeat (3) @(negedge tck);
        #5.0;
        trst_n = 1'b1;
        repeat (10) @(posedge tck);

        report();
        $finish;
    end

    // ========================================================================
    // Summary
    // ========================================================================
    function automatic integer unknown_bits(input logic [255:0] value);
        unknown_bits = 0;
        for (int index = 0; index < 256; index++)
            if (value[index] !== 1'b0 && value[index] !== 1'b1)
                unknown_bits = unknown_bits + 1;
    endfunction

    task automatic report();
        integer failed_items;
        failed_items = 0;
        $display("");
        $display("%-36s %-5s %8s %8s  %s", "Signal", "Clock", "Samples", "Unknown", "First unknown");
        for (int item = 0; item < ITEMS; item++) begin
            if (unknowns[item] != 0 || samples[item] == 0)
                failed_items = failed_items + 1;
            if (first_miss[item] < 0.0)
                $display("%-36s %-5s %8d %8d  %s", item_name[item], item_clock[item], samples[item], unknowns[item],
                         "-");
            else
                $display("%-36s %-5s %8d %8d  %0.1f ns", item_name[item], item_clock[item], samples[item],
                         unknowns[item], first_miss[item]);
        end
        $display("");
        $display("not judged, unknown bits at the end: feature_data %0d of 64, scan_out %0d of 20, readout_data %0d of 256",
                 unknown_bits(feature_data), unknown_bits(scan_out), unknown_bits(`ACROSS(readout_data)));
        $display("judged from %0.1f ns to %0.1f ns, partition vectors read SE SW NE NW from the left", judged_from,
                 $realtime);
        $display("signals %0d, with an unknown or no sample %0d, unknown samples %0d, contract value misses %0d",
                 ITEMS, failed_items, misses, value_misses);
        if (failed_items == 0 && value_misses == 0)
            $display("RESET_X PASS");
        else
            $display("RESET_X FAIL");
    endtask

endmodule
