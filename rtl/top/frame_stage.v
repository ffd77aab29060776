// ============================================================================
// frame_stage.v
// One flop stage of the frame bus
// ============================================================================

module frame_stage #(
    parameter WIDTH = 128
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] d,
    output reg  [WIDTH-1:0] q
);

    // The bus keeps flowing through every reset, so the stage has none.
    always @(posedge clk) begin
        q <= d;
    end

endmodule
