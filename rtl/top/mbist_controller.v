// ============================================================================
// mbist_controller.v
// March C- controller for all eighteen macros
// ============================================================================

module mbist_controller (
    input  wire        clk,
    input  wire        rst_n,

    // TAP, test clock domain
    input  wire        start,
    input  wire [2:0]  inject,
    output reg         done,
    output reg         fail,
    output wire [17:0] fail_flags,

    // BIST enable of every macro
    output reg         bist_en_q,

    // Partitions, index 0 NW, 1 NE, 2 SW, 3 SE
    output reg         part_bist_wen,
    output reg         part_bist_ren,
    output reg  [9:0]  part_bist_addr,
    output reg  [3:0]  part_bist_data,
    output reg         part_bist_clear,
    input  wire [15:0] part_bist_fail,

    // Event FIFO, 512 words
    output reg         fifo_write,
    output reg         fifo_read,
    input  wire [31:0] fifo_rdata,

    // Window buffer, 256 words
    output reg         buffer_access,
    input  wire [63:0] buffer_rdata,

    // Shared operation
    output wire [8:0]  op_addr,
    output wire        op_write,
    output wire        op_read,
    output wire        op_data
);

    localparam [2:0] STATE_IDLE  = 3'd0;
    localparam [2:0] STATE_SETUP = 3'd1;
    localparam [2:0] STATE_MARCH = 3'd2;
    localparam [2:0] STATE_DRAIN = 3'd3;
    localparam [2:0] STATE_DONE  = 3'd4;
    localparam [2:0] STATE_STOP  = 3'd5;

    localparam [2:0] INJECT_FIFO   = 3'd5;
    localparam [2:0] INJECT_BUFFER = 3'd6;

    reg  [2:0]  state;
    reg  [2:0]  element;
    reg  [9:0]  address;
    reg         second;
    reg  [5:0]  wait_count;
    reg  [2:0]  inject_q;
    reg  [8:0]  addr_q;
    reg         write_q;
    reg         read_q;
    reg         data_q;
    reg  [15:0] bank_fail;
    reg         fifo_check1;
    reg         fifo_check2;
    reg         fifo_expect1;
    reg         fifo_expect2;
    reg         fifo_fail;
    reg         buffer_check1;
    reg         buffer_check2;
    reg         buffer_expect1;
    reg         buffer_expect2;
    reg         buffer_fail;
    wire        start_sync;

    // ========================================================================
    // Start from the TAP
    // ========================================================================

    sync_2ff u_start_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (start),
        .q     (start_sync)
    );

    // ========================================================================
    // March C-
    // ========================================================================

    // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1),
    // 4 down(r1,w0), 5 up(r0). One address sequence of 1,024 serves every
    // depth, and a macro takes part only while the address is inside it.
    wire paired      = (element != 3'd0) && (element != 3'd5);
    wire downward    = (element == 3'd3) || (element == 3'd4);
    wire read_value  = (element == 3'd2) || (element == 3'd4);
    wire step_write  = (element == 3'd0) || second;
    wire step_data   = (element == 3'd0) ? 1'b0 : (second ? !read_value : read_value);
    wire last_addr   = downward ? (address == 10'd0) : (address == 10'd1023);
    wire element_end = last_addr && (!paired || second);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= STATE_IDLE;
            element    <= 3'd0;
            address    <= 10'd0;
            second     <= 1'b0;
            wait_count <= 6'd0;
            bist_en_q  <= 1'b0;
            done       <= 1'b0;
            inject_q   <= 3'd0;
        end else if (!start_sync && (state != STATE_IDLE) && (state != STATE_STOP)) begin
            // The macros take no access in the cycle before the BIST enable
            // falls, so one idle cycle comes first.
            state <= STATE_STOP;
            done  <= 1'b0;
        end else if (!start_sync || (state == STATE_STOP)) begin
            state      <= STATE_IDLE;
            element    <= 3'd0;
            address    <= 10'd0;
            second     <= 1'b0;
            wait_count <= 6'd0;
            bist_en_q  <= 1'b0;
            done       <= 1'b0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    // inject was written with start and has been stable for
                    // the synchronizer's two cycles.
                    state     <= STATE_SETUP;
                    bist_en_q <= 1'b1;
                    inject_q  <= inject;
                end
                STATE_SETUP: begin
                    // Macros settle on their BIST pins
                    wait_count <= wait_count + 6'd1;
                    if (wait_count == 6'd3) begin
                        state      <= STATE_MARCH;
                        wait_count <= 6'd0;
                    end
                end
                STATE_MARCH: begin
                    if (paired && !second) begin
                        second <= 1'b1;
                    end else begin
                        second <= 1'b0;
                        if (element_end) begin
                            if (element == 3'd5) begin
                                state <= STATE_DRAIN;
                            end else begin
                                element <= element + 3'd1;
                                address <= ((element == 3'd2) || (element == 3'd3)) ? 10'd1023 : 10'd0;
                            end
                        end else if (downward) begin
                            address <= address - 10'd1;
                        end else begin
                            address <= address + 10'd1;
                        end
                    end
                end
                STATE_DRAIN: begin
                    // Partition compare pipelines and fail flag return
                    wait_count <= wait_count + 6'd1;
                    if (wait_count == 6'd31) begin
                        state <= STATE_DONE;
                        done  <= 1'b1;
                    end
                end
                default: begin
                end
            endcase
        end
    end

    // ========================================================================
    // Operation registers
    // ========================================================================

    wire marching = (state == STATE_MARCH) && start_sync;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            addr_q          <= 9'd0;
            write_q         <= 1'b0;
            read_q          <= 1'b0;
            data_q          <= 1'b0;
            fifo_write      <= 1'b0;
            fifo_read       <= 1'b0;
            buffer_access   <= 1'b0;
            part_bist_wen   <= 1'b0;
            part_bist_ren   <= 1'b0;
            part_bist_addr  <= 10'd0;
            part_bist_data  <= 4'd0;
            part_bist_clear <= 1'b0;
        end else begin
            addr_q          <= address[8:0];
            write_q         <= marching && step_write;
            read_q          <= marching && !step_write;
            data_q          <= step_data;
            fifo_write      <= marching && step_write && !address[9];
            fifo_read       <= marching && !step_write && !address[9];
            buffer_access   <= marching && (address[9:8] == 2'd0);
            part_bist_wen   <= marching && step_write;
            part_bist_ren   <= marching && !step_write;
            part_bist_addr  <= address;
            part_bist_clear <= (state == STATE_IDLE);
            // Fault injection inverts the expected bit of a partition's reads
            part_bist_data[0] <= step_data ^ (!step_write && (inject_q == 3'd1));
            part_bist_data[1] <= step_data ^ (!step_write && (inject_q == 3'd2));
            part_bist_data[2] <= step_data ^ (!step_write && (inject_q == 3'd3));
            part_bist_data[3] <= step_data ^ (!step_write && (inject_q == 3'd4));
        end
    end

    assign op_addr  = addr_q;
    assign op_write = write_q;
    assign op_read  = read_q;
    assign op_data  = data_q;

    // ========================================================================
    // Compare
    // ========================================================================

    // A read issued at edge r is in the wrapper's pin register after edge
    // r + 1, and compared in the cycle that follows.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_check1    <= 1'b0;
            fifo_check2    <= 1'b0;
            fifo_expect1   <= 1'b0;
            fifo_expect2   <= 1'b0;
            buffer_check1  <= 1'b0;
            buffer_check2  <= 1'b0;
            buffer_expect1 <= 1'b0;
            buffer_expect2 <= 1'b0;
        end else begin
            fifo_check1    <= fifo_read;
            fifo_check2    <= fifo_check1;
            fifo_expect1   <= data_q ^ (inject_q == INJECT_FIFO);
            fifo_expect2   <= fifo_expect1;
            buffer_check1  <= buffer_access && read_q;
            buffer_check2  <= buffer_check1;
            buffer_expect1 <= data_q ^ (inject_q == INJECT_BUFFER);
            buffer_expect2 <= buffer_expect1;
        end
    end

    wire fifo_mismatch   = fifo_check2 && (fifo_rdata != {32{fifo_expect2}});
    wire buffer_mismatch = buffer_check2 && (buffer_rdata != {64{buffer_expect2}});

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_fail   <= 1'b0;
            buffer_fail <= 1'b0;
            bank_fail   <= 16'd0;
            fail        <= 1'b0;
        end else begin
            bank_fail <= part_bist_fail;
            if (state == STATE_IDLE) begin
                fifo_fail   <= 1'b0;
                buffer_fail <= 1'b0;
            end else begin
                fifo_fail   <= fifo_fail || fifo_mismatch;
                buffer_fail <= buffer_fail || buffer_mismatch;
            end
            fail <= fifo_fail || buffer_fail || (bank_fail != 16'd0);
        end
    end

    assign fail_flags = {buffer_fail, fifo_fail, bank_fail};

endmodule
