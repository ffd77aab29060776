// ============================================================================
// quadrant_config.v
// Weight and half-life registers
// ============================================================================

module quadrant_config (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         weight_write,
    input  wire         decay_write,
    input  wire [7:0]   index,
    input  wire [7:0]   value,
    input  wire [19:0]  weight_select,
    output wire [191:0] lane_weight,
    output wire [23:0]  half_life
);

    // ------------------------------------------------------------------------
    // Write request
    // ------------------------------------------------------------------------

    // Writes are registered once, so the register clock gates see an enable
    // from a flop rather than from the issue decision.
    reg       weight_request;
    reg       decay_request;
    reg [7:0] request_index;
    reg [7:0] request_value;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            weight_request <= 1'b0;
            decay_request <= 1'b0;
        end else begin
            weight_request <= weight_write;
            decay_request <= decay_write;
        end
    end

    always @(posedge clk) begin
        request_index <= index;
        request_value <= value;
    end

    // The register gates stay open while the partition is in reset. The
    // reset net has no falling edge when it powers up low, and a simulator
    // then resets these flops only on a clock edge.
    wire reset_active = !rst_n;

    // ------------------------------------------------------------------------
    // Weights, by polarity, offset and channel
    // ------------------------------------------------------------------------

    wire [47:0] group_weight [0:17];

    genvar polarity;
    genvar offset;
    genvar channel;

    generate
        for (polarity = 0; polarity < 2; polarity = polarity + 1) begin : weight_polarity
            for (offset = 0; offset < 9; offset = offset + 1) begin : weight_offset
                for (channel = 0; channel < 6; channel = channel + 1) begin : weight_channel
                    localparam [7:0] ENTRY = 128 * polarity + 8 * offset + channel;

                    wire      clk_weight;
                    reg [7:0] weight;

                    clock_gate u_gate (
                        .clk         (clk),
                        .enable      (reset_active || (weight_request && request_index == ENTRY)),
                        .test_enable (test_mode),
                        .gclk        (clk_weight)
                    );

                    always @(posedge clk_weight or negedge rst_n) begin
                        if (!rst_n) begin
                            weight <= 8'd0;
                        end else begin
                            weight <= request_value;
                        end
                    end

                    assign group_weight[9*polarity+offset][8*channel +: 8] = weight;
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Lane weight select
    // ------------------------------------------------------------------------

    genvar lane;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : lane_select
            wire [4:0] select;
            wire [4:0] group;

            assign select = weight_select[5*lane +: 5];
            assign group = select[4] ? ({1'b0, select[3:0]} + 5'd9) : {1'b0, select[3:0]};
            assign lane_weight[48*lane +: 48] = group_weight[group];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Half-life codes
    // ------------------------------------------------------------------------

    generate
        for (channel = 0; channel < 6; channel = channel + 1) begin : decay_channel
            localparam [2:0] ENTRY = channel;

            wire      clk_decay;
            reg [3:0] code;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (reset_active || (decay_request && request_index[2:0] == ENTRY)),
                .test_enable (test_mode),
                .gclk        (clk_decay)
            );

            always @(posedge clk_decay or negedge rst_n) begin
                if (!rst_n) begin
                    code <= 4'd12;
                end else begin
                    code <= request_value[3:0];
                end
            end

            assign half_life[4*channel +: 4] = code;
        end
    endgenerate

endmodule
