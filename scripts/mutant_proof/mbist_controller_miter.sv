// ============================================================================
// mbist_controller_miter.sv
// Original and mutant MBIST controller on shared inputs
// ============================================================================

module mbist_controller_miter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [2:0]  inject,
    input  wire [15:0] part_bist_fail,
    input  wire [31:0] fifo_rdata,
    input  wire [63:0] buffer_rdata
);

    localparam [2:0] STATE_IDLE = 3'd0;
    localparam [2:0] STATE_STOP = 3'd5;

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
    end

    // ------------------------------------------------------------------------
    // Original and mutant
    // ------------------------------------------------------------------------

    wire [64:0] original_state;
    wire [64:0] mutant_state;
    wire [52:0] original_outputs;
    wire [52:0] mutant_outputs;

    mbist_controller_original u_original (
        .clk             (clk),
        .rst_n           (rst_n),
        .probe_state     (original_state),
        .start           (start),
        .inject          (inject),
        .done            (original_outputs[0]),
        .fail            (original_outputs[1]),
        .fail_flags      (original_outputs[19:2]),
        .bist_en_q       (original_outputs[20]),
        .part_bist_wen   (original_outputs[21]),
        .part_bist_ren   (original_outputs[22]),
        .part_bist_addr  (original_outputs[32:23]),
        .part_bist_data  (original_outputs[36:33]),
        .part_bist_clear (original_outputs[37]),
        .part_bist_fail  (part_bist_fail),
        .fifo_write      (original_outputs[38]),
        .fifo_read       (original_outputs[39]),
        .fifo_rdata      (fifo_rdata),
        .buffer_access   (original_outputs[40]),
        .buffer_rdata    (buffer_rdata),
        .op_addr         (original_outputs[49:41]),
        .op_write        (original_outputs[50]),
        .op_read         (original_outputs[51]),
        .op_data         (original_outputs[52])
    );

    mbist_controller_mutant u_mutant (
        .clk             (clk),
        .rst_n           (rst_n),
        .probe_state     (mutant_state),
        .start           (start),
        .inject          (inject),
        .done            (mutant_outputs[0]),
        .fail            (mutant_outputs[1]),
        .fail_flags      (mutant_outputs[19:2]),
        .bist_en_q       (mutant_outputs[20]),
        .part_bist_wen   (mutant_outputs[21]),
        .part_bist_ren   (mutant_outputs[22]),
        .part_bist_addr  (mutant_outputs[32:23]),
        .part_bist_data  (mutant_outputs[36:33]),
        .part_bist_clear (mutant_outputs[37]),
        .part_bist_fail  (part_bist_fail),
        .fifo_write      (mutant_outputs[38]),
        .fifo_read       (mutant_outputs[39]),
        .fifo_rdata      (fifo_rdata),
        .buffer_access   (mutant_outputs[40]),
        .buffer_rdata    (buffer_rdata),
        .op_addr         (mutant_outputs[49:41]),
        .op_write        (mutant_outputs[50]),
        .op_read         (mutant_outputs[51]),
        .op_data         (mutant_outputs[52])
    );

    // ------------------------------------------------------------------------
    // Properties
    // ------------------------------------------------------------------------

    // Address outputs are part_bist_addr and op_addr, the rest are controls
    // and data. Every enable counts as an access, also one that reaches a
    // macro only while bist_en_q is high.
    wire [52:0] address_bits = {3'b000, {9{1'b1}}, 8'd0, {10{1'b1}}, 23'd0};
    wire        access;

    assign access = original_outputs[21] || original_outputs[22] || original_outputs[38]
                    || original_outputs[39] || original_outputs[40] || original_outputs[50]
                    || original_outputs[51];

    // Probe order is state, address, addr_q, then the rest
    wire [2:0] state = original_state[64:62];
    wire [9:0] original_address = original_state[61:52];
    wire [9:0] mutant_address = mutant_state[61:52];
    wire [8:0] original_addr_q = original_state[51:43];
    wire [8:0] mutant_addr_q = mutant_state[51:43];

    always @(*) begin
        if (!first_cycle) begin
            equal_controls: assert ((original_outputs & ~address_bits) == (mutant_outputs & ~address_bits));
            equal_addresses_at_access: assert (!access || (original_outputs == mutant_outputs));
            equal_state: assert (original_state[64:62] == mutant_state[64:62]
                                 && original_state[42:0] == mutant_state[42:0]);
`ifndef NO_INVARIANT
            // The addresses differ only in the cycle after a stop from the
            // done state, and in the registered copies one cycle later.
            idle_address: assert (state != STATE_IDLE || original_address == 10'd0);
            stop_address: assert (original_address == mutant_address
                                  || (state == STATE_STOP && mutant_address == 10'd0));
            idle_addr_q: assert (original_addr_q == mutant_addr_q
                                 || (state == STATE_IDLE && mutant_addr_q == 9'd0 && !access));
`endif
        end
    end

endmodule
