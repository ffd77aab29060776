// ============================================================================
// idle_timer.v
// Idle time keeper of the event stream
// ============================================================================

module idle_timer (
    input  wire       clk,
    input  wire       rst_n,
    input  wire [7:0] tick,
    input  wire       restart,
    input  wire       sent,
    output reg        pending
);

    reg  [7:0] prescale;
    reg  [9:0] microseconds;

    // tick 0 stands for 256 cycles
    wire [8:0] period      = (tick == 8'd0) ? 9'd256 : {1'b0, tick};
    wire [8:0] prescale_up = {1'b0, prescale} + 9'd1;
    wire       microsecond = (prescale_up >= period);

    // Prescaler and microsecond count
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prescale     <= 8'd0;
            microseconds <= 10'd0;
        end else if (restart) begin
            prescale     <= 8'd0;
            microseconds <= 10'd0;
        end else if (!pending) begin
            if (microsecond) begin
                prescale     <= 8'd0;
                microseconds <= microseconds + 10'd1;
            end else begin
                prescale <= prescale_up[7:0];
            end
        end
    end

    // 1,024 us without a word
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
        end else if (sent) begin
            pending <= 1'b0;
        end else if (!restart && microsecond && (microseconds == 10'd1023)) begin
            pending <= 1'b1;
        end
    end

endmodule
