// ============================================================================
// quadrant_issue.v
// Issue control, refresh sweep, clear and read slots
// ============================================================================

module quadrant_issue #(
    parameter CHANNEL_UNITS = 6
) (
    input  wire        clk,
    input  wire        rst_n,

    // Queue and issue register
    input  wire        queue_valid,
    output wire        load,
    input  wire [2:0]  kind,
    input  wire [15:0] stamp,
    input  wire        polarity,
    input  wire [23:0] columns,
    input  wire [3:0]  column_counts,
    input  wire [23:0] rows,
    input  wire [3:0]  row_counts,
    input  wire [23:0] box,
    input  wire [2:0]  span,

    // Scoreboard
    output wire [23:0] query_box,
    output wire        insert,
    output wire [4:0]  insert_count,
    input  wire        conflict,
    input  wire        full,
    input  wire        empty,

    // Read requests
    input  wire        readout_valid,
    input  wire [1:0]  readout_bank,
    input  wire [9:0]  readout_address,
    input  wire        readout_overdue,
    output wire        readout_take,
    input  wire        frame_done,
    output reg         frame_ready,

    // Lanes
    output reg         issue_cycle,
    output wire [3:0]  read_valid,
    output wire [3:0]  read_update,
    output wire [39:0] read_address,
    output wire [15:0] read_offset,
    output wire        read_event,
    output wire        read_polarity,
    output wire [15:0] read_stamp,
    output wire [9:0]  read_round,
    output wire        clear_write,
    output wire [9:0]  clear_address,

    // Configuration
    output wire        weight_write,
    output wire        decay_write
);

    localparam PASSES = (CHANNEL_UNITS >= 6) ? 1 : 2;
    localparam WRITE_DELAY = 2 * PASSES + 3;

    localparam KIND_NONE   = 3'd0;
    localparam KIND_EVENT  = 3'd1;
    localparam KIND_TIME   = 3'd2;
    localparam KIND_WEIGHT = 3'd3;
    localparam KIND_DECAY  = 3'd4;
    localparam KIND_CLEAR  = 3'd5;
    localparam KIND_FRAME  = 3'd6;

    // ------------------------------------------------------------------------
    // Phase
    // ------------------------------------------------------------------------

    // Decisions are made in issue cycles, whose closing edge loads the bank
    // read ports. Banks therefore read in the cycle after an issue cycle and
    // write in the cycle after that.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_cycle <= 1'b0;
        end else begin
            issue_cycle <= !issue_cycle;
        end
    end

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    reg        held;
    reg        issued;
    reg        started;
    reg        cleared;
    reg        catch_up;
    reg [15:0] due;
    reg [9:0]  pointer;
    reg [9:0]  sweep;
    reg [10:0] burst;
    reg        due_hit;
    reg        item_busy;
    reg [2:0]  item_slot;
    reg [2:0]  item_last;
    reg        clearing;
    reg [9:0]  clear_pointer;

    // ------------------------------------------------------------------------
    // Decision
    // ------------------------------------------------------------------------

    wire        head;
    wire        has_stamp;
    wire        is_event;
    wire        drained;
    wire        slot_free;
    wire        refresh_issue;
    wire        event_issue;
    wire        stamp_pass;
    wire        config_apply;
    wire        clear_start;
    wire        frame_mark;
    wire        drop;
    wire        consume;
    wire        first_stamp;
    wire [23:0] refresh_box;

    assign head = held && !issued;
    assign has_stamp = (kind == KIND_EVENT) || (kind == KIND_TIME);
    assign is_event = (kind == KIND_EVENT) && (span != 3'd0);
    assign drained = empty && !clearing;
    assign slot_free = !item_busy && !clearing && !readout_overdue;

    assign refresh_box = {pointer[9:5], 1'b1, pointer[9:5], 1'b0, pointer[4:0], 1'b1, pointer[4:0], 1'b0};
    assign query_box = due_hit ? refresh_box : box;

    assign refresh_issue = issue_cycle && head && due_hit && slot_free && !conflict && !full;
    assign event_issue = issue_cycle && head && is_event && !due_hit && slot_free && !conflict && !full;
    assign stamp_pass = issue_cycle && head && has_stamp && !is_event && !due_hit && !clearing;
    assign config_apply = issue_cycle && head && (kind == KIND_WEIGHT || kind == KIND_DECAY) && drained;
    assign clear_start = issue_cycle && head && (kind == KIND_CLEAR) && drained && !frame_ready;
    assign frame_mark = issue_cycle && head && (kind == KIND_FRAME) && drained && !frame_ready;
    assign drop = issue_cycle && head && (kind == KIND_NONE) && !clearing;
    assign first_stamp = (event_issue || stamp_pass) && !started;

    assign weight_write = config_apply && (kind == KIND_WEIGHT);
    assign decay_write = config_apply && (kind == KIND_DECAY);

    // ------------------------------------------------------------------------
    // Event slots
    // ------------------------------------------------------------------------

    // Every slot reads one site per bank with one pass or two, because a
    // lane takes a new site every second cycle in both cases.
    wire [2:0] slot;
    wire       event_reading;
    wire [1:0] site_index;
    wire [2:0] span_less;
    wire       event_done;
    wire [3:0] span_slots;

    assign slot = item_busy ? item_slot : 3'd0;
    assign event_reading = event_issue || (issue_cycle && item_busy && issued);
    assign site_index = slot[1:0];
    assign span_less = span - 3'd1;
    assign event_done = event_reading && (slot == span_less);
    assign span_slots = refresh_issue ? 4'd1 : {1'b0, span};

    assign consume = event_done || stamp_pass || config_apply || clear_start || frame_mark || drop;
    assign load = issue_cycle && (!held || consume) && queue_valid;

    // ------------------------------------------------------------------------
    // Scoreboard insert
    // ------------------------------------------------------------------------

    // Held until the decision after the last write of the item
    wire [4:0] event_count;

    assign event_count = {1'b0, span_less, 1'b0} + WRITE_DELAY;
    assign insert = event_issue || refresh_issue;
    assign insert_count = due_hit ? WRITE_DELAY : event_count;

    // ------------------------------------------------------------------------
    // Lane reads
    // ------------------------------------------------------------------------

    wire [3:0] lane_busy;
    wire [3:0] lane_event;
    wire [9:0] sweep_reversed;

    genvar lane;
    genvar bit_index;

    generate
        for (bit_index = 0; bit_index < 10; bit_index = bit_index + 1) begin : reverse
            assign sweep_reversed[bit_index] = sweep[9-bit_index];
        end
    endgenerate

    assign readout_take = issue_cycle && readout_valid && !lane_busy[readout_bank];

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : lane_site
            wire [11:0] column_list;
            wire [11:0] row_list;
            wire [1:0]  column_count;
            wire [1:0]  row_count;
            wire [2:0]  site_count;
            wire        two_columns;
            wire        site_valid;
            wire        column_pick;
            wire        row_pick;
            wire [4:0]  column;
            wire [4:0]  row;
            wire [1:0]  column_step;
            wire [1:0]  row_step;
            wire [9:0]  site_address;

            // Bank bit 0 is the column parity and bit 1 the row parity. The
            // lists hold coordinates without their parity bit.
            assign column_list = columns[12*(lane%2) +: 12];
            assign row_list = rows[12*(lane/2) +: 12];
            assign column_count = column_counts[2*(lane%2) +: 2];
            assign row_count = row_counts[2*(lane/2) +: 2];
            assign site_count = {1'b0, column_count} * {1'b0, row_count};
            assign two_columns = (column_count == 2'd2);
            assign site_valid = ({1'b0, site_index} < site_count);
            assign column_pick = two_columns && site_index[0];
            assign row_pick = two_columns ? site_index[1] : site_index[0];
            assign column = column_pick ? column_list[11:7] : column_list[6:2];
            assign row = row_pick ? row_list[11:7] : row_list[6:2];
            assign column_step = column_pick ? 2'd2 : column_list[1:0];
            assign row_step = row_pick ? 2'd2 : row_list[1:0];
            assign site_address = {row, column};

            assign lane_event[lane] = event_reading && site_valid;
            assign lane_busy[lane] = lane_event[lane] || refresh_issue;

            assign read_valid[lane] = lane_busy[lane] || (readout_take && readout_bank == lane);
            assign read_update[lane] = lane_busy[lane];
            assign read_address[10*lane +: 10] = refresh_issue ? pointer : (lane_event[lane] ? site_address : readout_address);
            assign read_offset[4*lane +: 4] = {row_step, 1'b0} + {2'b00, row_step} + {2'b00, column_step};
        end
    endgenerate

    assign read_event = !refresh_issue;
    assign read_polarity = polarity;
    assign read_stamp = refresh_issue ? due : stamp;
    assign read_round = refresh_issue ? sweep_reversed : 10'd512;

    assign clear_write = clearing && !issue_cycle;
    assign clear_address = clear_pointer;

    // ------------------------------------------------------------------------
    // Issue register and item
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held <= 1'b0;
            issued <= 1'b0;
            item_busy <= 1'b0;
            item_slot <= 3'd0;
            item_last <= 3'd0;
        end else begin
            if (load) begin
                held <= 1'b1;
            end else if (consume) begin
                held <= 1'b0;
            end

            if (load || event_done) begin
                issued <= 1'b0;
            end else if (event_issue) begin
                issued <= 1'b1;
            end

            if (event_issue || refresh_issue) begin
                item_busy <= (span_slots > 4'd1);
                item_slot <= 3'd1;
                item_last <= span_slots[2:0] - 3'd1;
            end else if (issue_cycle && item_busy) begin
                item_busy <= (item_slot != item_last);
                item_slot <= item_slot + 3'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Refresh sweep
    // ------------------------------------------------------------------------

    // The due test is registered in the cycle between two decisions, when
    // the issue register and the due time are both settled.
    //
    // rst_n keeps the bank contents but not the sweep, so the first stamp
    // after it cannot know when each block was last refreshed. Unless a
    // CLEAR has emptied the map since the reset, that stamp starts a
    // catch-up sweep: every block is refreshed once to the stamp's own time,
    // holding due, and the regular sweep starts from block 0 with due 16
    // later. The catch-up's refreshes are not counted against the burst
    // limit, so the words that follow are refreshed as in any other sweep.
    wire due_reached;

    assign due_reached = ($signed(stamp - due) >= $signed(16'd0));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            started <= 1'b0;
            cleared <= 1'b0;
            catch_up <= 1'b0;
            due <= 16'd0;
            pointer <= 10'd0;
            sweep <= 10'd0;
            burst <= 11'd0;
            due_hit <= 1'b0;
        end else begin
            if (clear_start) begin
                cleared <= 1'b1;
            end

            if (first_stamp) begin
                started <= 1'b1;
                catch_up <= !cleared;
                due <= cleared ? stamp + 16'd16 : stamp;
            end else if (refresh_issue && (!catch_up || pointer == 10'd1023)) begin
                catch_up <= 1'b0;
                due <= due + 16'd16;
            end

            if (refresh_issue) begin
                pointer <= pointer + 10'd1;
            end

            if (refresh_issue && pointer == 10'd1023) begin
                sweep <= sweep + 10'd1;
            end

            // At most 1,024 refreshes ahead of one word
            if (load) begin
                burst <= 11'd0;
            end else if (refresh_issue && !catch_up) begin
                burst <= burst + 11'd1;
            end

            if (!issue_cycle) begin
                due_hit <= started && head && has_stamp && due_reached && !burst[10];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Clear and frame marker
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clearing <= 1'b0;
            clear_pointer <= 10'd0;
            frame_ready <= 1'b0;
        end else begin
            if (clear_start) begin
                clearing <= 1'b1;
                clear_pointer <= 10'd0;
            end else if (clear_write) begin
                clearing <= (clear_pointer != 10'd1023);
                clear_pointer <= clear_pointer + 10'd1;
            end

            if (frame_mark) begin
                frame_ready <= 1'b1;
            end else if (frame_done) begin
                frame_ready <= 1'b0;
            end
        end
    end

endmodule
