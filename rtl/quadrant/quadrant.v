// ============================================================================
// quadrant.v
// Partition of one 64x64 quadrant
// ============================================================================

module quadrant #(
    // 3 to 6 are accepted. Three units take each site in two passes at the
    // same 8 cycles per event and come nearest the planned 18,000 cells.
    parameter CHANNEL_UNITS = 3
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out,
    input  wire        event_valid,
    input  wire [31:0] event_data,
    input  wire        time_valid,
    input  wire [15:0] time_stamp,
    output wire        event_dequeue,
    input  wire        readout_valid,
    input  wire [11:0] readout_addr,
    output wire        readout_data_valid,
    output wire [63:0] readout_data,
    output wire        readout_frame_ready,
    input  wire        readout_frame_done,
    output wire        readout_credit,
    input  wire        bist_en,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [9:0]  bist_addr,
    input  wire        bist_data,
    input  wire        bist_clear,
    output wire [3:0]  bist_fail
);

    // ------------------------------------------------------------------------
    // Reset and test
    // ------------------------------------------------------------------------

    wire reset_n;
    wire macro_disable;

    reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (reset_n)
    );

    // Banks are disabled while scan shifts through their input registers
    assign macro_disable = test_mode && scan_en;

    // Chains are stitched after synthesis
    assign scan_out = 4'b0000;

    // ------------------------------------------------------------------------
    // Input queue and issue register
    // ------------------------------------------------------------------------

    wire        queue_valid;
    wire [32:0] queue_word;
    wire        load;
    wire [2:0]  kind;
    wire [15:0] stamp;
    wire [7:0]  index;
    wire        polarity;
    wire [23:0] columns;
    wire [3:0]  column_counts;
    wire [23:0] rows;
    wire [3:0]  row_counts;
    wire [23:0] box;
    wire [2:0]  span;

    quadrant_queue u_queue (
        .clk           (clk),
        .rst_n         (reset_n),
        .test_mode     (test_mode),
        .event_valid   (event_valid),
        .event_data    (event_data),
        .time_valid    (time_valid),
        .time_stamp    (time_stamp),
        .pop           (load),
        .head_valid    (queue_valid),
        .head_word     (queue_word),
        .event_dequeue (event_dequeue)
    );

    quadrant_decoder u_decoder (
        .clk           (clk),
        .test_mode     (test_mode),
        .load          (load),
        .word          (queue_word),
        .kind          (kind),
        .stamp         (stamp),
        .index         (index),
        .polarity      (polarity),
        .columns       (columns),
        .column_counts (column_counts),
        .rows          (rows),
        .row_counts    (row_counts),
        .box           (box),
        .span          (span)
    );

    // ------------------------------------------------------------------------
    // Scoreboard
    // ------------------------------------------------------------------------

    wire [23:0] query_box;
    wire        insert;
    wire [4:0]  insert_count;
    wire        conflict;
    wire        full;
    wire        empty;

    quadrant_scoreboard u_scoreboard (
        .clk          (clk),
        .rst_n        (reset_n),
        .query_box    (query_box),
        .insert       (insert),
        .insert_count (insert_count),
        .conflict     (conflict),
        .full         (full),
        .empty        (empty)
    );

    // ------------------------------------------------------------------------
    // Issue control
    // ------------------------------------------------------------------------

    wire        readout_head_valid;
    wire [1:0]  readout_bank;
    wire [9:0]  readout_address;
    wire        readout_overdue;
    wire        readout_take;
    wire        frame_done;
    wire        issue_cycle;
    wire [3:0]  read_valid;
    wire [3:0]  read_update;
    wire [39:0] read_address;
    wire [15:0] read_offset;
    wire        read_event;
    wire        read_polarity;
    wire [15:0] read_stamp;
    wire [9:0]  read_round;
    wire        clear_write;
    wire [9:0]  clear_address;
    wire        weight_write;
    wire        decay_write;

    quadrant_issue #(
        .CHANNEL_UNITS (CHANNEL_UNITS)
    ) u_issue (
        .clk             (clk),
        .rst_n           (reset_n),
        .queue_valid     (queue_valid),
        .load            (load),
        .kind            (kind),
        .stamp           (stamp),
        .polarity        (polarity),
        .columns         (columns),
        .column_counts   (column_counts),
        .rows            (rows),
        .row_counts      (row_counts),
        .box             (box),
        .span            (span),
        .query_box       (query_box),
        .insert          (insert),
        .insert_count    (insert_count),
        .conflict        (conflict),
        .full            (full),
        .empty           (empty),
        .readout_valid   (readout_head_valid),
        .readout_bank    (readout_bank),
        .readout_address (readout_address),
        .readout_overdue (readout_overdue),
        .readout_take    (readout_take),
        .frame_done      (frame_done),
        .frame_ready     (readout_frame_ready),
        .issue_cycle     (issue_cycle),
        .read_valid      (read_valid),
        .read_update     (read_update),
        .read_address    (read_address),
        .read_offset     (read_offset),
        .read_event      (read_event),
        .read_polarity   (read_polarity),
        .read_stamp      (read_stamp),
        .read_round      (read_round),
        .clear_write     (clear_write),
        .clear_address   (clear_address),
        .weight_write    (weight_write),
        .decay_write     (decay_write)
    );

    // ------------------------------------------------------------------------
    // Weights and half-life codes
    // ------------------------------------------------------------------------

    wire [19:0]  weight_select;
    wire [191:0] lane_weight;
    wire [23:0]  half_life;

    quadrant_config u_config (
        .clk           (clk),
        .rst_n         (reset_n),
        .test_mode     (test_mode),
        .weight_write  (weight_write),
        .decay_write   (decay_write),
        .index         (index),
        .value         (stamp[7:0]),
        .weight_select (weight_select),
        .lane_weight   (lane_weight),
        .half_life     (half_life)
    );

    // ------------------------------------------------------------------------
    // BIST
    // ------------------------------------------------------------------------

    wire         bank_bist_en;
    wire         bank_bist_men;
    wire         bank_bist_wen;
    wire         bank_bist_ren;
    wire [9:0]   bank_bist_addr;
    wire [63:0]  bank_bist_din;
    wire [255:0] bank_data;

    quadrant_bist u_bist (
        .clk            (clk),
        .rst_n          (reset_n),
        .macro_disable  (macro_disable),
        .bist_en        (bist_en),
        .bist_wen       (bist_wen),
        .bist_ren       (bist_ren),
        .bist_addr      (bist_addr),
        .bist_data      (bist_data),
        .bist_clear     (bist_clear),
        .bank_bist_en   (bank_bist_en),
        .bank_bist_men  (bank_bist_men),
        .bank_bist_wen  (bank_bist_wen),
        .bank_bist_ren  (bank_bist_ren),
        .bank_bist_addr (bank_bist_addr),
        .bank_bist_din  (bank_bist_din),
        .bank_data      (bank_data),
        .bist_fail      (bist_fail)
    );

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    // Lane b owns the bank of sites with x mod 2 = b mod 2 and y mod 2 = b div 2
    genvar bank;
    wire [3:0] lane_phase;

    // Each lane keeps its own copy of the issue phase
    always @(posedge clk) begin
        if (reset_n && !test_mode) begin
            assert (lane_phase == {4{issue_cycle}})
                else $error("lane issue phase %b, issue unit %b", lane_phase, issue_cycle);
        end
    end

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : lane
            quadrant_lane #(
                .CHANNEL_UNITS (CHANNEL_UNITS)
            ) u_lane (
                .clk           (clk),
                .rst_n         (reset_n),
                .test_mode     (test_mode),
                .macro_disable (macro_disable),
                .issue_cycle   (lane_phase[bank]),
                .read_valid    (read_valid[bank]),
                .read_update   (read_update[bank]),
                .read_address  (read_address[10*bank +: 10]),
                .read_offset   (read_offset[4*bank +: 4]),
                .read_event    (read_event),
                .read_polarity (read_polarity),
                .read_stamp    (read_stamp),
                .read_round    (read_round),
                .clear_write   (clear_write),
                .clear_address (clear_address),
                .half_life     (half_life),
                .weight_select (weight_select[5*bank +: 5]),
                .weight        (lane_weight[48*bank +: 48]),
                .read_data     (bank_data[64*bank +: 64]),
                .bist_en       (bank_bist_en),
                .bist_men      (bank_bist_men),
                .bist_wen      (bank_bist_wen),
                .bist_ren      (bank_bist_ren),
                .bist_addr     (bank_bist_addr),
                .bist_din      (bank_bist_din)
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read port
    // ------------------------------------------------------------------------

    quadrant_readout u_readout (
        .clk                (clk),
        .rst_n              (reset_n),
        .test_mode          (test_mode),
        .readout_valid      (readout_valid),
        .readout_addr       (readout_addr),
        .readout_frame_done (readout_frame_done),
        .frame_done         (frame_done),
        .head_valid         (readout_head_valid),
        .head_bank          (readout_bank),
        .head_address       (readout_address),
        .overdue            (readout_overdue),
        .take               (readout_take),
        .bank_data          (bank_data),
        .readout_data_valid (readout_data_valid),
        .readout_data       (readout_data),
        .readout_credit     (readout_credit)
    );

endmodule
