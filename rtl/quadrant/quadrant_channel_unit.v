// ============================================================================
// quadrant_channel_unit.v
// Channel decay, multiply, weight add and saturation
// ============================================================================

module quadrant_channel_unit (
    input  wire        clk_decay,
    input  wire        clk_product,
    input  wire [14:0] elapsed,
    input  wire [3:0]  half_life,
    input  wire [7:0]  value,
    input  wire [9:0]  round,
    input  wire [7:0]  weight,
    output reg  [7:0]  result
);

    // ------------------------------------------------------------------------
    // Decay factor
    // ------------------------------------------------------------------------

    wire [18:0] scaled;
    wire [14:0] whole;
    wire [3:0]  fraction;
    reg  [10:0] base;
    wire        expired;
    wire        negative;
    wire [7:0]  magnitude;

    assign scaled = {elapsed, 4'b0000} >> half_life;
    assign whole = scaled[18:4];
    assign fraction = scaled[3:0];

    always @(*) begin
        case (fraction)
            4'd0:    base = 11'd1024;
            4'd1:    base = 11'd981;
            4'd2:    base = 11'd939;
            4'd3:    base = 11'd899;
            4'd4:    base = 11'd861;
            4'd5:    base = 11'd825;
            4'd6:    base = 11'd790;
            4'd7:    base = 11'd756;
            4'd8:    base = 11'd724;
            4'd9:    base = 11'd693;
            4'd10:   base = 11'd664;
            4'd11:   base = 11'd636;
            4'd12:   base = 11'd609;
            4'd13:   base = 11'd583;
            4'd14:   base = 11'd558;
            default: base = 11'd535;
        endcase
    end

    assign expired = (whole > 15'd10);

    // -128 gives a magnitude of 128, which still fits eight unsigned bits
    assign negative = value[7];
    assign magnitude = negative ? (~value + 8'd1) : value;

    // The shift of the table value by the whole half-lives is left to the
    // multiply stage, which has the shorter path.
    reg        decay_negative;
    reg [7:0]  decay_magnitude;
    reg [10:0] decay_base;
    reg [3:0]  decay_shift;

    always @(posedge clk_decay) begin
        decay_negative <= negative;
        decay_magnitude <= magnitude;
        decay_base <= expired ? 11'd0 : base;
        decay_shift <= whole[3:0];
    end

    // ------------------------------------------------------------------------
    // Multiply and round
    // ------------------------------------------------------------------------

    wire [10:0] factor;
    wire [17:0] product;

    assign factor = decay_base >> decay_shift;
    assign product = decay_magnitude * factor + {8'd0, round};

    reg       product_negative;
    reg [7:0] product_magnitude;

    always @(posedge clk_product) begin
        product_negative <= decay_negative;
        product_magnitude <= product[17:10];
    end

    // ------------------------------------------------------------------------
    // Weight add and saturation
    // ------------------------------------------------------------------------

    wire [9:0] weight_wide;
    wire [9:0] decayed_wide;
    wire [9:0] sum;

    assign weight_wide = {{2{weight[7]}}, weight};
    assign decayed_wide = {2'b00, product_magnitude};
    assign sum = product_negative ? (weight_wide - decayed_wide) : (weight_wide + decayed_wide);

    always @(*) begin
        if (sum[9] && !(&sum[8:7])) begin
            result = 8'h80;
        end else if (!sum[9] && (|sum[8:7])) begin
            result = 8'h7f;
        end else begin
            result = sum[7:0];
        end
    end

endmodule
