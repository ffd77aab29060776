// ============================================================================
// quadrant_issue_miter.sv
// Original and mutant issue control on shared inputs
// ============================================================================

module quadrant_issue_miter #(
    // The quadrant instantiates the issue control with three channel units
    parameter CHANNEL_UNITS = 3
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        queue_valid,
    input  wire [2:0]  word_kind,
    input  wire [15:0] word_stamp,
    input  wire        word_polarity,
    input  wire [23:0] word_columns,
    input  wire [3:0]  word_column_counts,
    input  wire [23:0] word_rows,
    input  wire [3:0]  word_row_counts,
    input  wire [23:0] word_box,
    input  wire [2:0]  word_span,
    input  wire        conflict,
    input  wire        full,
    input  wire        empty,
    input  wire        readout_valid,
    input  wire [1:0]  readout_bank,
    input  wire [9:0]  readout_address,
    input  wire        readout_overdue,
    input  wire        frame_done
);

    localparam STATE_BITS = 69;

    localparam KIND_EVENT = 3'd1;

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    reg first_cycle = 1'b1;

    always @(posedge clk) begin
        first_cycle <= 1'b0;
    end

    always @(*) begin
        if (first_cycle) begin
            assume (!rst_n);
        end
    end

    // ------------------------------------------------------------------------
    // Issue register
    // ------------------------------------------------------------------------

    // The quadrant's decoder holds these fields from one load to the next
    // and has no reset, so here they load on the original's load. With
    // FREE_INPUTS they follow the inputs in every cycle.
    wire        load;
    reg  [2:0]  kind;
    reg  [15:0] stamp;
    reg         polarity;
    reg  [23:0] columns;
    reg  [3:0]  column_counts;
    reg  [23:0] rows;
    reg  [3:0]  row_counts;
    reg  [23:0] box;
    reg  [2:0]  span;

`ifdef FREE_INPUTS
    always @(*) begin
        kind = word_kind;
        stamp = word_stamp;
        polarity = word_polarity;
        columns = word_columns;
        column_counts = word_column_counts;
        rows = word_rows;
        row_counts = word_row_counts;
        box = word_box;
        span = word_span;
    end
`else
    always @(posedge clk) begin
        if (load) begin
            kind <= word_kind;
            stamp <= word_stamp;
            polarity <= word_polarity;
            columns <= word_columns;
            column_counts <= word_column_counts;
            rows <= word_rows;
            row_counts <= word_row_counts;
            box <= word_box;
            span <= word_span;
        end
    end
`endif

    // ------------------------------------------------------------------------
    // Original and mutant
    // ------------------------------------------------------------------------

    wire [STATE_BITS-1:0] original_state;
    wire [STATE_BITS-1:0] mutant_state;
    wire [138:0]          original_outputs;
    wire [138:0]          mutant_outputs;

    quadrant_issue_original #(
        .CHANNEL_UNITS (CHANNEL_UNITS)
    ) u_original (
        .clk             (clk),
        .rst_n           (rst_n),
        .probe_state     (original_state),
        .queue_valid     (queue_valid),
        .load            (original_outputs[0]),
        .kind            (kind),
        .stamp           (stamp),
        .polarity        (polarity),
        .columns         (columns),
        .column_counts   (column_counts),
        .rows            (rows),
        .row_counts      (row_counts),
        .box             (box),
        .span            (span),
        .query_box       (original_outputs[24:1]),
        .insert          (original_outputs[25]),
        .insert_count    (original_outputs[30:26]),
        .conflict        (conflict),
        .full            (full),
        .empty           (empty),
        .readout_valid   (readout_valid),
        .readout_bank    (readout_bank),
        .readout_address (readout_address),
        .readout_overdue (readout_overdue),
        .readout_take    (original_outputs[31]),
        .frame_done      (frame_done),
        .frame_ready     (original_outputs[32]),
        .issue_cycle     (original_outputs[33]),
        .read_valid      (original_outputs[37:34]),
        .read_update     (original_outputs[41:38]),
        .read_address    (original_outputs[81:42]),
        .read_offset     (original_outputs[97:82]),
        .read_event      (original_outputs[98]),
        .read_polarity   (original_outputs[99]),
        .read_stamp      (original_outputs[115:100]),
        .read_round      (original_outputs[125:116]),
        .clear_write     (original_outputs[126]),
        .clear_address   (original_outputs[136:127]),
        .weight_write    (original_outputs[137]),
        .decay_write     (original_outputs[138])
    );

    quadrant_issue_mutant #(
        .CHANNEL_UNITS (CHANNEL_UNITS)
    ) u_mutant (
        .clk             (clk),
        .rst_n           (rst_n),
        .probe_state     (mutant_state),
        .queue_valid     (queue_valid),
        .load            (mutant_outputs[0]),
        .kind            (kind),
        .stamp           (stamp),
        .polarity        (polarity),
        .columns         (columns),
        .column_counts   (column_counts),
        .rows            (rows),
        .row_counts      (row_counts),
        .box             (box),
        .span            (span),
        .query_box       (mutant_outputs[24:1]),
        .insert          (mutant_outputs[25]),
        .insert_count    (mutant_outputs[30:26]),
        .conflict        (conflict),
        .full            (full),
        .empty           (empty),
        .readout_valid   (readout_valid),
        .readout_bank    (readout_bank),
        .readout_address (readout_address),
        .readout_overdue (readout_overdue),
        .readout_take    (mutant_outputs[31]),
        .frame_done      (frame_done),
        .frame_ready     (mutant_outputs[32]),
        .issue_cycle     (mutant_outputs[33]),
        .read_valid      (mutant_outputs[37:34]),
        .read_update     (mutant_outputs[41:38]),
        .read_address    (mutant_outputs[81:42]),
        .read_offset     (mutant_outputs[97:82]),
        .read_event      (mutant_outputs[98]),
        .read_polarity   (mutant_outputs[99]),
        .read_stamp      (mutant_outputs[115:100]),
        .read_round      (mutant_outputs[125:116]),
        .clear_write     (mutant_outputs[126]),
        .clear_address   (mutant_outputs[136:127]),
        .weight_write    (mutant_outputs[137]),
        .decay_write     (mutant_outputs[138])
    );

    assign load = original_outputs[0];

    // ------------------------------------------------------------------------
    // Properties
    // ------------------------------------------------------------------------

    wire       held;
    wire       issued;
    wire       item_busy;
    wire [2:0] item_last;

    // Probe order is held, issued, item_busy, item_last, then the rest
    assign held = original_state[68];
    assign issued = original_state[67];
    assign item_busy = original_state[66];
    assign item_last = original_state[65:63];

    always @(*) begin
        equal_outputs: assert (original_outputs == mutant_outputs);
        equal_state: assert (original_state == mutant_state);
`ifndef NO_INVARIANT
        // Induction needs this to rule out an issued item that is no longer
        // reading slots, where the mutant's head would differ.
        issued_busy: assert (!issued || (held && item_busy && kind == KIND_EVENT
                                         && span > 3'd1 && item_last == span - 3'd1));
`endif
    end

endmodule
