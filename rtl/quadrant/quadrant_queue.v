// ============================================================================
// quadrant_queue.v
// Input registers and eight-word input queue
// ============================================================================

module quadrant_queue (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        event_valid,
    input  wire [31:0] event_data,
    input  wire        time_valid,
    input  wire [15:0] time_stamp,
    input  wire        pop,
    output wire        head_valid,
    output wire [32:0] head_word,
    output reg         event_dequeue
);

    localparam DEPTH = 8;

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------

    reg        event_valid_q;
    reg        time_valid_q;
    reg [31:0] event_data_q;
    reg [15:0] time_stamp_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_valid_q <= 1'b0;
            time_valid_q <= 1'b0;
        end else begin
            event_valid_q <= event_valid;
            time_valid_q <= time_valid;
        end
    end

    always @(posedge clk) begin
        event_data_q <= event_data;
        time_stamp_q <= time_stamp;
    end

    // Bit 32 marks a time word
    wire        push;
    wire [32:0] push_word;

    assign push = event_valid_q || time_valid_q;
    assign push_word = time_valid_q ? {1'b1, 16'd0, time_stamp_q} : {1'b0, event_data_q};

    // ------------------------------------------------------------------------
    // Queue
    // ------------------------------------------------------------------------

    reg  [2:0]  write_pointer;
    reg  [2:0]  read_pointer;
    reg  [3:0]  count;
    wire [32:0] entry_word [0:DEPTH-1];
    wire        accept;

    // The router holds one credit per entry, so a push never meets a full queue.
    assign accept = push && (count != DEPTH);
    assign head_valid = (count != 4'd0);
    assign head_word = entry_word[read_pointer];

    genvar entry;

    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : slot
            wire       clk_entry;
            reg [32:0] word;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (accept && write_pointer == entry),
                .test_enable (test_mode),
                .gclk        (clk_entry)
            );

            always @(posedge clk_entry) begin
                word <= push_word;
            end

            assign entry_word[entry] = word;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            count <= 4'd0;
            event_dequeue <= 1'b0;
        end else begin
            if (accept) begin
                write_pointer <= write_pointer + 3'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 3'd1;
            end
            if (accept && !pop) begin
                count <= count + 4'd1;
            end else if (pop && !accept) begin
                count <= count - 4'd1;
            end
            event_dequeue <= pop;
        end
    end

endmodule
