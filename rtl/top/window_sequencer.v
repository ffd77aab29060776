// ============================================================================
// window_sequencer.v
// Frame readout through the two-row window buffer
// ============================================================================

module window_sequencer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         macro_off,

    // Router
    input  wire         frame_start,
    output reg          frame_finished,

    // Partitions, index 0 NW, 1 NE, 2 SW, 3 SE
    output reg  [3:0]   part_readout_valid,
    output wire [47:0]  part_readout_addr,
    input  wire [3:0]   part_readout_data_valid,
    input  wire [255:0] part_readout_data,
    input  wire [3:0]   part_readout_frame_ready,
    output reg          part_readout_frame_done,
    input  wire [3:0]   part_readout_credit,

    // Feature port
    output reg          feature_valid,
    input  wire         feature_ready,
    output reg  [63:0]  feature_data,
    output reg          feature_last,

    // Test
    input  wire         bist_en,
    input  wire         bist_access,
    input  wire         bist_write,
    input  wire         bist_read,
    input  wire [7:0]   bist_addr,
    input  wire         bist_data,
    output wire [63:0]  bist_rdata
);

    localparam [1:0] STATE_IDLE   = 2'd0;
    localparam [1:0] STATE_WAIT   = 2'd1;
    localparam [1:0] STATE_STREAM = 2'd2;

    localparam [14:0] FRAME_WORDS = 15'd16384;

    reg  [1:0]  state;
    reg  [3:0]  frame_ready_seen;
    reg  [3:0]  armed;
    reg  [3:0]  credit_seen;
    reg  [3:0]  response_valid;
    reg  [63:0] response_data [0:3];
    reg  [13:0] request_count [0:1];
    reg  [2:0]  pending [0:1];
    reg         request_last;
    reg  [13:0] written [0:1];
    reg  [14:0] write_count;
    reg  [14:0] read_count;
    reg         draining;
    reg         hold_valid;
    reg         hold_half;
    reg  [63:0] hold_data;
    reg  [11:0] request_addr [0:3];
    reg         buffer_men;
    reg         buffer_wen;
    reg         buffer_ren;
    reg  [7:0]  buffer_addr;
    reg  [63:0] buffer_din;
    reg         read_stage1;
    reg         read_stage2;
    reg         read_stage3;
    reg         last_stage1;
    reg         last_stage2;
    reg         last_stage3;
    reg  [1:0]  reserved;
    reg  [1:0]  skid_valid;
    reg  [63:0] first_data;
    reg         first_last;
    reg  [63:0] second_data;
    reg         second_last;
    wire [3:0]  credit;
    wire [63:0] buffer_rdata;

    // ========================================================================
    // Arrival registers
    // ========================================================================

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_ready_seen <= 4'd0;
            credit_seen      <= 4'd0;
            response_valid   <= 4'd0;
        end else begin
            frame_ready_seen <= part_readout_frame_ready;
            credit_seen      <= part_readout_credit;
            response_valid   <= part_readout_data_valid;
        end
    end

    genvar part;
    generate
        for (part = 0; part < 4; part = part + 1) begin : arrival
            // No load enable, so the boundary path is wire alone
            always @(posedge clk) begin
                response_data[part] <= part_readout_data[64 * part +: 64];
            end
        end
    endgenerate

    // ========================================================================
    // Frame state
    // ========================================================================

    // A partition's frame_ready level must be seen low after each frame_done,
    // so that the level left from the last frame never starts the next one.
    wire all_ready   = ((frame_ready_seen & armed) == 4'hF);
    wire write_valid;
    wire last_write  = write_valid && (write_count == FRAME_WORDS - 15'd1);
    wire transfer    = feature_valid && feature_ready;
    wire frame_ended = transfer && feature_last;
    wire streaming   = (state == STATE_STREAM);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (frame_start) begin
                        state <= STATE_WAIT;
                    end
                end
                STATE_WAIT: begin
                    if (all_ready) begin
                        state <= STATE_STREAM;
                    end
                end
                default: begin
                    if (frame_ended) begin
                        state <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed                   <= 4'd0;
            part_readout_frame_done <= 1'b0;
            frame_finished          <= 1'b0;
        end else begin
            part_readout_frame_done <= last_write;
            frame_finished          <= frame_ended;
            if (last_write) begin
                armed <= 4'd0;
            end else begin
                armed <= armed | ~frame_ready_seen;
            end
        end
    end

    // ========================================================================
    // Read requests
    // ========================================================================

    // The west half (columns 0 to 63) and the east half (64 to 127) are
    // requested side by side, each in raster order, and each response is
    // written to its own site's buffer slot. A half moves from its north
    // partition to its south one only when every north response has
    // arrived, so each half's responses arrive in its raster order. A request
    // needs its slot, which the word 256 sites earlier frees when it is read.
    // Once the drain has started, one request goes out every two cycles at
    // most, the rate at which the port delivers, so that responses leave
    // the buffer port free for the reads in every other cycle.
    wire [13:0] request_site   [0:1];
    wire [1:0]  request_part   [0:1];
    wire [1:0]  request_wanted;
    wire [1:0]  request_issue;
    wire        west_first;
    wire [3:0]  request_send;

    genvar half;
    generate
        for (half = 0; half < 2; half = half + 1) begin : request_half
            localparam [0:0] SIDE = half;

            wire [6:0]  row      = request_count[half][12:6];
            wire [5:0]  column   = request_count[half][5:0];
            wire [14:0] distance = {1'b0, row, SIDE, column} - read_count;
            wire        slot_free = (distance[14:8] == 7'd0);
            wire        part_free = (request_count[half][11:0] != 12'd0) || (pending[half] == 3'd0);

            assign request_site[half]   = {row, SIDE, column};
            assign request_part[half]   = {row[6], SIDE};
            assign request_wanted[half] = streaming && !request_count[half][13] && credit[request_part[half]] &&
                                          part_free && slot_free;
        end
    endgenerate

    assign west_first = request_wanted[0] && (!request_wanted[1] || (request_site[0] <= request_site[1]));
    assign request_issue[0] = request_wanted[0] && (!draining || (!request_last && west_first));
    assign request_issue[1] = request_wanted[1] && (!draining || (!request_last && !west_first));
    assign request_send = (request_issue[0] ? (4'd1 << request_part[0]) : 4'd0)
                        | (request_issue[1] ? (4'd1 << request_part[1]) : 4'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            part_readout_valid <= 4'd0;
            request_last       <= 1'b0;
        end else begin
            part_readout_valid <= request_send;
            request_last       <= (request_issue != 2'd0);
        end
    end

    generate
        for (half = 0; half < 2; half = half + 1) begin : request_count_half
            wire answered = response_valid[half] || response_valid[half + 2];

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    request_count[half] <= 14'd0;
                    pending[half]       <= 3'd0;
                end else begin
                    if (state == STATE_IDLE) begin
                        request_count[half] <= 14'd0;
                    end else if (request_issue[half]) begin
                        request_count[half] <= request_count[half] + 14'd1;
                    end

                    if (request_issue[half] && !answered) begin
                        pending[half] <= pending[half] + 3'd1;
                    end else if (answered && !request_issue[half]) begin
                        pending[half] <= pending[half] - 3'd1;
                    end
                end
            end
        end
    endgenerate

    generate
        for (part = 0; part < 4; part = part + 1) begin : request
            always @(posedge clk) begin
                if (request_send[part]) begin
                    request_addr[part] <= {request_count[part % 2][11:6], request_count[part % 2][5:0]};
                end
            end

            credit_counter #(
                .WIDTH   (3),
                .INITIAL (4)
            ) u_credit (
                .clk       (clk),
                .rst_n     (rst_n),
                .spend     (request_send[part]),
                .regain    (credit_seen[part]),
                .available (credit[part])
            );

            assign part_readout_addr[12 * part +: 12] = request_addr[part];
        end
    endgenerate

    // ========================================================================
    // Buffer writes
    // ========================================================================

    // Responses win the buffer port. Each partition answers at most every
    // second cycle, so when both halves answer in one cycle the east word
    // waits one cycle in the holding register, and a held word never meets
    // a second one from its own half.
    wire [1:0]  arrived = {response_valid[1] || response_valid[3], response_valid[0] || response_valid[2]};
    wire [63:0] arrived_data [0:1];
    wire        write_half;
    wire [63:0] write_data;
    wire [13:0] write_site;

    assign arrived_data[0] = response_valid[0] ? response_data[0] : response_data[2];
    assign arrived_data[1] = response_valid[1] ? response_data[1] : response_data[3];
    assign write_valid = hold_valid || (arrived != 2'd0);
    assign write_half  = hold_valid ? hold_half : !arrived[0];
    assign write_data  = hold_valid ? hold_data : arrived_data[write_half];
    assign write_site  = written[write_half];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_valid <= 1'b0;
            hold_half  <= 1'b0;
        end else begin
            hold_valid <= hold_valid ? (arrived != 2'd0) : (arrived == 2'd3);
            hold_half  <= hold_valid ? arrived[1] : 1'b1;
        end
    end

    always @(posedge clk) begin
        hold_data <= hold_valid ? arrived_data[arrived[1]] : arrived_data[1];
    end

    generate
        for (half = 0; half < 2; half = half + 1) begin : write_half_count
            localparam [0:0] SIDE = half;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    written[half] <= 14'd0;
                end else if (state == STATE_IDLE) begin
                    written[half] <= 14'd0;
                end else if (write_valid && (write_half == SIDE)) begin
                    written[half] <= written[half] + 14'd1;
                end
            end
        end
    endgenerate

    // ========================================================================
    // Buffer reads
    // ========================================================================

    // The drain starts once the buffer holds its first 256 words, so that
    // the requests run two rows ahead of the port for the rest of the frame.
    // A read is issued only when the output register and both skid entries
    // can hold every word between issue and transfer.
    wire [6:0] read_row    = read_count[13:7];
    wire       read_half   = read_count[6];
    wire [5:0] read_column = read_count[5:0];
    wire       read_ready  = ({1'b0, read_row, read_column} < written[read_half]);
    wire       drain_issue = streaming && draining && !write_valid && !read_count[14] && read_ready &&
                             (reserved != 2'd3);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_count <= 15'd0;
            read_count  <= 15'd0;
            draining    <= 1'b0;
        end else if (state == STATE_IDLE) begin
            write_count <= 15'd0;
            read_count  <= 15'd0;
            draining    <= 1'b0;
        end else begin
            if (write_valid) begin
                write_count <= write_count + 15'd1;
            end
            if (drain_issue) begin
                read_count <= read_count + 15'd1;
            end
            if (write_count[8]) begin
                draining <= 1'b1;
            end
        end
    end

    // Every macro input leaves a register with no logic behind it, because
    // the macro stands at the south end of the spine, away from the counters.
    // Only men passes the static gate that keeps the macro off in shift.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_men <= 1'b0;
            buffer_wen <= 1'b0;
            buffer_ren <= 1'b0;
        end else begin
            buffer_men <= write_valid || drain_issue;
            buffer_wen <= write_valid;
            buffer_ren <= drain_issue;
        end
    end

    always @(posedge clk) begin
        buffer_addr <= write_valid ? {write_site[6], write_half, write_site[5:0]} : read_count[7:0];
        buffer_din  <= write_data;
    end

    sram_256x64 u_buffer (
        .clk       (clk),
        .men       (buffer_men && !macro_off),
        .wen       (buffer_wen),
        .ren       (buffer_ren),
        .addr      (buffer_addr),
        .din       (buffer_din),
        .rdata     (buffer_rdata),
        .bist_en   (bist_en),
        .bist_men  (bist_access && !macro_off),
        .bist_wen  (bist_write),
        .bist_ren  (bist_read),
        .bist_addr (bist_addr),
        .bist_din  ({64{bist_data}})
    );

    assign bist_rdata = buffer_rdata;

    // ========================================================================
    // Feature port
    // ========================================================================

    // Read data lands three cycles after the drain decision
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_stage1 <= 1'b0;
            read_stage2 <= 1'b0;
            read_stage3 <= 1'b0;
            last_stage1 <= 1'b0;
            last_stage2 <= 1'b0;
            last_stage3 <= 1'b0;
        end else begin
            read_stage1 <= drain_issue;
            read_stage2 <= read_stage1;
            read_stage3 <= read_stage2;
            last_stage1 <= drain_issue && (read_count == FRAME_WORDS - 15'd1);
            last_stage2 <= last_stage1;
            last_stage3 <= last_stage2;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reserved <= 2'd0;
        end else if (drain_issue && !transfer) begin
            reserved <= reserved + 2'd1;
        end else if (transfer && !drain_issue) begin
            reserved <= reserved - 2'd1;
        end
    end

    // After every transfer feature_valid drops for one cycle, so the port
    // never carries two words in consecutive cycles. Words wait in the skid
    // entries in arrival order, entry 0 first.
    wire output_load = !feature_valid && (skid_valid[0] || read_stage3);
    wire skid_pop    = !feature_valid && skid_valid[0];
    wire skid_push   = read_stage3 && (feature_valid || skid_valid[0]);
    wire first_load  = skid_pop ? (skid_valid[1] || skid_push) : (skid_push && !skid_valid[0]);
    wire second_load = skid_push && (skid_pop ? skid_valid[1] : skid_valid[0]);
    wire output_clk;
    wire first_clk;
    wire second_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            feature_valid <= 1'b0;
            skid_valid    <= 2'b00;
        end else begin
            if (transfer) begin
                feature_valid <= 1'b0;
            end else if (output_load) begin
                feature_valid <= 1'b1;
            end
            if (skid_pop) begin
                skid_valid[0] <= skid_valid[1] || skid_push;
                skid_valid[1] <= skid_valid[1] && skid_push;
            end else if (skid_push) begin
                skid_valid[0] <= 1'b1;
                skid_valid[1] <= skid_valid[0];
            end
        end
    end

    // Output register
    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (output_load),
        .test_enable (test_mode),
        .gclk        (output_clk)
    );

    always @(posedge output_clk) begin
        feature_data <= skid_valid[0] ? first_data : buffer_rdata;
    end

    always @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            feature_last <= 1'b0;
        end else begin
            feature_last <= skid_valid[0] ? first_last : last_stage3;
        end
    end

    // Entry 0 loads from entry 1 whenever entry 1 is full, because entry 1
    // can be full only while entry 0 is being emptied.
    clock_gate u_first_gate (
        .clk         (clk),
        .enable      (first_load),
        .test_enable (test_mode),
        .gclk        (first_clk)
    );

    always @(posedge first_clk) begin
        first_data <= skid_valid[1] ? second_data : buffer_rdata;
    end

    always @(posedge first_clk or negedge rst_n) begin
        if (!rst_n) begin
            first_last <= 1'b0;
        end else begin
            first_last <= skid_valid[1] ? second_last : last_stage3;
        end
    end

    clock_gate u_second_gate (
        .clk         (clk),
        .enable      (second_load),
        .test_enable (test_mode),
        .gclk        (second_clk)
    );

    always @(posedge second_clk) begin
        second_data <= buffer_rdata;
    end

    always @(posedge second_clk or negedge rst_n) begin
        if (!rst_n) begin
            second_last <= 1'b0;
        end else begin
            second_last <= last_stage3;
        end
    end

endmodule
