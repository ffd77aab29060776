// ============================================================================
// router.v
// Event and command distribution to the four partitions
// ============================================================================

module router (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,

    // Event FIFO
    input  wire         fifo_valid,
    input  wire [31:0]  fifo_data,
    output wire         fifo_pop,

    // Configuration
    input  wire [7:0]   tick,
    output wire         word_taken,
    output wire [4:0]   word_header,
    output wire [7:0]   word_value,

    // Window sequencer
    output reg          frame_start,
    input  wire         frame_finished,

    // Partitions, index 0 NW, 1 NE, 2 SW, 3 SE
    output reg  [3:0]   part_event_valid,
    output wire [127:0] part_event_data,
    output reg  [3:0]   part_time_valid,
    output wire [63:0]  part_time_stamp,
    input  wire [3:0]   part_event_dequeue
);

    localparam [3:0] COMMAND_TIME   = 4'd0;
    localparam [3:0] COMMAND_WEIGHT = 4'd1;
    localparam [3:0] COMMAND_DECAY  = 4'd2;
    localparam [3:0] COMMAND_CLEAR  = 4'd3;
    localparam [3:0] COMMAND_FRAME  = 4'd4;

    reg         skid_valid;
    reg  [31:0] skid_word;
    reg         held_valid;
    reg  [31:0] held_word;
    reg         held_event;
    reg         held_time;
    reg         held_command;
    reg         held_frame;
    reg  [3:0]  held_reach;
    reg  [15:0] stream_time;
    reg         stream_known;
    reg         frame_outstanding;
    reg  [3:0]  dequeue_seen;
    reg  [3:0]  stamp_known;
    wire [3:0]  credit;
    wire        idle_pending;

    // ========================================================================
    // Intake
    // ========================================================================

    // A skid register takes the word popped in a cycle in which the holding
    // register stalls, so the pop depends on registers alone and stays off
    // the dispatch decision.
    wire        held_load;
    wire        incoming_valid = skid_valid || fifo_valid;
    wire [31:0] incoming       = skid_valid ? skid_word : fifo_data;
    wire [15:0] incoming_stamp = incoming[15:0];

    assign fifo_pop = fifo_valid && !skid_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_valid <= 1'b0;
        end else if (held_load) begin
            skid_valid <= 1'b0;
        end else if (fifo_pop) begin
            skid_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (fifo_pop) begin
            skid_word <= fifo_data;
        end
    end

    // An event reaches the west half for x up to 64 and the east half from
    // x 63 on, and likewise for rows. Clipping at the array edge never
    // changes which halves are reached.
    wire        incoming_event   = !incoming[31];
    wire [6:0]  incoming_x       = incoming[30:24];
    wire [6:0]  incoming_y       = incoming[23:17];
    wire [3:0]  incoming_command = incoming[30:27];
    wire        reach_west       = (incoming_x <= 7'd64);
    wire        reach_east       = (incoming_x >= 7'd63);
    wire        reach_north      = (incoming_y <= 7'd64);
    wire        reach_south      = (incoming_y >= 7'd63);
    wire        incoming_frame   = !incoming_event && (incoming_command == COMMAND_FRAME);
    wire        incoming_time    = !incoming_event && (incoming_command == COMMAND_TIME);

    // WEIGHT, DECAY, CLEAR and FRAME go to every partition unchanged
    wire        incoming_command_word = !incoming_event && ((incoming_command == COMMAND_WEIGHT) || (incoming_command == COMMAND_DECAY) || (incoming_command == COMMAND_CLEAR) || incoming_frame);

    // The decoded flags are qualified by valid, so an empty FIFO's unknown
    // data never reaches them.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_valid   <= 1'b0;
            held_event   <= 1'b0;
            held_time    <= 1'b0;
            held_command <= 1'b0;
            held_frame   <= 1'b0;
            held_reach   <= 4'd0;
        end else if (held_load) begin
            held_valid   <= incoming_valid;
            held_event   <= incoming_valid && incoming_event;
            held_time    <= incoming_valid && incoming_time;
            held_command <= incoming_valid && incoming_command_word;
            held_frame   <= incoming_valid && incoming_frame;
            held_reach   <= incoming_valid ? {reach_east && reach_south, reach_west && reach_south, reach_east && reach_north, reach_west && reach_north} : 4'd0;
        end
    end

    always @(posedge clk) begin
        if (held_load) begin
            held_word <= incoming;
        end
    end

    // ========================================================================
    // Dispatch
    // ========================================================================

    wire [15:0] held_stamp = held_word[15:0];
    wire [3:0]  stale;
    wire [3:0]  event_targets = held_event ? held_reach : 4'd0;
    wire [3:0]  event_times   = held_event ? (~held_reach & stale) : 4'd0;
    wire [3:0]  needed        = (held_time || held_command) ? 4'hF : (event_targets | event_times);

    wire credits_met = ((needed & ~credit) == 4'd0);
    wire frame_clear = !(held_frame && frame_outstanding);
    wire held_go     = held_valid && !idle_pending && credits_met && frame_clear;
    wire idle_go     = idle_pending && (credit == 4'hF);

    assign held_load   = !held_valid || held_go;
    assign word_taken  = held_go;
    assign word_header = held_word[31:27];
    assign word_value  = held_word[7:0];

    wire [3:0]  send_event = held_go ? (event_targets | (held_command ? 4'hF : 4'd0)) : 4'd0;
    wire [3:0]  send_time  = idle_go ? 4'hF : (held_go ? (event_times | (held_time ? 4'hF : 4'd0)) : 4'd0);
    wire [3:0]  send_stamp = send_time | (held_event ? send_event : 4'd0);
    wire [15:0] idle_stamp = stream_time + 16'd1024;
    wire [15:0] next_stamp = idle_go ? idle_stamp : held_stamp;

    // Ages against the stamp sent in this cycle, for the stale flags below.
    // A send that leaves the held word in place is an idle time word, since a
    // held word that goes is replaced in the same cycle.
    wire [15:0] held_age_idle     = held_stamp - idle_stamp;
    wire [15:0] incoming_age_idle = incoming_stamp - idle_stamp;
    wire [15:0] incoming_age_held = incoming_stamp - held_stamp;
    wire        held_stale_idle     = !held_age_idle[15] && (held_age_idle >= 16'd16);
    wire        incoming_stale_idle = !incoming_age_idle[15] && (incoming_age_idle >= 16'd16);
    wire        incoming_stale_held = !incoming_age_held[15] && (incoming_age_held >= 16'd16);
    wire        incoming_stale_sent = idle_go ? incoming_stale_idle : incoming_stale_held;

    // ========================================================================
    // Partition ports
    // ========================================================================

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            part_event_valid <= 4'd0;
            part_time_valid  <= 4'd0;
            dequeue_seen     <= 4'd0;
            stamp_known      <= 4'd0;
        end else begin
            part_event_valid <= send_event;
            part_time_valid  <= send_time;
            dequeue_seen     <= part_event_dequeue;
            stamp_known      <= stamp_known | send_stamp;
        end
    end

    genvar part;
    generate
        for (part = 0; part < 4; part = part + 1) begin : port
            localparam [1:0] INDEX = part;

            reg  [31:0] event_word;
            reg  [15:0] time_word;
            reg  [15:0] last_stamp;
            wire        event_clk;
            wire        time_clk;

            // Time words ride along with an event to every partition that it
            // does not reach and that has heard no stamp for 16 us or more,
            // or none since reset. The age is a signed 16-bit difference.
            // The flag is computed a cycle ahead, for the word and stamp that
            // the holding register and last_stamp will hold, because the
            // subtraction in front of the credit check was the router's
            // longest path.
            reg         stale_flag;
            wire [15:0] incoming_age   = incoming_stamp - last_stamp;
            wire        incoming_stale = !stamp_known[part] || (!incoming_age[15] && (incoming_age >= 16'd16));

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    stale_flag <= 1'b1;
                end else if (send_stamp[part]) begin
                    stale_flag <= held_load ? incoming_stale_sent : held_stale_idle;
                end else if (held_load) begin
                    stale_flag <= incoming_stale;
                end
            end

            assign stale[part] = stale_flag;

            always @(posedge clk) begin
                if (send_stamp[part]) begin
                    last_stamp <= next_stamp;
                end
            end

            // Events carry 7-bit local coordinates, x - 64 in the east and
            // y - 64 in the south, modulo 128. The range is -1 to 64, so 64
            // is the pattern 1000000.
            wire [6:0] local_x = {held_word[30] ^ INDEX[0], held_word[29:24]};
            wire [6:0] local_y = {held_word[23] ^ INDEX[1], held_word[22:17]};

            clock_gate u_event_gate (
                .clk         (clk),
                .enable      (send_event[part]),
                .test_enable (test_mode),
                .gclk        (event_clk)
            );

            always @(posedge event_clk) begin
                if (held_event) begin
                    event_word <= {1'b0, local_x, local_y, held_word[16:0]};
                end else begin
                    event_word <= held_word;
                end
            end

            clock_gate u_time_gate (
                .clk         (clk),
                .enable      (send_time[part]),
                .test_enable (test_mode),
                .gclk        (time_clk)
            );

            always @(posedge time_clk) begin
                time_word <= next_stamp;
            end

            credit_counter #(
                .WIDTH   (4),
                .INITIAL (8)
            ) u_credit (
                .clk       (clk),
                .rst_n     (rst_n),
                .spend     (send_event[part] || send_time[part]),
                .regain    (dequeue_seen[part]),
                .available (credit[part])
            );

            assign part_event_data[32 * part +: 32] = event_word;
            assign part_time_stamp[16 * part +: 16] = time_word;
        end
    endgenerate

    // ========================================================================
    // Stream time
    // ========================================================================

    // The idle time keeper starts with the first timestamp after reset
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_known <= 1'b0;
        end else if (held_go && (held_event || held_time)) begin
            stream_known <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (idle_go) begin
            stream_time <= idle_stamp;
        end else if (held_go && (held_event || held_time)) begin
            stream_time <= held_stamp;
        end
    end

    // The keeper counts only while no word waits anywhere on its way in. A
    // word held back by credits would otherwise be overtaken by a later stamp.
    idle_timer u_idle_timer (
        .clk     (clk),
        .rst_n   (rst_n),
        .tick    (tick),
        .restart (fifo_pop || !stream_known || incoming_valid || held_valid),
        .sent    (idle_go),
        .pending (idle_pending)
    );

    // ========================================================================
    // Frame requests
    // ========================================================================

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_start       <= 1'b0;
            frame_outstanding <= 1'b0;
        end else begin
            frame_start <= held_go && held_frame;
            if (held_go && held_frame) begin
                frame_outstanding <= 1'b1;
            end else if (frame_finished) begin
                frame_outstanding <= 1'b0;
            end
        end
    end

endmodule
