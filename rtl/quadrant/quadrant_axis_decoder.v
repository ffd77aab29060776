// ============================================================================
// quadrant_axis_decoder.v
// Window columns or rows of one event axis
// ============================================================================

module quadrant_axis_decoder (
    input  wire [6:0] coordinate,
    output wire [4:0] even_first,
    output wire [4:0] even_second,
    output wire [1:0] even_count,
    output wire [1:0] even_step,
    output wire [4:0] odd_first,
    output wire [4:0] odd_second,
    output wire [1:0] odd_count,
    output wire [1:0] odd_step,
    output wire [5:0] low,
    output wire [5:0] high,
    output wire [1:0] span
);

    // Local coordinates run from -1 (7'h7f) to 64 (7'h40), so the top two bits
    // both set mark a negative value.
    wire [7:0] centre;
    wire [7:0] lower;
    wire [7:0] upper;
    wire       centre_inside;
    wire       lower_inside;
    wire       upper_inside;

    assign centre = {coordinate[6] & coordinate[5], coordinate};
    assign lower = centre - 8'd1;
    assign upper = centre + 8'd1;
    assign centre_inside = (centre[7:6] == 2'b00);
    assign lower_inside = (lower[7:6] == 2'b00);
    assign upper_inside = (upper[7:6] == 2'b00);

    // Site lists leave out bit 0, which is the parity of their bank.

    // Centre parity
    wire [4:0] centre_first;
    wire [1:0] centre_count;

    assign centre_first = centre[5:1];
    assign centre_count = {1'b0, centre_inside};

    // Other parity
    wire [4:0] side_first;
    wire [4:0] side_second;
    wire [1:0] side_count;
    wire [1:0] side_step;

    assign side_first = lower_inside ? lower[5:1] : upper[5:1];
    assign side_second = upper[5:1];
    assign side_count = {1'b0, lower_inside} + {1'b0, upper_inside};
    assign side_step = lower_inside ? 2'd0 : 2'd2;

    // By parity
    assign even_first = centre[0] ? side_first : centre_first;
    assign even_second = centre[0] ? side_second : centre_first;
    assign even_count = centre[0] ? side_count : centre_count;
    assign even_step = centre[0] ? side_step : 2'd1;
    assign odd_first = centre[0] ? centre_first : side_first;
    assign odd_second = centre[0] ? centre_first : side_second;
    assign odd_count = centre[0] ? centre_count : side_count;
    assign odd_step = centre[0] ? 2'd1 : side_step;

    // Clipped extent
    assign low = lower_inside ? lower[5:0] : (centre_inside ? centre[5:0] : upper[5:0]);
    assign high = upper_inside ? upper[5:0] : (centre_inside ? centre[5:0] : lower[5:0]);
    assign span = (side_count > centre_count) ? side_count : centre_count;

endmodule
