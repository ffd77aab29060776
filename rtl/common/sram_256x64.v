// ============================================================================
// sram_256x64.v
// Single-port 256x64 SRAM with registered read data
// ============================================================================

module sram_256x64 (
    input  wire        clk,
    input  wire        men,
    input  wire        wen,
    input  wire        ren,
    input  wire [7:0]  addr,
    input  wire [63:0] din,
    output reg  [63:0] rdata,
    input  wire        bist_en,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [7:0]  bist_addr,
    input  wire [63:0] bist_din
);

    wire [63:0] dout;

    RM_IHPSG13_1P_256x64_c2_bm_bist macro (
        .A_CLK       (clk),
        .A_MEN       (men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   ({64{1'b1}})
    );

    // Read data register
    always @(posedge clk) begin
        rdata <= dout;
    end

endmodule
