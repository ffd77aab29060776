// ============================================================================
// quadrant_bist.v
// BIST port registers and bank comparators
// ============================================================================

module quadrant_bist (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         macro_disable,
    input  wire         bist_en,
    input  wire         bist_wen,
    input  wire         bist_ren,
    input  wire [9:0]   bist_addr,
    input  wire         bist_data,
    input  wire         bist_clear,
    output wire         bank_bist_en,
    output wire         bank_bist_men,
    output wire         bank_bist_wen,
    output wire         bank_bist_ren,
    output wire [9:0]   bank_bist_addr,
    output wire [63:0]  bank_bist_din,
    input  wire [255:0] bank_data,
    output reg  [3:0]   bist_fail
);

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------

    reg       enable_q;
    reg       write_q;
    reg       read_q;
    reg       clear_q;
    reg       data_q;
    reg [9:0] address_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_q <= 1'b0;
            write_q <= 1'b0;
            read_q <= 1'b0;
            clear_q <= 1'b0;
        end else begin
            enable_q <= bist_en;
            write_q <= bist_wen;
            read_q <= bist_ren;
            clear_q <= bist_clear;
        end
    end

    always @(posedge clk) begin
        data_q <= bist_data;
        address_q <= bist_addr;
    end

    assign bank_bist_en = enable_q;
    assign bank_bist_men = (write_q || read_q) && !macro_disable;
    assign bank_bist_wen = write_q;
    assign bank_bist_ren = read_q;
    assign bank_bist_addr = address_q;
    assign bank_bist_din = {64{data_q}};

    // ------------------------------------------------------------------------
    // Compare
    // ------------------------------------------------------------------------

    // Read data reaches the read data register two cycles after the port
    // registers present the read.
    reg compare_valid [0:1];
    reg expected [0:1];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            compare_valid[0] <= 1'b0;
            compare_valid[1] <= 1'b0;
        end else begin
            compare_valid[0] <= enable_q && read_q;
            compare_valid[1] <= compare_valid[0];
        end
    end

    always @(posedge clk) begin
        expected[0] <= data_q;
        expected[1] <= expected[0];
    end

    genvar bank;

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : compare
            wire mismatch;

            assign mismatch = |(bank_data[64*bank +: 64] ^ {64{expected[1]}});

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    bist_fail[bank] <= 1'b0;
                end else if (clear_q) begin
                    bist_fail[bank] <= 1'b0;
                end else if (compare_valid[1] && mismatch) begin
                    bist_fail[bank] <= 1'b1;
                end
            end
        end
    endgenerate

endmodule
