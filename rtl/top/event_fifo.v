// ============================================================================
// event_fifo.v
// Event FIFO from the readout clock to the core clock
// ============================================================================

module event_fifo (
    // Write side, readout clock
    input  wire        rclk,
    input  wire        write_rst_n,
    input  wire        event_valid,
    output reg         event_ready,
    input  wire [31:0] event_data,

    // Read side, core clock
    input  wire        clk,
    input  wire        read_rst_n,
    output wire        out_valid,
    output wire [31:0] out_data,
    input  wire        out_pop,

    // Test
    input  wire        test_mode,
    input  wire        macro_off,
    input  wire        bist_en,
    input  wire        bist_write,
    input  wire        bist_read,
    input  wire [8:0]  bist_addr,
    input  wire        bist_data,
    output wire [31:0] bist_rdata
);

    reg  [9:0]   accept_ptr;
    reg  [9:0]   write_ptr;
    reg  [9:0]   write_gray;
    reg          word_valid;
    reg  [31:0]  word_data;
    reg  [9:0]   read_ptr_seen;
    wire [9:0]   read_gray_sync;
    wire [9:0]   read_ptr_sync;
    reg  [9:0]   read_ptr;
    reg  [9:0]   read_gray;
    reg  [9:0]   write_ptr_seen;
    wire [9:0]   write_gray_sync;
    wire [9:0]   write_ptr_sync;
    wire         write_rst_n_sync;
    reg  [2:0]   reserved;
    reg          read_stage1;
    reg          read_stage2;
    reg  [1:0]   queue_write;
    reg  [1:0]   queue_read;
    reg  [2:0]   queue_count;
    wire [127:0] queue_entries;
    wire [3:0]   entry_clk;
    wire [31:0]  read_data;

    genvar bit_index;
    genvar entry_index;

    // ========================================================================
    // Write side
    // ========================================================================

    wire accept = event_valid && event_ready;

    // Port register
    always @(posedge rclk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= accept;
        end
    end

    always @(posedge rclk) begin
        if (accept) begin
            word_data <= event_data;
        end
    end

    // Pointers
    wire [9:0] accept_ptr_up = accept_ptr + 10'd1;
    wire [9:0] write_ptr_up  = write_ptr + 10'd1;

    always @(posedge rclk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            accept_ptr <= 10'd0;
            write_ptr  <= 10'd0;
            write_gray <= 10'd0;
        end else begin
            if (accept) begin
                accept_ptr <= accept_ptr_up;
            end
            if (word_valid) begin
                write_ptr  <= write_ptr_up;
                write_gray <= write_ptr_up ^ {1'b0, write_ptr_up[9:1]};
            end
        end
    end

    // Read pointer into the readout clock
    generate
        for (bit_index = 0; bit_index < 10; bit_index = bit_index + 1) begin : rptr_bit
            sync_2ff u_rptr_sync (
                .clk   (rclk),
                .rst_n (write_rst_n),
                .d     (read_gray[bit_index]),
                .q     (read_gray_sync[bit_index])
            );
        end
    endgenerate

    assign read_ptr_sync[9] = read_gray_sync[9];

    generate
        for (bit_index = 0; bit_index < 9; bit_index = bit_index + 1) begin : rptr_decode
            assign read_ptr_sync[bit_index] = read_ptr_sync[bit_index + 1] ^ read_gray_sync[bit_index];
        end
    endgenerate

    always @(posedge rclk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            read_ptr_seen <= 10'd0;
        end else begin
            read_ptr_seen <= read_ptr_sync;
        end
    end

    // Ready flag
    // Both outcomes are decoded from registers, so that event_valid meets
    // only the last select in front of event_ready. Synthesis otherwise folds
    // accept into the pointer compare, five gates deep, which missed the
    // tester's 16 ns input budget in capture, so both outcomes are kept.
    (* keep *) wire full_if_held;
    (* keep *) wire full_if_accepted;

    assign full_if_held     = (accept_ptr[9] != read_ptr_seen[9]) && (accept_ptr[8:0] == read_ptr_seen[8:0]);
    assign full_if_accepted = (accept_ptr_up[9] != read_ptr_seen[9]) && (accept_ptr_up[8:0] == read_ptr_seen[8:0]);

    always @(posedge rclk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            event_ready <= 1'b0;
        end else begin
            event_ready <= accept ? !full_if_accepted : !full_if_held;
        end
    end

    // ========================================================================
    // Read side
    // ========================================================================

    // Flush
    // The write side's reset, synchronized into clk, empties the read side at
    // clk edges, so the router sees it change only there. The write pointer
    // falls to 0 with that reset and may be seen up to two edges before the
    // flush. A read issued on it reaches the output queue four edges after
    // the pointer synchronizer's output, and the flush clears it by then.
    sync_2ff u_flush_sync (
        .clk   (clk),
        .rst_n (read_rst_n),
        .d     (write_rst_n),
        .q     (write_rst_n_sync)
    );

    wire flush = test_mode ? !write_rst_n : !write_rst_n_sync;

    // Write pointer into the core clock
    generate
        for (bit_index = 0; bit_index < 10; bit_index = bit_index + 1) begin : wptr_bit
            sync_2ff u_wptr_sync (
                .clk   (clk),
                .rst_n (read_rst_n),
                .d     (write_gray[bit_index]),
                .q     (write_gray_sync[bit_index])
            );
        end
    endgenerate

    assign write_ptr_sync[9] = write_gray_sync[9];

    generate
        for (bit_index = 0; bit_index < 9; bit_index = bit_index + 1) begin : wptr_decode
            assign write_ptr_sync[bit_index] = write_ptr_sync[bit_index + 1] ^ write_gray_sync[bit_index];
        end
    endgenerate

    always @(posedge clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            write_ptr_seen <= 10'd0;
        end else if (flush) begin
            write_ptr_seen <= 10'd0;
        end else begin
            write_ptr_seen <= write_ptr_sync;
        end
    end

    // Macro read
    // A read is issued only when the output queue has room for it, counting
    // the two reads that may still be in the macro and its pin register.
    wire       popped      = out_pop && out_valid;
    wire       read_issue  = !flush && (read_ptr != write_ptr_seen) && (reserved != 3'd4);
    wire [9:0] read_ptr_up = read_ptr + 10'd1;

    always @(posedge clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_ptr    <= 10'd0;
            read_gray   <= 10'd0;
            read_stage1 <= 1'b0;
            read_stage2 <= 1'b0;
        end else if (flush) begin
            read_ptr    <= 10'd0;
            read_gray   <= 10'd0;
            read_stage1 <= 1'b0;
            read_stage2 <= 1'b0;
        end else begin
            read_stage1 <= read_issue;
            read_stage2 <= read_stage1;
            if (read_issue) begin
                read_ptr  <= read_ptr_up;
                read_gray <= read_ptr_up ^ {1'b0, read_ptr_up[9:1]};
            end
        end
    end

    always @(posedge clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            reserved <= 3'd0;
        end else if (flush) begin
            reserved <= 3'd0;
        end else if (read_issue && !popped) begin
            reserved <= reserved + 3'd1;
        end else if (popped && !read_issue) begin
            reserved <= reserved - 3'd1;
        end
    end

    // Output queue
    always @(posedge clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            queue_write <= 2'd0;
            queue_read  <= 2'd0;
            queue_count <= 3'd0;
        end else if (flush) begin
            queue_write <= 2'd0;
            queue_read  <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            if (read_stage2) begin
                queue_write <= queue_write + 2'd1;
            end
            if (popped) begin
                queue_read <= queue_read + 2'd1;
            end
            if (read_stage2 && !popped) begin
                queue_count <= queue_count + 3'd1;
            end else if (popped && !read_stage2) begin
                queue_count <= queue_count - 3'd1;
            end
        end
    end

    generate
        for (entry_index = 0; entry_index < 4; entry_index = entry_index + 1) begin : queue_slot
            localparam [1:0] SLOT = entry_index;

            reg [31:0] entry;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (read_stage2 && (queue_write == SLOT)),
                .test_enable (test_mode),
                .gclk        (entry_clk[entry_index])
            );

            always @(posedge entry_clk[entry_index]) begin
                entry <= read_data;
            end

            assign queue_entries[32 * entry_index +: 32] = entry;
        end
    endgenerate

    assign out_valid = (queue_count != 3'd0);
    assign out_data  = queue_entries[32 * queue_read +: 32];

    // ========================================================================
    // Macro
    // ========================================================================

    // Every March write goes through port A's BIST pins and every March read
    // through port B's, both on clk.
    sram_512x32_2p u_memory (
        .a_clk       (rclk),
        .a_men       (word_valid && !macro_off),
        .a_wen       (word_valid),
        .a_addr      (write_ptr[8:0]),
        .a_din       (word_data),
        .b_clk       (clk),
        .b_men       (read_issue && !macro_off),
        .b_ren       (read_issue),
        .b_addr      (read_ptr[8:0]),
        .b_rdata     (read_data),
        .bist_en     (bist_en),
        .bist_clk    (clk),
        .bist_a_men  (bist_write && !macro_off),
        .bist_a_wen  (bist_write),
        .bist_a_addr (bist_addr),
        .bist_a_din  ({32{bist_data}}),
        .bist_b_men  (bist_read && !macro_off),
        .bist_b_ren  (bist_read),
        .bist_b_addr (bist_addr)
    );

    assign bist_rdata = read_data;

endmodule
