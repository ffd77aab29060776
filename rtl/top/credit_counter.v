// ============================================================================
// credit_counter.v
// Credit count for one partition port
// ============================================================================

module credit_counter #(
    parameter WIDTH   = 4,
    parameter INITIAL = 8
) (
    input  wire clk,
    input  wire rst_n,
    input  wire spend,
    input  wire regain,
    output wire available
);

    reg [WIDTH-1:0] count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= INITIAL[WIDTH-1:0];
        end else if (spend && !regain) begin
            count <= count - 1'b1;
        end else if (regain && !spend) begin
            count <= count + 1'b1;
        end
    end

    assign available = (count != {WIDTH{1'b0}});

endmodule
