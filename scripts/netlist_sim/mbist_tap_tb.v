// ============================================================================
// mbist_tap_tb.v
// TAP and MBIST run on the sparse_conv netlist
// ============================================================================
`timescale 1ns / 1ps

module mbist_tap_tb;

    // ========================================================================
    // Settings
    // ========================================================================
    // Vector word bits, as scripts/mbist/svf.py writes them
    localparam TMS_BIT         = 0;
    localparam TDI_BIT         = 1;
    localparam TRST_BIT        = 2;
    localparam COMPARE_BIT     = 3;
    localparam EXPECT_BIT      = 4;
    localparam START_MARK_BIT  = 5;
    localparam RESULT_MARK_BIT = 6;
    localparam MAX_VECTORS     = 65536;
    localparam MBIST_LENGTH    = 24;
    localparam MBIST_LIMIT     = 15000;
    localparam SHOWN           = 20;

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

    integer clk_count = 0;

    always @(posedge clk)
        clk_count <= clk_count + 1;

    // ========================================================================
    // Device under test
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
    // Results
    // ========================================================================
    integer misses = 0;
    integer checks = 0;

    task automatic check(input string what, input integer seen, input integer expected);
        checks = checks + 1;
        if (seen === expected) begin
            $display("%10.1f ns  ok    %-34s %0d", $realtime, what, seen);
        end else begin
            misses = misses + 1;
            $display("%10.1f ns  MISS  %-34s %0d, expected %0d", $realtime, what, seen, expected);
        end
    endtask

    // ========================================================================
    // MBIST done, seen inside the netlist
    // ========================================================================
    // The probe only times the run. The tester sees done through the TAP.
    wire done_probe;
    `include "done_probe.vh"

    integer start_clk  = -1;
    integer done_clk   = -1;
    integer result_clk = -1;

    always @(posedge done_probe)
        if (start_clk >= 0 && done_clk < 0)
            done_clk = clk_count;

    // ========================================================================
    // TAP state, followed from tms
    // ========================================================================
    localparam [3:0] TEST_LOGIC_RESET = 4'd0;
    localparam [3:0] RUN_TEST_IDLE    = 4'd1;
    localparam [3:0] SELECT_DR        = 4'd2;
    localparam [3:0] CAPTURE_DR       = 4'd3;
    localparam [3:0] SHIFT_DR         = 4'd4;
    localparam [3:0] EXIT1_DR         = 4'd5;
    localparam [3:0] PAUSE_DR         = 4'd6;
    localparam [3:0] EXIT2_DR         = 4'd7;
    localparam [3:0] UPDATE_DR        = 4'd8;
    localparam [3:0] SELECT_IR        = 4'd9;
    localparam [3:0] CAPTURE_IR       = 4'd10;
    localparam [3:0] SHIFT_IR         = 4'd11;
    localparam [3:0] EXIT1_IR         = 4'd12;
    localparam [3:0] PAUSE_IR         = 4'd13;
    localparam [3:0] EXIT2_IR         = 4'd14;
    localparam [3:0] UPDATE_IR        = 4'd15;

    function automatic [3:0] tap_next(input [3:0] state, input mode_select);
        case (state)
            TEST_LOGIC_RESET: tap_next = mode_select ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    tap_next = mode_select ? SELECT_DR        : RUN_TEST_IDLE;
            SELECT_DR:        tap_next = mode_select ? SELECT_IR        : CAPTURE_DR;
            CAPTURE_DR:       tap_next = mode_select ? EXIT1_DR         : SHIFT_DR;
            SHIFT_DR:         tap_next = mode_select ? EXIT1_DR         : SHIFT_DR;
            EXIT1_DR:         tap_next = mode_select ? UPDATE_DR        : PAUSE_DR;
            PAUSE_DR:         tap_next = mode_select ? EXIT2_DR         : PAUSE_DR;
            EXIT2_DR:         tap_next = mode_select ? UPDATE_DR        : SHIFT_DR;
            UPDATE_DR:        tap_next = mode_select ? SELECT_DR        : RUN_TEST_IDLE;
            SELECT_IR:        tap_next = mode_select ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       tap_next = mode_select ? EXIT1_IR         : SHIFT_IR;
            SHIFT_IR:         tap_next = mode_select ? EXIT1_IR         : SHIFT_IR;
            EXIT1_IR:         tap_next = mode_select ? UPDATE_IR        : PAUSE_IR;
            PAUSE_IR:         tap_next = mode_select ? EXIT2_IR         : PAUSE_IR;
            EXIT2_IR:         tap_next = mode_select ? UPDATE_IR        : SHIFT_IR;
            default:          tap_next = mode_select ? SELECT_DR        : RUN_TEST_IDLE;
        endcase
    endfunction

    // ========================================================================
    // Vectors
    // ========================================================================
    // One vector a TCK cycle. tms, tdi and trst_n change on the falling edge,
    // and tdo, which the TAP changes on the falling edge, is compared on the
    // rising edge. tdo_en is compared there on every vector against the
    // state that the vectors lead the TAP through, and must be high exactly
    // in Shift-IR and Shift-DR.
    reg     [7:0]  vectors [0:MAX_VECTORS - 1];
    integer        vector_count;
    integer        compared       = 0;
    integer        wrong          = 0;
    integer        enable_samples = 0;
    integer        enable_high    = 0;
    integer        enable_wrong   = 0;
    integer        result_bits;
    reg     [23:0] result_value;
    string         vector_file;

    task play();
        reg [7:0] word;
        reg [3:0] state;
        reg       shifting;
        result_bits  = -1;
        result_value = 24'd0;
        state        = TEST_LOGIC_RESET;
        for (int index = 0; index < vector_count; index++) begin
            word = vectors[index];
            @(negedge tck);
            tms    = word[TMS_BIT];
            tdi    = word[TDI_BIT];
            trst_n = word[TRST_BIT];
            if (!word[TRST_BIT])
                state = TEST_LOGIC_RESET;
            if (word[START_MARK_BIT])
                start_clk = clk_count;
            @(posedge tck);
            shifting       = (state == SHIFT_IR) || (state == SHIFT_DR);
            enable_samples = enable_samples + 1;
            enable_high    = enable_high + shifting;
            if (tdo_en !== shifting) begin
                enable_wrong = enable_wrong + 1;
                if (enable_wrong <= SHOWN)
                    $display("%10.1f ns  MISS  vector %0d tdo_en %b, expected %b", $realtime, index, tdo_en,
                             shifting);
            end
            if (word[TRST_BIT])
                state = tap_next(state, word[TMS_BIT]);
            if (word[RESULT_MARK_BIT]) begin
                result_clk  = clk_count;
                result_bits = 0;
            end else if (result_bits >= 0 && result_bits < MBIST_LENGTH) begin
                result_value[result_bits] = tdo;
                result_bits = result_bits + 1;
            end
            if (word[COMPARE_BIT]) begin
                compared = compared + 1;
                if (tdo !== word[EXPECT_BIT]) begin
                    wrong = wrong + 1;
                    if (wrong <= SHOWN)
                        $display("%10.1f ns  MISS  vector %0d tdo %b, expected %b", $realtime, index, tdo,
                                 word[EXPECT_BIT]);
                end
            end
        end
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================
    integer annotated;
    integer expected_cells;
    string  run_name;

    initial begin
        annotated = $clock_to_q(0.1);
        if (!$value$plusargs("sequential_cells=%d", expected_cells))
            expected_cells = -1;
        $display("clock-to-Q delay of 0.1 ns on %0d flops and latches, %0d in the netlists", annotated,
                 expected_cells);
        check("flops and latches with clock-to-Q", annotated, expected_cells);
        if (!$value$plusargs("run=%s", run_name))
            run_name = "unnamed";
        if (!$value$plusargs("vectors=%s", vector_file) || !$value$plusargs("vector_count=%d", vector_count)) begin
            $display("MISS no +vectors or +vector_count");
            misses = misses + 1;
            vector_count = 0;
        end else if (vector_count < 1 || vector_count > MAX_VECTORS) begin
            $display("MISS %0d vectors, 1 to %0d allowed", vector_count, MAX_VECTORS);
            misses = misses + 1;
            vector_count = 0;
        end else begin
            for (int index = 0; index < MAX_VECTORS; index++)
                vectors[index] = 8'hxx;
            $readmemh(vector_file, vectors);
            for (int index = 0; index < vector_count; index++)
                if ((^vectors[index]) === 1'bx) begin
                    if (misses == 0)
                        $display("MISS vector %0d of %0d not read from %s", index, vector_count, vector_file);
                    misses = misses + 1;
                end
        end
        $display("run %s, %0d vectors from %s", run_name, vector_count, vector_file);

        // Power-up with every domain in reset. trst_n stays low until the
        // vectors release it.
        #1;
        rst_n  = 1'b0;
        rrst_n = 1'b0;
        trst_n = 1'b0;
        repeat (20) @(posedge clk);
        #3.3;
        rrst_n = 1'b1;
        rst_n  = 1'b1;
        repeat (10) @(posedge clk);

        if (misses == 0)
            play();

        $display("");
        $display("run %s: %0d tdo bits compared, %0d wrong", run_name, compared, wrong);
        check("tdo bits wrong", wrong, 0);
        $display("run %s: %0d tdo_en samples, %0d high, %0d wrong", run_name, enable_samples, enable_high,
                 enable_wrong);
        check("tdo_en samples wrong", enable_wrong, 0);
        if (start_clk < 0 || result_clk < 0) begin
            $display("MISS the vectors hold no start or no result read");
            misses = misses + 1;
        end else begin
            $display("run %s: MBIST result read 0x%06h, %0d clk cycles after start", run_name, result_value,
                     result_clk - start_clk);
            if (done_clk < 0) begin
                $display("MISS done never rose inside the netlist");
                misses = misses + 1;
            end else begin
                $display("run %s: MBIST done rose %0d clk cycles after start, limit %0d", run_name,
                         done_clk - start_clk, MBIST_LIMIT);
                if (done_clk - start_clk > MBIST_LIMIT) begin
                    $display("MISS the run took over %0d cycles", MBIST_LIMIT);
                    misses = misses + 1;
                end
            end
        end
        $display("checks %0d, misses %0d", checks, misses);
        if (misses == 0 && wrong == 0 && enable_wrong == 0)
            $display("MBIST_TAP PASS");
        else
            $display("MBIST_TAP FAIL");
        $finish;
    end

endmodule
