// ============================================================================
// config_decoder.v
// Top configuration registers
// ============================================================================

module config_decoder (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       word_taken,
    input  wire [4:0] header,
    input  wire [7:0] value,
    output reg  [7:0] tick
);

    // Type 1, command 5
    localparam [4:0] HEADER_TICK = 5'b1_0101;

    wire tick_write = word_taken && (header == HEADER_TICK);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tick <= 8'd100;
        end else if (tick_write) begin
            tick <= value;
        end
    end

endmodule
