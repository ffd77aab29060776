// ============================================================================
// sram_512x32_2p.v
// Two-port 512x32 SRAM, write A, read B
// ============================================================================

module sram_512x32_2p (
    input  wire        a_clk,
    input  wire        a_men,
    input  wire        a_wen,
    input  wire [8:0]  a_addr,
    input  wire [31:0] a_din,
    input  wire        b_clk,
    input  wire        b_men,
    input  wire        b_ren,
    input  wire [8:0]  b_addr,
    output reg  [31:0] b_rdata,
    input  wire        bist_en,
    input  wire        bist_clk,
    input  wire        bist_a_men,
    input  wire        bist_a_wen,
    input  wire [8:0]  bist_a_addr,
    input  wire [31:0] bist_a_din,
    input  wire        bist_b_men,
    input  wire        bist_b_ren,
    input  wire [8:0]  bist_b_addr
);

    wire [31:0] b_dout;

    // Port A read is never used, and its Liberty times A_DOUT only from A_CLK,
    // so every read, including the March reads, goes through port B.
    RM_IHPSG13_2P_512x32_c2_bm_bist macro (
        .A_CLK       (a_clk),
        .A_MEN       (a_men),
        .A_WEN       (a_wen),
        .A_REN       (1'b0),
        .A_ADDR      (a_addr),
        .A_DIN       (a_din),
        .A_DLY       (1'b1),
        .A_DOUT      (),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (bist_clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_a_men),
        .A_BIST_WEN  (bist_a_wen),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (bist_a_addr),
        .A_BIST_DIN  (bist_a_din),
        .A_BIST_BM   ({32{1'b1}}),
        .B_CLK       (b_clk),
        .B_MEN       (b_men),
        .B_WEN       (1'b0),
        .B_REN       (b_ren),
        .B_ADDR      (b_addr),
        .B_DIN       ({32{1'b0}}),
        .B_DLY       (1'b1),
        .B_DOUT      (b_dout),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (bist_clk),
        .B_BIST_EN   (bist_en),
        .B_BIST_MEN  (bist_b_men),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (bist_b_ren),
        .B_BIST_ADDR (bist_b_addr),
        .B_BIST_DIN  ({32{1'b0}}),
        .B_BIST_BM   ({32{1'b1}})
    );

    // Read data register
    always @(posedge b_clk) begin
        b_rdata <= b_dout;
    end

endmodule
