// ============================================================================
// quadrant_scoreboard.v
// Footprints of updates still in flight
// ============================================================================

module quadrant_scoreboard #(
    parameter ENTRIES = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [23:0] query_box,
    input  wire        insert,
    input  wire [4:0]  insert_count,
    output wire        conflict,
    output wire        full,
    output wire        empty
);

    // Box layout: {y high, y low, x high, x low}, six bits each, clipped to
    // local sites. Each entry counts down to the cycle after its last write.
    reg  [4:0]         remaining [0:ENTRIES-1];
    reg  [23:0]        footprint [0:ENTRIES-1];
    wire [ENTRIES-1:0] busy;
    wire [ENTRIES-1:0] overlap;
    wire [ENTRIES-1:0] free_slot;

    genvar entry;

    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : slot
            wire [5:0] x_low;
            wire [5:0] x_high;
            wire [5:0] y_low;
            wire [5:0] y_high;
            wire       x_overlap;
            wire       y_overlap;

            assign x_low = footprint[entry][5:0];
            assign x_high = footprint[entry][11:6];
            assign y_low = footprint[entry][17:12];
            assign y_high = footprint[entry][23:18];
            assign x_overlap = (x_low <= query_box[11:6]) && (query_box[5:0] <= x_high);
            assign y_overlap = (y_low <= query_box[23:18]) && (query_box[17:12] <= y_high);
            assign busy[entry] = (remaining[entry] != 5'd0);
            assign overlap[entry] = busy[entry] && x_overlap && y_overlap;

            // First free entry takes the insert
            if (entry == 0) begin : first
                assign free_slot[entry] = !busy[entry];
            end else begin : later
                assign free_slot[entry] = !busy[entry] && (&busy[entry-1:0]);
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    remaining[entry] <= 5'd0;
                end else if (insert && free_slot[entry]) begin
                    remaining[entry] <= insert_count;
                end else if (busy[entry]) begin
                    remaining[entry] <= remaining[entry] - 5'd1;
                end
            end

            always @(posedge clk) begin
                if (insert && free_slot[entry]) begin
                    footprint[entry] <= query_box;
                end
            end
        end
    endgenerate

    assign conflict = |overlap;
    assign full = &busy;
    assign empty = !(|busy);

endmodule
