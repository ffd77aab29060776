// ============================================================================
// sparse_conv.v
// Sparse convolution engine top level
// ============================================================================

module sparse_conv (
    // Clocks and resets
    input  wire          clk,
    input  wire          rst_n,
    input  wire          rclk,
    input  wire          rrst_n,

    // Event port
    input  wire          event_valid,
    output wire          event_ready,
    input  wire [31:0]   event_data,

    // Feature port
    output wire          feature_valid,
    input  wire          feature_ready,
    output wire [63:0]   feature_data,
    output wire          feature_last,

    // Frame bus
    input  wire [127:0]  frame_in,
    output wire [127:0]  frame_out,

    // TAP
    input  wire          tck,
    input  wire          trst_n,
    input  wire          tms,
    input  wire          tdi,
    output wire          tdo,
    output wire          tdo_en,

    // Scan
    input  wire          scan_en,
    input  wire [19:0]   scan_in,
    output wire [19:0]   scan_out
);

    wire         test_mode;
    wire         core_rst_n;
    wire         fifo_write_rst_n;
    wire         fifo_valid;
    wire [31:0]  fifo_data;
    wire         fifo_pop;
    wire [7:0]   tick;
    wire         word_taken;
    wire [4:0]   word_header;
    wire [7:0]   word_value;
    wire         frame_start;
    wire         frame_finished;
    wire [127:0] frame_middle;
    wire [3:0]   part_event_valid;
    wire [127:0] part_event_data;
    wire [3:0]   part_time_valid;
    wire [63:0]  part_time_stamp;
    wire [3:0]   part_event_dequeue;
    wire [3:0]   part_readout_valid;
    wire [47:0]  part_readout_addr;
    wire [3:0]   part_readout_data_valid;
    wire [255:0] part_readout_data;
    wire [3:0]   part_readout_frame_ready;
    wire         part_readout_frame_done;
    wire [3:0]   part_readout_credit;
    wire         bist_en;
    wire         part_bist_wen;
    wire         part_bist_ren;
    wire [9:0]   part_bist_addr;
    wire [3:0]   part_bist_data;
    wire         part_bist_clear;
    wire [15:0]  part_bist_fail;
    wire         bist_fifo_write;
    wire         bist_fifo_read;
    wire [31:0]  bist_fifo_rdata;
    wire         bist_buffer_access;
    wire [63:0]  bist_buffer_rdata;
    wire [8:0]   bist_addr;
    wire         bist_write;
    wire         bist_read;
    wire         bist_data;
    wire         mbist_start;
    wire [2:0]   mbist_inject;
    wire         mbist_done;
    wire         mbist_fail;
    wire [17:0]  mbist_flags;
    wire [15:0]  part_scan_out;

    // Macros are switched off while the chains shift.
    wire macro_off = test_mode && scan_en;

    // ========================================================================
    // Resets
    // ========================================================================

    // Either reset empties the event FIFO. Its write side is reset by both in
    // rclk. Its read side shares the router's reset, and rrst_n reaches it
    // only as a flush at a clk edge, through the write side's reset.
    wire fifo_rst_n = rst_n && rrst_n;

    reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    reset_sync u_fifo_write_reset (
        .clk       (rclk),
        .rst_n_in  (fifo_rst_n),
        .test_mode (test_mode),
        .rst_n_out (fifo_write_rst_n)
    );

    // ========================================================================
    // Event path
    // ========================================================================

    event_fifo u_fifo (
        .rclk        (rclk),
        .write_rst_n (fifo_write_rst_n),
        .event_valid (event_valid),
        .event_ready (event_ready),
        .event_data  (event_data),
        .clk         (clk),
        .read_rst_n  (core_rst_n),
        .out_valid   (fifo_valid),
        .out_data    (fifo_data),
        .out_pop     (fifo_pop),
        .test_mode   (test_mode),
        .macro_off   (macro_off),
        .bist_en     (bist_en),
        .bist_write  (bist_fifo_write),
        .bist_read   (bist_fifo_read),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_rdata  (bist_fifo_rdata)
    );

    router u_router (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .test_mode          (test_mode),
        .fifo_valid         (fifo_valid),
        .fifo_data          (fifo_data),
        .fifo_pop           (fifo_pop),
        .tick               (tick),
        .word_taken         (word_taken),
        .word_header        (word_header),
        .word_value         (word_value),
        .frame_start        (frame_start),
        .frame_finished     (frame_finished),
        .part_event_valid   (part_event_valid),
        .part_event_data    (part_event_data),
        .part_time_valid    (part_time_valid),
        .part_time_stamp    (part_time_stamp),
        .part_event_dequeue (part_event_dequeue)
    );

    config_decoder u_config (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .word_taken (word_taken),
        .header     (word_header),
        .value      (word_value),
        .tick       (tick)
    );

    // ========================================================================
    // Feature path
    // ========================================================================

    window_sequencer u_window (
        .clk                      (clk),
        .rst_n                    (core_rst_n),
        .test_mode                (test_mode),
        .macro_off                (macro_off),
        .frame_start              (frame_start),
        .frame_finished           (frame_finished),
        .part_readout_valid       (part_readout_valid),
        .part_readout_addr        (part_readout_addr),
        .part_readout_data_valid  (part_readout_data_valid),
        .part_readout_data        (part_readout_data),
        .part_readout_frame_ready (part_readout_frame_ready),
        .part_readout_frame_done  (part_readout_frame_done),
        .part_readout_credit      (part_readout_credit),
        .feature_valid            (feature_valid),
        .feature_ready            (feature_ready),
        .feature_data             (feature_data),
        .feature_last             (feature_last),
        .bist_en                  (bist_en),
        .bist_access              (bist_buffer_access),
        .bist_write               (bist_write),
        .bist_read                (bist_read),
        .bist_addr                (bist_addr[7:0]),
        .bist_data                (bist_data),
        .bist_rdata               (bist_buffer_rdata)
    );

    // ========================================================================
    // Frame bus
    // ========================================================================

    frame_stage #(
        .WIDTH (128)
    ) u_frame_north (
        .clk (clk),
        .d   (frame_in),
        .q   (frame_middle)
    );

    frame_stage #(
        .WIDTH (128)
    ) u_frame_south (
        .clk (clk),
        .d   (frame_middle),
        .q   (frame_out)
    );

    // ========================================================================
    // Test access and MBIST
    // ========================================================================

    tap_controller u_tap (
        .tck          (tck),
        .trst_n       (trst_n),
        .tms          (tms),
        .tdi          (tdi),
        .tdo          (tdo),
        .tdo_en       (tdo_en),
        .test_mode    (test_mode),
        .mbist_start  (mbist_start),
        .mbist_inject (mbist_inject),
        .mbist_done   (mbist_done),
        .mbist_fail   (mbist_fail),
        .mbist_flags  (mbist_flags)
    );

    mbist_controller u_mbist (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .start           (mbist_start),
        .inject          (mbist_inject),
        .done            (mbist_done),
        .fail            (mbist_fail),
        .fail_flags      (mbist_flags),
        .bist_en_q       (bist_en),
        .part_bist_wen   (part_bist_wen),
        .part_bist_ren   (part_bist_ren),
        .part_bist_addr  (part_bist_addr),
        .part_bist_data  (part_bist_data),
        .part_bist_clear (part_bist_clear),
        .part_bist_fail  (part_bist_fail),
        .fifo_write      (bist_fifo_write),
        .fifo_read       (bist_fifo_read),
        .fifo_rdata      (bist_fifo_rdata),
        .buffer_access   (bist_buffer_access),
        .buffer_rdata    (bist_buffer_rdata),
        .op_addr         (bist_addr),
        .op_write        (bist_write),
        .op_read         (bist_read),
        .op_data         (bist_data)
    );

    // ========================================================================
    // Partitions
    // ========================================================================

    quadrant u_quadrant_nw (
        .clk                 (clk),
        .rst_n               (rst_n),
        .test_mode           (test_mode),
        .scan_en             (scan_en),
        .scan_in             (scan_in[7:4]),
        .scan_out            (part_scan_out[3:0]),
        .event_valid         (part_event_valid[0]),
        .event_data          (part_event_data[31:0]),
        .time_valid          (part_time_valid[0]),
        .time_stamp          (part_time_stamp[15:0]),
        .event_dequeue       (part_event_dequeue[0]),
        .readout_valid       (part_readout_valid[0]),
        .readout_addr        (part_readout_addr[11:0]),
        .readout_data_valid  (part_readout_data_valid[0]),
        .readout_data        (part_readout_data[63:0]),
        .readout_frame_ready (part_readout_frame_ready[0]),
        .readout_frame_done  (part_readout_frame_done),
        .readout_credit      (part_readout_credit[0]),
        .bist_en             (bist_en),
        .bist_wen            (part_bist_wen),
        .bist_ren            (part_bist_ren),
        .bist_addr           (part_bist_addr),
        .bist_data           (part_bist_data[0]),
        .bist_clear          (part_bist_clear),
        .bist_fail           (part_bist_fail[3:0])
    );

    quadrant u_quadrant_ne (
        .clk                 (clk),
        .rst_n               (rst_n),
        .test_mode           (test_mode),
        .scan_en             (scan_en),
        .scan_in             (scan_in[11:8]),
        .scan_out            (part_scan_out[7:4]),
        .event_valid         (part_event_valid[1]),
        .event_data          (part_event_data[63:32]),
        .time_valid          (part_time_valid[1]),
        .time_stamp          (part_time_stamp[31:16]),
        .event_dequeue       (part_event_dequeue[1]),
        .readout_valid       (part_readout_valid[1]),
        .readout_addr        (part_readout_addr[23:12]),
        .readout_data_valid  (part_readout_data_valid[1]),
        .readout_data        (part_readout_data[127:64]),
        .readout_frame_ready (part_readout_frame_ready[1]),
        .readout_frame_done  (part_readout_frame_done),
        .readout_credit      (part_readout_credit[1]),
        .bist_en             (bist_en),
        .bist_wen            (part_bist_wen),
        .bist_ren            (part_bist_ren),
        .bist_addr           (part_bist_addr),
        .bist_data           (part_bist_data[1]),
        .bist_clear          (part_bist_clear),
        .bist_fail           (part_bist_fail[7:4])
    );

    quadrant u_quadrant_sw (
        .clk                 (clk),
        .rst_n               (rst_n),
        .test_mode           (test_mode),
        .scan_en             (scan_en),
        .scan_in             (scan_in[15:12]),
        .scan_out            (part_scan_out[11:8]),
        .event_valid         (part_event_valid[2]),
        .event_data          (part_event_data[95:64]),
        .time_valid          (part_time_valid[2]),
        .time_stamp          (part_time_stamp[47:32]),
        .event_dequeue       (part_event_dequeue[2]),
        .readout_valid       (part_readout_valid[2]),
        .readout_addr        (part_readout_addr[35:24]),
        .readout_data_valid  (part_readout_data_valid[2]),
        .readout_data        (part_readout_data[191:128]),
        .readout_frame_ready (part_readout_frame_ready[2]),
        .readout_frame_done  (part_readout_frame_done),
        .readout_credit      (part_readout_credit[2]),
        .bist_en             (bist_en),
        .bist_wen            (part_bist_wen),
        .bist_ren            (part_bist_ren),
        .bist_addr           (part_bist_addr),
        .bist_data           (part_bist_data[2]),
        .bist_clear          (part_bist_clear),
        .bist_fail           (part_bist_fail[11:8])
    );

    quadrant u_quadrant_se (
        .clk                 (clk),
        .rst_n               (rst_n),
        .test_mode           (test_mode),
        .scan_en             (scan_en),
        .scan_in             (scan_in[19:16]),
        .scan_out            (part_scan_out[15:12]),
        .event_valid         (part_event_valid[3]),
        .event_data          (part_event_data[127:96]),
        .time_valid          (part_time_valid[3]),
        .time_stamp          (part_time_stamp[63:48]),
        .event_dequeue       (part_event_dequeue[3]),
        .readout_valid       (part_readout_valid[3]),
        .readout_addr        (part_readout_addr[47:36]),
        .readout_data_valid  (part_readout_data_valid[3]),
        .readout_data        (part_readout_data[255:192]),
        .readout_frame_ready (part_readout_frame_ready[3]),
        .readout_frame_done  (part_readout_frame_done),
        .readout_credit      (part_readout_credit[3]),
        .bist_en             (bist_en),
        .bist_wen            (part_bist_wen),
        .bist_ren            (part_bist_ren),
        .bist_addr           (part_bist_addr),
        .bist_data           (part_bist_data[3]),
        .bist_clear          (part_bist_clear),
        .bist_fail           (part_bist_fail[15:12])
    );

    // ========================================================================
    // Scan outputs
    // ========================================================================

    scan_retime #(
        .WIDTH (4)
    ) u_scan_retime_nw (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     (part_scan_out[3:0]),
        .q     (scan_out[7:4])
    );

    scan_retime #(
        .WIDTH (4)
    ) u_scan_retime_ne (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     (part_scan_out[7:4]),
        .q     (scan_out[11:8])
    );

    scan_retime #(
        .WIDTH (4)
    ) u_scan_retime_sw (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     (part_scan_out[11:8]),
        .q     (scan_out[15:12])
    );

    scan_retime #(
        .WIDTH (4)
    ) u_scan_retime_se (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     (part_scan_out[15:12]),
        .q     (scan_out[19:16])
    );

    // The flow stitches the top's own chains between scan_in[3:0] and
    // scan_out[3:0].
    assign scan_out[3:0] = 4'd0;

endmodule
