// ============================================================================
// bank_macro_model.v
// Abstract pin model of the 1024x64 bank macro
// ============================================================================

module RM_IHPSG13_1P_1024x64_c2_bm_bist (
    input  wire         A_CLK,
    input  wire         A_MEN,
    input  wire         A_WEN,
    input  wire         A_REN,
    input  wire [9:0]   A_ADDR,
    input  wire [63:0]  A_DIN,
    input  wire         A_DLY,
    output reg  [63:0]  A_DOUT,
    input  wire [63:0]  A_BM,
    input  wire         A_BIST_CLK,
    input  wire         A_BIST_EN,
    input  wire         A_BIST_MEN,
    input  wire         A_BIST_WEN,
    input  wire         A_BIST_REN,
    input  wire [9:0]   A_BIST_ADDR,
    input  wire [63:0]  A_BIST_DIN,
    input  wire [63:0]  A_BIST_BM,
    input  wire [63:0]  A_STORED,
    output wire [140:0] A_PROBE
);

    // ------------------------------------------------------------------------
    // BIST multiplexer
    // ------------------------------------------------------------------------

    wire        men  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
    wire        wen  = A_BIST_EN ? A_BIST_WEN  : A_WEN;
    wire        ren  = A_BIST_EN ? A_BIST_REN  : A_REN;
    wire [9:0]  addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    wire [63:0] din  = A_BIST_EN ? A_BIST_DIN  : A_DIN;
    wire [63:0] bm   = A_BIST_EN ? A_BIST_BM   : A_BM;

    assign A_PROBE = {men, wen, ren, addr, din, bm};

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    // The array is not modelled. A_STORED stands for the word at addr before
    // the edge, which the miter gives both copies alike.
    always @(posedge A_CLK) begin
        if (men && wen) begin
            if (ren) begin
                A_DOUT <= (A_STORED & ~bm) | (din & bm);
            end
        end else if (men && ren) begin
            A_DOUT <= A_STORED;
        end
    end

endmodule
