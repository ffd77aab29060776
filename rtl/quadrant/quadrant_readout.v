// ============================================================================
// quadrant_readout.v
// Read request queue and response registers
// ============================================================================

module quadrant_readout (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         readout_valid,
    input  wire [11:0]  readout_addr,
    input  wire         readout_frame_done,
    output reg          frame_done,
    output wire         head_valid,
    output wire [1:0]   head_bank,
    output wire [9:0]   head_address,
    output wire         overdue,
    input  wire         take,
    input  wire [255:0] bank_data,
    output reg          readout_data_valid,
    output reg  [63:0]  readout_data,
    output reg          readout_credit
);

    localparam DEPTH = 4;

    // A request has already waited two cycles when it enters the queue
    // (input register and enqueue), and after 64 it takes a slot of its own.
    localparam [6:0] ENTRY_AGE = 7'd2;
    localparam [6:0] OVERDUE_AGE = 7'd64;

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------

    reg        request_valid;
    reg [11:0] request_address;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
            frame_done <= 1'b0;
        end else begin
            request_valid <= readout_valid;
            frame_done <= readout_frame_done;
        end
    end

    always @(posedge clk) begin
        request_address <= readout_addr;
    end

    // ------------------------------------------------------------------------
    // Request queue
    // ------------------------------------------------------------------------

    reg  [1:0]  write_pointer;
    reg  [1:0]  read_pointer;
    reg  [2:0]  count;
    wire [11:0] entry_address [0:DEPTH-1];
    wire [6:0]  entry_age [0:DEPTH-1];
    wire        accept;
    wire [11:0] head_site;

    assign accept = request_valid && (count != DEPTH);
    assign head_valid = (count != 3'd0);
    assign head_site = entry_address[read_pointer];
    assign head_bank = {head_site[6], head_site[0]};
    assign head_address = {head_site[11:7], head_site[5:1]};
    assign overdue = head_valid && (entry_age[read_pointer] >= OVERDUE_AGE);

    genvar entry;

    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : slot
            wire       write_entry;
            wire       clk_entry;
            reg [11:0] site;
            reg [6:0]  age;

            assign write_entry = accept && (write_pointer == entry);

            clock_gate u_gate (
                .clk         (clk),
                .enable      (write_entry),
                .test_enable (test_mode),
                .gclk        (clk_entry)
            );

            always @(posedge clk_entry) begin
                site <= request_address;
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    age <= 7'd0;
                end else if (write_entry) begin
                    age <= ENTRY_AGE;
                end else if (age < OVERDUE_AGE) begin
                    age <= age + 7'd1;
                end
            end

            assign entry_address[entry] = site;
            assign entry_age[entry] = age;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            count <= 3'd0;
        end else begin
            if (accept) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (take) begin
                read_pointer <= read_pointer + 2'd1;
            end
            if (accept && !take) begin
                count <= count + 3'd1;
            end else if (take && !accept) begin
                count <= count - 3'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Response
    // ------------------------------------------------------------------------

    // The bank is read in the cycle after take and its read data register is
    // valid two cycles later.
    reg       response_valid [0:2];
    reg [1:0] response_bank [0:2];
    wire      clk_response;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            response_valid[0] <= 1'b0;
            response_valid[1] <= 1'b0;
            response_valid[2] <= 1'b0;
        end else begin
            response_valid[0] <= take;
            response_valid[1] <= response_valid[0];
            response_valid[2] <= response_valid[1];
        end
    end

    // Port registers
    // The two ports carry equal values. Each keeps its own flop, so that each
    // port is a net of its own across the partition boundary.
    (* keep *)
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            readout_data_valid <= 1'b0;
        end else begin
            readout_data_valid <= response_valid[2];
        end
    end

    (* keep *)
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            readout_credit <= 1'b0;
        end else begin
            readout_credit <= response_valid[2];
        end
    end

    always @(posedge clk) begin
        response_bank[0] <= head_bank;
        response_bank[1] <= response_bank[0];
        response_bank[2] <= response_bank[1];
    end

    clock_gate u_gate_response (
        .clk         (clk),
        .enable      (response_valid[2]),
        .test_enable (test_mode),
        .gclk        (clk_response)
    );

    always @(posedge clk_response) begin
        readout_data <= bank_data[64*response_bank[2] +: 64];
    end

endmodule
