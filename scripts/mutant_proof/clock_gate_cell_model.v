// ============================================================================
// clock_gate_cell_model.v
// Latch and AND model of the kit's clock gate
// ============================================================================

module sg13g2_slgcp_1 (
    input  wire GATE,
    input  wire SCE,
    input  wire CLK,
    output wire GCLK
);

    reg enable;

    always @(*) begin
        if (!CLK) begin
            enable = GATE || SCE;
        end
    end

    assign GCLK = CLK && enable;

endmodule
