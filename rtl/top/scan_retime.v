// ============================================================================
// scan_retime.v
// Rising-edge retiming flops for partition scan outputs
// ============================================================================

module scan_retime #(
    parameter WIDTH = 4
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] d,
    output reg  [WIDTH-1:0] q
);

    // Each partition chain ends in a lockup latch that launches on the
    // falling edge. This flop relaunches it on the rising edge beside the west
    // pins and counts as one more bit of that chain.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            q <= {WIDTH{1'b0}};
        end else begin
            q <= d;
        end
    end

endmodule
