// ============================================================================
// quadrant_decoder.v
// Queue head decode and issue register
// ============================================================================

module quadrant_decoder (
    input  wire        clk,
    input  wire        test_mode,
    input  wire        load,
    input  wire [32:0] word,
    output reg  [2:0]  kind,
    output reg  [15:0] stamp,
    output reg  [7:0]  index,
    output reg         polarity,
    output reg  [23:0] columns,
    output reg  [3:0]  column_counts,
    output reg  [23:0] rows,
    output reg  [3:0]  row_counts,
    output reg  [23:0] box,
    output reg  [2:0]  span
);

    // ------------------------------------------------------------------------
    // Word kinds
    // ------------------------------------------------------------------------

    localparam KIND_NONE   = 3'd0;
    localparam KIND_EVENT  = 3'd1;
    localparam KIND_TIME   = 3'd2;
    localparam KIND_WEIGHT = 3'd3;
    localparam KIND_DECAY  = 3'd4;
    localparam KIND_CLEAR  = 3'd5;
    localparam KIND_FRAME  = 3'd6;

    wire [3:0] command;
    wire [3:0] weight_offset;
    wire [2:0] channel;
    reg  [2:0] word_kind;

    assign command = word[30:27];
    assign weight_offset = word[22:19];
    assign channel = word[18:16];

    // A TIME packet on the event port is taken as a time word.
    always @(*) begin
        if (word[32]) begin
            word_kind = KIND_TIME;
        end else if (!word[31]) begin
            word_kind = KIND_EVENT;
        end else begin
            case (command)
                4'd0:    word_kind = KIND_TIME;
                4'd1:    word_kind = (weight_offset <= 4'd8 && channel <= 3'd5) ? KIND_WEIGHT : KIND_NONE;
                4'd2:    word_kind = (channel <= 3'd5) ? KIND_DECAY : KIND_NONE;
                4'd3:    word_kind = KIND_CLEAR;
                4'd4:    word_kind = KIND_FRAME;
                default: word_kind = KIND_NONE;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Window
    // ------------------------------------------------------------------------

    wire [4:0] column_even_first;
    wire [4:0] column_even_second;
    wire [1:0] column_even_count;
    wire [1:0] column_even_step;
    wire [4:0] column_odd_first;
    wire [4:0] column_odd_second;
    wire [1:0] column_odd_count;
    wire [1:0] column_odd_step;
    wire [5:0] column_low;
    wire [5:0] column_high;
    wire [1:0] column_span;

    wire [4:0] row_even_first;
    wire [4:0] row_even_second;
    wire [1:0] row_even_count;
    wire [1:0] row_even_step;
    wire [4:0] row_odd_first;
    wire [4:0] row_odd_second;
    wire [1:0] row_odd_count;
    wire [1:0] row_odd_step;
    wire [5:0] row_low;
    wire [5:0] row_high;
    wire [1:0] row_span;

    quadrant_axis_decoder u_column (
        .coordinate  (word[30:24]),
        .even_first  (column_even_first),
        .even_second (column_even_second),
        .even_count  (column_even_count),
        .even_step   (column_even_step),
        .odd_first   (column_odd_first),
        .odd_second  (column_odd_second),
        .odd_count   (column_odd_count),
        .odd_step    (column_odd_step),
        .low         (column_low),
        .high        (column_high),
        .span        (column_span)
    );

    quadrant_axis_decoder u_row (
        .coordinate  (word[23:17]),
        .even_first  (row_even_first),
        .even_second (row_even_second),
        .even_count  (row_even_count),
        .even_step   (row_even_step),
        .odd_first   (row_odd_first),
        .odd_second  (row_odd_second),
        .odd_count   (row_odd_count),
        .odd_step    (row_odd_step),
        .low         (row_low),
        .high        (row_high),
        .span        (row_span)
    );

    // Slots of the busiest bank: 1, 2 or 4, and 0 when no site is local
    wire [2:0] window_span;

    assign window_span = {1'b0, column_span} * {1'b0, row_span};

    // ------------------------------------------------------------------------
    // Issue register
    // ------------------------------------------------------------------------

    wire clk_load;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (test_mode),
        .gclk        (clk_load)
    );

    always @(posedge clk_load) begin
        kind <= word_kind;
        stamp <= word[15:0];
        index <= word[23:16];
        polarity <= word[16];
        columns <= {column_odd_second, column_odd_first, column_odd_step, column_even_second, column_even_first, column_even_step};
        column_counts <= {column_odd_count, column_even_count};
        rows <= {row_odd_second, row_odd_first, row_odd_step, row_even_second, row_even_first, row_even_step};
        row_counts <= {row_odd_count, row_even_count};
        box <= {row_high, row_low, column_high, column_low};
        span <= window_span;
    end

endmodule
