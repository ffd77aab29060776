// ============================================================================
// quadrant_lane_miter.sv
// Original and mutant lane on shared inputs and bank contents
// ============================================================================

module quadrant_lane_miter #(
    // The quadrant instantiates its lanes with three channel units
    parameter CHANNEL_UNITS = 3
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        macro_disable,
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
    input  wire [47:0] weight,
    input  wire        bist_en,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [9:0]  bist_addr,
    input  wire [63:0] bist_din,
    input  wire [63:0] stored_word
);

    // ------------------------------------------------------------------------
    // Clock and inputs
    // ------------------------------------------------------------------------

    // The clock toggles in every step, and the inputs change only with its
    // rising edge.
    wire [267:0] inputs = {rst_n, test_mode, macro_disable, read_valid, read_update,
                           read_address, read_offset, read_event, read_polarity, read_stamp,
                           read_round, clear_write, clear_address, half_life, weight, bist_en,
                           bist_men, bist_wen, bist_ren, bist_addr, bist_din, stored_word};

    reg         last_clk = 1'b0;
    reg [267:0] last_inputs;

    always @($global_clock) begin
        last_clk <= clk;
        last_inputs <= inputs;
    end

    always @(*) begin
        assume (clk != last_clk);
        if (!clk) begin
            assume (inputs == last_inputs);
        end
    end

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    reg first_cycle = 1'b1;

    always @(posedge clk) begin
        first_cycle <= 1'b0;
    end

    always @(*) begin
        if (first_cycle) begin
            assume (!rst_n);
        end
`ifndef FREE_TEST_MODE
        // The func and mbist modes. In scan capture the clock gates are
        // forced on and sample read_data in every cycle, and in scan shift
        // the macros are disabled and read_data holds.
        assume (!test_mode && !macro_disable);
`endif
    end

    // ------------------------------------------------------------------------
    // Modes
    // ------------------------------------------------------------------------

    // A request is a read or a clear from the issue unit. The BIST enable
    // changes only after ten cycles without one, longer than a write-back
    // and the read data register together, and no request comes while it
    // is high.
    localparam [3:0] QUIET_CYCLES = 4'd10;

    wire      request = read_valid || clear_write;
    reg [3:0] quiet_count;
    reg       last_bist_en;

    always @(posedge clk) begin
        last_bist_en <= bist_en;
        if (request) begin
            quiet_count <= 4'd0;
        end else if (quiet_count != QUIET_CYCLES) begin
            quiet_count <= quiet_count + 4'd1;
        end
    end

`ifndef FREE_BIST
    always @(*) begin
        if (!first_cycle) begin
            assume (!bist_en || !request);
            assume (bist_en == last_bist_en || quiet_count == QUIET_CYCLES);
        end
    end
`endif

    // ------------------------------------------------------------------------
    // Original and mutant
    // ------------------------------------------------------------------------

    wire [140:0] original_pins;
    wire [140:0] mutant_pins;
    wire [534:0] original_state;
    wire [534:0] mutant_state;
    wire [69:0]  original_outputs;
    wire [69:0]  mutant_outputs;

    quadrant_lane_original #(
        .CHANNEL_UNITS (CHANNEL_UNITS)
    ) u_original (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .macro_disable (macro_disable),
        .issue_cycle   (original_outputs[0]),
        .read_valid    (read_valid),
        .read_update   (read_update),
        .read_address  (read_address),
        .read_offset   (read_offset),
        .read_event    (read_event),
        .read_polarity (read_polarity),
        .read_stamp    (read_stamp),
        .read_round    (read_round),
        .clear_write   (clear_write),
        .clear_address (clear_address),
        .half_life     (half_life),
        .weight_select (original_outputs[5:1]),
        .weight        (weight),
        .read_data     (original_outputs[69:6]),
        .bist_en       (bist_en),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_ren      (bist_ren),
        .bist_addr     (bist_addr),
        .bist_din      (bist_din),
        .stored_word   (stored_word),
        .bank_pins     (original_pins),
        .probe_state   (original_state)
    );

    quadrant_lane_mutant #(
        .CHANNEL_UNITS (CHANNEL_UNITS)
    ) u_mutant (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .macro_disable (macro_disable),
        .issue_cycle   (mutant_outputs[0]),
        .read_valid    (read_valid),
        .read_update   (read_update),
        .read_address  (read_address),
        .read_offset   (read_offset),
        .read_event    (read_event),
        .read_polarity (read_polarity),
        .read_stamp    (read_stamp),
        .read_round    (read_round),
        .clear_write   (clear_write),
        .clear_address (clear_address),
        .half_life     (half_life),
        .weight_select (mutant_outputs[5:1]),
        .weight        (weight),
        .read_data     (mutant_outputs[69:6]),
        .bist_en       (bist_en),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_ren      (bist_ren),
        .bist_addr     (bist_addr),
        .bist_din      (bist_din),
        .stored_word   (stored_word),
        .bank_pins     (mutant_pins),
        .probe_state   (mutant_state)
    );

    // ------------------------------------------------------------------------
    // Reads
    // ------------------------------------------------------------------------

    // Pin order is MEN, WEN, REN, address, data in, bit mask. A read taken
    // at edge r is in the read data register from edge r + 1, which is when
    // the readout and the BIST comparator sample it.
    wire read_taken = original_pins[140] && !original_pins[139] && original_pins[138];
    reg  read_pending;
    reg  read_shown;

    always @(posedge clk) begin
        read_pending <= read_taken;
        read_shown <= read_pending;
    end

    // ------------------------------------------------------------------------
    // Properties
    // ------------------------------------------------------------------------

    wire [140:0] ren_bit = 141'd1 << 138;

    always @(*) begin
        if (!first_cycle) begin
            equal_pins: assert ((original_pins & ~ren_bit) == (mutant_pins & ~ren_bit));
            equal_controls: assert (original_outputs[5:0] == mutant_outputs[5:0]);
            equal_state: assert (original_state == mutant_state);
`ifdef STRICT
            equal_read_data: assert (original_outputs[69:6] == mutant_outputs[69:6]);
`else
            equal_read_data: assert (!read_shown || original_outputs[69:6] == mutant_outputs[69:6]);
`endif
        end
    end

endmodule
