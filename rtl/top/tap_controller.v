// ============================================================================
// tap_controller.v
// IEEE 1149.1 test access port
// ============================================================================

module tap_controller (
    input  wire        tck,
    input  wire        trst_n,
    input  wire        tms,
    input  wire        tdi,
    output reg         tdo,
    output reg         tdo_en,

    // Instruction outputs
    output wire        test_mode,
    output reg         mbist_start,
    output reg  [2:0]  mbist_inject,

    // MBIST status, core clock domain
    input  wire        mbist_done,
    input  wire        mbist_fail,
    input  wire [17:0] mbist_flags
);

    // ========================================================================
    // Codes
    // ========================================================================

    localparam [3:0] TEST_LOGIC_RESET = 4'hF;
    localparam [3:0] RUN_TEST_IDLE    = 4'hC;
    localparam [3:0] SELECT_DR        = 4'h7;
    localparam [3:0] CAPTURE_DR       = 4'h6;
    localparam [3:0] SHIFT_DR         = 4'h2;
    localparam [3:0] EXIT1_DR         = 4'h1;
    localparam [3:0] PAUSE_DR         = 4'h3;
    localparam [3:0] EXIT2_DR         = 4'h0;
    localparam [3:0] UPDATE_DR        = 4'h5;
    localparam [3:0] SELECT_IR        = 4'h4;
    localparam [3:0] CAPTURE_IR       = 4'hE;
    localparam [3:0] SHIFT_IR         = 4'hA;
    localparam [3:0] EXIT1_IR         = 4'h9;
    localparam [3:0] PAUSE_IR         = 4'hB;
    localparam [3:0] EXIT2_IR         = 4'h8;
    localparam [3:0] UPDATE_IR        = 4'hD;

    localparam [3:0]  INSTRUCTION_IDCODE = 4'b0001;
    localparam [3:0]  INSTRUCTION_SCAN   = 4'b0010;
    localparam [3:0]  INSTRUCTION_MBIST  = 4'b0011;
    localparam [31:0] IDCODE             = 32'h15CE0001;

    // Keep every TAP flop off the scan chains, because SCAN holds test_mode
    // from these flops while the chains shift.
    reg  [3:0]  state;
    reg  [3:0]  next_state;
    reg  [3:0]  instruction_shift;
    reg  [3:0]  instruction;
    reg  [31:0] data_shift;
    reg         test_mode_q;
    wire        done_sync;
    wire        fail_sync;

    // ========================================================================
    // State machine
    // ========================================================================

    always @(*) begin
        case (state)
            TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
            default:          next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
        endcase
    end

    // trst_n acts on the TAP directly, as IEEE 1149.1 asks, so the first tck
    // after its release already moves the state machine.
    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= next_state;
        end
    end

    // ========================================================================
    // Instruction register
    // ========================================================================

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            instruction_shift <= 4'b0001;
        end else if (state == CAPTURE_IR) begin
            instruction_shift <= 4'b0001;
        end else if (state == SHIFT_IR) begin
            instruction_shift <= {tdi, instruction_shift[3:1]};
        end
    end

    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            instruction <= INSTRUCTION_IDCODE;
            test_mode_q <= 1'b0;
        end else if (state == TEST_LOGIC_RESET) begin
            instruction <= INSTRUCTION_IDCODE;
            test_mode_q <= 1'b0;
        end else if (state == UPDATE_IR) begin
            instruction <= instruction_shift;
            test_mode_q <= (instruction_shift == INSTRUCTION_SCAN);
        end
    end

    assign test_mode = test_mode_q;

    // ========================================================================
    // Data registers
    // ========================================================================

    sync_2ff u_done_sync (
        .clk   (tck),
        .rst_n (trst_n),
        .d     (mbist_done),
        .q     (done_sync)
    );

    sync_2ff u_fail_sync (
        .clk   (tck),
        .rst_n (trst_n),
        .d     (mbist_fail),
        .q     (fail_sync)
    );

    // The fail flags are held from done until start falls, so they are
    // taken only while done is seen with start still high.
    wire        finished     = done_sync && mbist_start;
    wire [23:0] mbist_status = {mbist_inject, finished ? mbist_flags : 18'd0, finished && fail_sync, finished, mbist_start};

    wire select_idcode = (instruction == INSTRUCTION_IDCODE);
    wire select_mbist  = (instruction == INSTRUCTION_MBIST);

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            data_shift <= 32'd0;
        end else if (state == CAPTURE_DR) begin
            if (select_idcode) begin
                data_shift <= IDCODE;
            end else if (select_mbist) begin
                data_shift <= {8'd0, mbist_status};
            end else begin
                data_shift <= 32'd0;
            end
        end else if (state == SHIFT_DR) begin
            if (select_idcode) begin
                data_shift <= {tdi, data_shift[31:1]};
            end else if (select_mbist) begin
                data_shift <= {8'd0, tdi, data_shift[23:1]};
            end else begin
                data_shift <= {31'd0, tdi};
            end
        end
    end

    // MBIST control
    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            mbist_start  <= 1'b0;
            mbist_inject <= 3'd0;
        end else if (state == TEST_LOGIC_RESET) begin
            mbist_start  <= 1'b0;
            mbist_inject <= 3'd0;
        end else if ((state == UPDATE_DR) && select_mbist) begin
            mbist_start  <= data_shift[0];
            mbist_inject <= data_shift[23:21];
        end
    end

    // ========================================================================
    // Test data out
    // ========================================================================

    // tdo_en is high while data is shifted, in Shift-IR and Shift-DR, and
    // changes on the falling edge with tdo, so the chip's TDO pad drives only
    // then (IEEE 1149.1, the TDO rules).
    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tdo_en <= 1'b0;
        end else begin
            tdo_en <= (state == SHIFT_IR) || (state == SHIFT_DR);
        end
    end

    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tdo <= 1'b0;
        end else if (state == SHIFT_IR) begin
            tdo <= instruction_shift[0];
        end else if (state == SHIFT_DR) begin
            tdo <= data_shift[0];
        end else begin
            tdo <= 1'b0;
        end
    end

endmodule
