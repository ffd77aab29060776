// ============================================================================
// scan_tb.sv
// Scan testbench of the partition and the top layout netlists
// ============================================================================

`timescale 1ns/1ps

module scan_tb;

`include "bench_config.svh"

    localparam realtime TCK_HALF = 25ns;

    string level;
    int    failures;

    // ========================================================================
    // Partition alone
    // ========================================================================

    logic                           quadrant_start = 1'b0;
    wire                            quadrant_done;
    int                             quadrant_failures;
    wire                            quadrant_clk;
    logic                           quadrant_rst_n = 1'b0;
    wire                            quadrant_scan_en;
    wire [QUADRANT_CHAINS-1:0]      quadrant_scan_in;
    wire [QUADRANT_CHAINS-1:0]      quadrant_scan_out;
    wire [QUADRANT_STATE_BITS-1:0]  quadrant_state;
    wire [QUADRANT_STATE_BITS-1:0]  quadrant_next;

    // Functional inputs hold fixed values through shift and capture. The
    // BIST enable is low, as in the capture mode.
    quadrant quadrant_dut (
        .clk                 (quadrant_clk),
        .rst_n               (quadrant_rst_n),
        .test_mode           (1'b1),
        .scan_en             (quadrant_scan_en),
        .scan_in             (quadrant_scan_in),
        .scan_out            (quadrant_scan_out),
        .event_valid         (1'b1),
        .event_data          (32'h8D2E_61B5),
        .time_valid          (1'b1),
        .time_stamp          (16'h5A3C),
        .event_dequeue       (),
        .readout_valid       (1'b1),
        .readout_addr        (12'hA53),
        .readout_data_valid  (),
        .readout_data        (),
        .readout_frame_ready (),
        .readout_frame_done  (1'b0),
        .readout_credit      (),
        .bist_en             (1'b0),
        .bist_wen            (1'b1),
        .bist_ren            (1'b1),
        .bist_addr           (10'h2B7),
        .bist_data           (1'b1),
        .bist_clear          (1'b0),
        .bist_fail           ()
    );

    reference_quadrant quadrant_reference (
        .clk                 (quadrant_clk),
        .rst_n               (quadrant_rst_n),
        .test_mode           (1'b1),
        .scan_en             (quadrant_scan_en),
        .scan_in             (quadrant_scan_in),
        .scan_out            (),
        .event_valid         (1'b1),
        .event_data          (32'h8D2E_61B5),
        .time_valid          (1'b1),
        .time_stamp          (16'h5A3C),
        .event_dequeue       (),
        .readout_valid       (1'b1),
        .readout_addr        (12'hA53),
        .readout_data_valid  (),
        .readout_data        (),
        .readout_frame_ready (),
        .readout_frame_done  (1'b0),
        .readout_credit      (),
        .bist_en             (1'b0),
        .bist_wen            (1'b1),
        .bist_ren            (1'b1),
        .bist_addr           (10'h2B7),
        .bist_data           (1'b1),
        .bist_clear          (1'b0),
        .bist_fail           (),
        .ref_state           (quadrant_state),
        .ref_next            (quadrant_next)
    );

    scan_driver #(
        .CHAINS     (QUADRANT_CHAINS),
        .LONGEST    (QUADRANT_LONGEST),
        .STATE_BITS (QUADRANT_STATE_BITS),
        .LEVEL      ("quadrant")
    ) quadrant_driver (
        .start     (quadrant_start),
        .done      (quadrant_done),
        .failures  (quadrant_failures),
        .clk       (quadrant_clk),
        .scan_en   (quadrant_scan_en),
        .scan_in   (quadrant_scan_in),
        .scan_out  (quadrant_scan_out),
        .ref_state (quadrant_state),
        .ref_next  (quadrant_next)
    );

    // ========================================================================
    // Top, partitions included
    // ========================================================================

    logic                      top_start = 1'b0;
    wire                       top_done;
    int                        top_failures;
    wire                       clk;
    logic                      rst_n  = 1'b0;
    logic                      rrst_n = 1'b0;
    logic                      tck    = 1'b0;
    logic                      trst_n = 1'b0;
    logic                      tms    = 1'b1;
    logic                      tdi    = 1'b0;
    wire                       tdo;
    wire                       tdo_en;
    wire                       scan_en;
    wire [TOP_CHAINS-1:0]      scan_in;
    wire [TOP_CHAINS-1:0]      scan_out;
    wire [TOP_STATE_BITS-1:0]  top_state;
    wire [TOP_STATE_BITS-1:0]  top_next;

    // clk and rclk come from one tester clock in shift and capture
    sparse_conv top_dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .rclk          (clk),
        .rrst_n        (rrst_n),
        .event_valid   (1'b1),
        .event_ready   (),
        .event_data    (32'h3C91_7E04),
        .feature_valid (),
        .feature_ready (1'b1),
        .feature_data  (),
        .feature_last  (),
        .frame_in      (128'h9F3A_0C55_E172_48BD_06AE_F329_5B81_C7D4),
        .frame_out     (),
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

    reference_sparse_conv top_reference (
        .clk           (clk),
        .rst_n         (rst_n),
        .rclk          (clk),
        .rrst_n        (rrst_n),
        .event_valid   (1'b1),
        .event_ready   (),
        .event_data    (32'h3C91_7E04),
        .feature_valid (),
        .feature_ready (1'b1),
        .feature_data  (),
        .feature_last  (),
        .frame_in      (128'h9F3A_0C55_E172_48BD_06AE_F329_5B81_C7D4),
        .frame_out     (),
        .tck           (tck),
        .trst_n        (trst_n),
        .tms           (tms),
        .tdi           (tdi),
        .tdo           (),
        .tdo_en        (),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (),
        .ref_state     (top_state),
        .ref_next      (top_next)
    );

    scan_driver #(
        .CHAINS     (TOP_CHAINS),
        .LONGEST    (TOP_LONGEST),
        .STATE_BITS (TOP_STATE_BITS),
        .LEVEL      ("sparse_conv")
    ) top_driver (
        .start     (top_start),
        .done      (top_done),
        .failures  (top_failures),
        .clk       (clk),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out),
        .ref_state (top_state),
        .ref_next  (top_next)
    );

    // ========================================================================
    // TAP
    // ========================================================================

    typedef enum logic [3:0] {
        TEST_LOGIC_RESET, RUN_TEST_IDLE,
        SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
        SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
    } tap_state_t;

    function automatic tap_state_t tap_next(tap_state_t state, bit mode_select);
        case (state)
            TEST_LOGIC_RESET: return mode_select ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    return mode_select ? SELECT_DR        : RUN_TEST_IDLE;
            SELECT_DR:        return mode_select ? SELECT_IR        : CAPTURE_DR;
            CAPTURE_DR:       return mode_select ? EXIT1_DR         : SHIFT_DR;
            SHIFT_DR:         return mode_select ? EXIT1_DR         : SHIFT_DR;
            EXIT1_DR:         return mode_select ? UPDATE_DR        : PAUSE_DR;
            PAUSE_DR:         return mode_select ? EXIT2_DR         : PAUSE_DR;
            EXIT2_DR:         return mode_select ? UPDATE_DR        : SHIFT_DR;
            UPDATE_DR:        return mode_select ? SELECT_DR        : RUN_TEST_IDLE;
            SELECT_IR:        return mode_select ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       return mode_select ? EXIT1_IR         : SHIFT_IR;
            SHIFT_IR:         return mode_select ? EXIT1_IR         : SHIFT_IR;
            EXIT1_IR:         return mode_select ? UPDATE_IR        : PAUSE_IR;
            PAUSE_IR:         return mode_select ? EXIT2_IR         : PAUSE_IR;
            EXIT2_IR:         return mode_select ? UPDATE_IR        : SHIFT_IR;
            default:          return mode_select ? SELECT_DR        : RUN_TEST_IDLE;
        endcase
    endfunction

    task automatic tap_step(bit mode_select, bit data_in, output bit data_out, output logic enable_out);
        tms = mode_select;
        tdi = data_in;
        #(TCK_HALF);
        data_out = tdo;
        enable_out = tdo_en;
        tck = 1'b1;
        #(TCK_HALF);
        tck = 1'b0;
    endtask

    // The SCAN entry vectors, one word a TCK cycle as scripts/mbist/svf.py
    // writes them: tms, tdi, trst_n, compare and expected tdo from bit 0 up.
    // The TAP then rests in Run-Test/Idle with test_mode high. tdo_en is
    // compared on every vector against the state that the vectors lead the
    // TAP through, and must be high exactly in Shift-IR and Shift-DR.
    localparam int MAX_ENTRY = 256;

    task automatic load_scan_instruction();
        logic [7:0] entry [MAX_ENTRY];
        string      path;
        int         count;
        int         compared;
        int         wrong;
        int         enable_high;
        int         enable_wrong;
        bit         sampled;
        logic       enable;
        bit         shifting;
        tap_state_t state;
        compared = 0;
        wrong = 0;
        enable_high = 0;
        enable_wrong = 0;
        state = TEST_LOGIC_RESET;
        if (!$value$plusargs("scan_entry=%s", path) || !$value$plusargs("scan_entry_count=%d", count)
            || count < 1 || count > MAX_ENTRY) begin
            $display("ERROR no SCAN entry vectors (+scan_entry, +scan_entry_count)");
            failures++;
            return;
        end
        // A word never read stays 8'hFF, which no vector uses
        for (int index = 0; index < MAX_ENTRY; index++) begin
            entry[index] = 8'hFF;
        end
        $readmemh(path, entry);
        for (int index = 0; index < count; index++) begin
            if (entry[index] == 8'hFF) begin
                $display("ERROR SCAN entry vector %0d not read from %s", index, path);
                failures++;
                return;
            end
            trst_n = entry[index][2];
            if (!entry[index][2]) begin
                state = TEST_LOGIC_RESET;
            end
            tap_step(entry[index][0], entry[index][1], sampled, enable);
            if (entry[index][3]) begin
                compared++;
                if (sampled != entry[index][4]) begin
                    wrong++;
                end
            end
            shifting = (state == SHIFT_IR) || (state == SHIFT_DR);
            enable_high += int'(shifting);
            if (enable !== shifting) begin
                enable_wrong++;
            end
            if (entry[index][2]) begin
                state = tap_next(state, entry[index][0]);
            end
        end
        $display("TAP entry vectors=%0d compared=%0d wrong=%0d enable_high=%0d enable_wrong=%0d", count, compared,
                 wrong, enable_high, enable_wrong);
        if (wrong != 0 || compared == 0) begin
            $display("ERROR SCAN entry: %0d of %0d tdo bits wrong", wrong, compared);
            failures++;
        end
        if (enable_wrong != 0 || enable_high == 0) begin
            $display("ERROR SCAN entry: %0d of %0d tdo_en samples wrong", enable_wrong, count);
            failures++;
        end
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    initial begin
        failures = 0;
        if (!$value$plusargs("level=%s", level)) begin
            level = "";
        end
        #(TCK_HALF);
        if (level == "quadrant") begin
            // test_mode is a pin here, so the reset reaches the flops at once
            quadrant_rst_n = 1'b1;
            #(TCK_HALF);
            quadrant_start = 1'b1;
            wait (quadrant_done);
            failures += quadrant_failures;
        end else if (level == "sparse_conv") begin
            // test_mode comes from the TAP. The reset synchronizers are
            // bypassed in test mode, so the resets are released only after
            // SCAN is loaded and stay released through shift and capture.
            load_scan_instruction();
            rst_n = 1'b1;
            rrst_n = 1'b1;
            #(TCK_HALF);
            top_start = 1'b1;
            wait (top_done);
            failures += top_failures;
        end else begin
            $display("ERROR +level must be quadrant or sparse_conv");
            failures++;
        end
        $display("SUMMARY level=%s failures=%0d", level, failures);
        if (failures == 0) begin
            $display("SCAN PASS");
        end else begin
            $display("SCAN FAIL");
        end
        $finish;
    end

    initial begin
        #2ms;
        $display("SCAN FAIL time-out in simulation");
        $finish;
    end

endmodule
