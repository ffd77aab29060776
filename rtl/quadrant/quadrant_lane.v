// ============================================================================
// quadrant_lane.v
// Bank and update pipeline for one parity
// ============================================================================

module quadrant_lane #(
    parameter CHANNEL_UNITS = 6
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        macro_disable,
    output reg         issue_cycle,
    input  wire        read_valid,
    input  wire        read_update,
    input  wire [9:0]  read_address,
    input  wire [3:0]  read_offset,
    input  wire        read_event,
    input  wire        read_polarity,
    input  wire [15:0] read_stamp,
    input  wire [9:0]  read_round,
    input  wire        clear_write,
    input  wire [9:0]  clear_address,
    input  wire [23:0] half_life,
    output wire [4:0]  weight_select,
    input  wire [47:0] weight,
    output wire [63:0] read_data,
    input  wire        bist_en,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [9:0]  bist_addr,
    input  wire [63:0] bist_din
);

    localparam PASSES = (CHANNEL_UNITS >= 6) ? 1 : 2;
    localparam UNITS = (CHANNEL_UNITS >= 6) ? 6 : CHANNEL_UNITS;

    // A site read in cycle r is written back in cycle r + WRITE_DELAY.
    localparam WRITE_DELAY = 2 * PASSES + 3;
    localparam ROUND_DEPTH = 3 + PASSES;
    localparam STAMP_DEPTH = 4 + PASSES;

    integer valid_stage;
    integer stage;

    // ------------------------------------------------------------------------
    // Issue phase
    // ------------------------------------------------------------------------

    // Each lane counts the issue phase itself. The issue unit's phase flop
    // drove every lane's port registers across the logic band and missed
    // setup there. All copies leave the same reset together and toggle every
    // cycle, so they stay equal to the issue unit's issue_cycle.

    (* keep *)
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_cycle <= 1'b0;
        end else begin
            issue_cycle <= !issue_cycle;
        end
    end

    // ------------------------------------------------------------------------
    // Site tags
    // ------------------------------------------------------------------------

    reg        tag_valid   [0:WRITE_DELAY-1];
    reg [9:0]  tag_address [0:WRITE_DELAY-1];
    reg [15:0] tag_stamp   [0:STAMP_DEPTH-1];
    reg [9:0]  tag_round   [0:ROUND_DEPTH-1];
    reg [5:0]  tag_select  [0:3];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (valid_stage = 0; valid_stage < WRITE_DELAY; valid_stage = valid_stage + 1) begin
                tag_valid[valid_stage] <= 1'b0;
            end
        end else begin
            tag_valid[0] <= issue_cycle && read_valid && read_update;
            for (valid_stage = 1; valid_stage < WRITE_DELAY; valid_stage = valid_stage + 1) begin
                tag_valid[valid_stage] <= tag_valid[valid_stage-1];
            end
        end
    end

    always @(posedge clk) begin
        tag_address[0] <= read_address;
        tag_stamp[0] <= read_stamp;
        tag_round[0] <= read_round;
        tag_select[0] <= {read_event, read_polarity, read_offset};
        for (stage = 1; stage < WRITE_DELAY; stage = stage + 1) begin
            tag_address[stage] <= tag_address[stage-1];
        end
        for (stage = 1; stage < STAMP_DEPTH; stage = stage + 1) begin
            tag_stamp[stage] <= tag_stamp[stage-1];
        end
        for (stage = 1; stage < ROUND_DEPTH; stage = stage + 1) begin
            tag_round[stage] <= tag_round[stage-1];
        end
        for (stage = 1; stage < 4; stage = stage + 1) begin
            tag_select[stage] <= tag_select[stage-1];
        end
    end

    // ------------------------------------------------------------------------
    // Bank port
    // ------------------------------------------------------------------------

    // Reads are loaded on the issue edge and writes on the edge after, so the
    // port reads in even cycles and writes in odd cycles.
    reg        port_men;
    reg        port_wen;
    reg        port_ren;
    reg [9:0]  port_address;
    wire       write_back;
    wire [63:0] write_data;
    reg  [8*UNITS-1:0] low_data;
    reg  [15:0] write_stamp;

    assign write_back = tag_valid[WRITE_DELAY-1];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_men <= 1'b0;
            port_wen <= 1'b0;
            port_ren <= 1'b0;
        end else if (issue_cycle) begin
            port_men <= read_valid;
            port_wen <= 1'b0;
            port_ren <= read_valid;
        end else begin
            port_men <= write_back || clear_write;
            port_wen <= write_back || clear_write;
            port_ren <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (issue_cycle) begin
            port_address <= read_address;
        end else if (clear_write) begin
            port_address <= clear_address;
        end else begin
            port_address <= tag_address[WRITE_DELAY-1];
        end
    end

    sram_1024x64 u_bank (
        .clk       (clk),
        .men       (port_men && !macro_disable),
        .wen       (port_wen),
        .ren       (port_ren),
        .addr      (port_address),
        .din       (write_data),
        .rdata     (read_data),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    // ------------------------------------------------------------------------
    // Elapsed time
    // ------------------------------------------------------------------------

    wire [15:0] difference;
    wire [14:0] elapsed;

    assign difference = tag_stamp[2] - read_data[63:48];
    assign elapsed = difference[15] ? 15'd0 : difference[14:0];

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------

    wire decay_enable;
    wire product_enable;
    wire clk_decay;
    wire clk_product;
    wire clk_weight;
    wire clk_low;

    assign decay_enable = tag_valid[2] || (PASSES > 1 && tag_valid[3]);
    assign product_enable = tag_valid[3] || (PASSES > 1 && tag_valid[4]);

    clock_gate u_gate_decay (
        .clk         (clk),
        .enable      (decay_enable),
        .test_enable (test_mode),
        .gclk        (clk_decay)
    );

    clock_gate u_gate_product (
        .clk         (clk),
        .enable      (product_enable),
        .test_enable (test_mode),
        .gclk        (clk_product)
    );

    clock_gate u_gate_weight (
        .clk         (clk),
        .enable      (tag_valid[3]),
        .test_enable (test_mode),
        .gclk        (clk_weight)
    );

    clock_gate u_gate_low (
        .clk         (clk),
        .enable      (tag_valid[4] || (PASSES == 1 && clear_write)),
        .test_enable (test_mode),
        .gclk        (clk_low)
    );

    // ------------------------------------------------------------------------
    // Weights of the site
    // ------------------------------------------------------------------------

    reg [47:0] site_weight;

    assign weight_select = tag_select[3][4:0];

    always @(posedge clk_weight) begin
        site_weight <= tag_select[3][5] ? weight : 48'd0;
    end

    // ------------------------------------------------------------------------
    // Channel units
    // ------------------------------------------------------------------------

    wire [14:0]        pass_elapsed;
    wire [9:0]         product_round;
    wire [8*UNITS-1:0] unit_value;
    wire [4*UNITS-1:0] unit_half_life;
    wire [8*UNITS-1:0] unit_weight;
    wire [8*UNITS-1:0] unit_result;

    genvar unit;

    generate
        if (PASSES > 1) begin : two_pass
            localparam HIGH = 6 - UNITS;

            wire                second_pass;
            wire                add_second_pass;
            wire                clk_hold;
            reg  [14:0]         hold_elapsed;
            reg  [8*HIGH-1:0]   hold_value;

            clock_gate u_gate_hold (
                .clk         (clk),
                .enable      (tag_valid[2]),
                .test_enable (test_mode),
                .gclk        (clk_hold)
            );

            // Channels of the second pass wait here while the first pass runs
            always @(posedge clk_hold) begin
                hold_elapsed <= elapsed;
                hold_value <= read_data[47:8*UNITS];
            end

            assign second_pass = tag_valid[3];
            assign add_second_pass = tag_valid[5];
            assign pass_elapsed = second_pass ? hold_elapsed : elapsed;
            assign product_round = tag_valid[4] ? tag_round[4] : tag_round[3];

            // Unit u takes channel u, then channel UNITS + u where that exists
            for (unit = 0; unit < UNITS; unit = unit + 1) begin : select
                if (unit < HIGH) begin : shared
                    assign unit_value[8*unit +: 8] = second_pass ? hold_value[8*unit +: 8] : read_data[8*unit +: 8];
                    assign unit_half_life[4*unit +: 4] = second_pass ? half_life[4*(unit+UNITS) +: 4] : half_life[4*unit +: 4];
                    assign unit_weight[8*unit +: 8] = add_second_pass ? site_weight[8*(unit+UNITS) +: 8] : site_weight[8*unit +: 8];
                end else begin : single
                    assign unit_value[8*unit +: 8] = read_data[8*unit +: 8];
                    assign unit_half_life[4*unit +: 4] = half_life[4*unit +: 4];
                    assign unit_weight[8*unit +: 8] = site_weight[8*unit +: 8];
                end
            end
        end else begin : one_pass
            assign pass_elapsed = elapsed;
            assign product_round = tag_round[3];
            assign unit_value = read_data[47:0];
            assign unit_half_life = half_life;
            assign unit_weight = site_weight;
        end
    endgenerate

    generate
        for (unit = 0; unit < UNITS; unit = unit + 1) begin : channel_unit
            quadrant_channel_unit u_unit (
                .clk_decay   (clk_decay),
                .clk_product (clk_product),
                .elapsed     (pass_elapsed),
                .half_life   (unit_half_life[4*unit +: 4]),
                .value       (unit_value[8*unit +: 8]),
                .round       (product_round),
                .weight      (unit_weight[8*unit +: 8]),
                .result      (unit_result[8*unit +: 8])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Write data
    // ------------------------------------------------------------------------

    generate
        if (PASSES > 1) begin : two_pass_write
            localparam HIGH = 6 - UNITS;

            wire               clk_high;
            reg  [8*UNITS-1:0] first_result;
            reg  [8*HIGH-1:0]  high_data;

            clock_gate u_gate_high (
                .clk         (clk),
                .enable      (tag_valid[5] || clear_write),
                .test_enable (test_mode),
                .gclk        (clk_high)
            );

            // The next site's first half is loaded at the end of r + 6, before
            // this site is written in r + 7. The first half therefore waits a
            // cycle, and the whole word is loaded with the second half.
            always @(posedge clk_low) begin
                first_result <= unit_result;
            end

            always @(posedge clk_high) begin
                low_data <= clear_write ? {(8*UNITS){1'b0}} : first_result;
                high_data <= clear_write ? {(8*HIGH){1'b0}} : unit_result[8*HIGH-1:0];
                write_stamp <= clear_write ? 16'd0 : tag_stamp[5];
            end

            assign write_data = {write_stamp, high_data, low_data};
        end else begin : one_pass_write
            always @(posedge clk_low) begin
                low_data <= clear_write ? {(8*UNITS){1'b0}} : unit_result;
                write_stamp <= clear_write ? 16'd0 : tag_stamp[4];
            end

            assign write_data = {write_stamp, low_data};
        end
    endgenerate

endmodule
