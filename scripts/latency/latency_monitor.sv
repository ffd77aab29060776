// ----------------------------------------------------------------------------
// latency_monitor.sv  Last bank write after partition entry
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

package latency_results;
  int     measured     = 0;
  int     contended    = 0;
  int     unfinished   = 0;
  int     worst        = -1;
  string  worst_where  = "";
  int     histogram [64];
endpackage

// ============================================================================
// One partition, bound into quadrant
// ============================================================================
// An event is uncontended when the partition took no word, made no bank write
// and had no read request open in the QUIET_CYCLES before its entry, and from
// its entry to its last write every bank write goes to one of its own sites,
// once, and no read request is made or open. Words may enter behind it, but
// none of its sites may be written again within QUIET_CYCLES of its last
// write. Entry is the clk edge at which the partition's input register takes
// the word, and the last write the edge at which a bank takes its last site.
module partition_latency #(
  parameter int QUIET_CYCLES = 20,
  parameter int GIVE_UP      = 5000
) (
  input wire        clk,
  input wire        rst_n,
  input wire        event_valid,
  input wire [31:0] event_data,
  input wire        time_valid,
  input wire        readout_valid,
  input wire        readout_data_valid,
  input wire [3:0]  bank_write,
  input wire [39:0] bank_address
);
  import latency_results::*;

  int     limit;
  longint edge_count;
  longint last_busy;
  int     open_reads;
  string  name;

  // Event under watch, and its active sites
  bit     tracking;
  bit     settling;
  bit     disturbed;
  longint entry_edge;
  longint last_write_edge;
  int     entry_x;
  int     entry_y;
  int     site_count;
  int     written_count;
  int     site_bank    [9];
  int     site_address [9];
  bit     site_written [9];

  initial begin
    if (!$value$plusargs("latency_limit=%d", limit))
      limit = 20;
    name       = $sformatf("%m");
    edge_count = 0;
    last_busy  = -QUIET_CYCLES - 1;
    open_reads = 0;
    tracking   = 1'b0;
  end

  always @(posedge clk)
    edge_count = edge_count + 1;

  // Local coordinates run from -1 to 64, sent modulo 128
  function automatic int local_coordinate(input logic [6:0] value);
    return value >= 7'd96 ? int'(value) - 128 : int'(value);
  endfunction

  task automatic start(input longint edge_number, input logic [31:0] word);
    int site_x;
    int site_y;
    entry_edge    = edge_number;
    entry_x       = local_coordinate(word[30:24]);
    entry_y       = local_coordinate(word[23:17]);
    disturbed     = 1'b0;
    settling      = 1'b0;
    site_count    = 0;
    written_count = 0;
    for (int dy = -1; dy <= 1; dy++) begin
      for (int dx = -1; dx <= 1; dx++) begin
        site_x = entry_x + dx;
        site_y = entry_y + dy;
        if (site_x >= 0 && site_x < 64 && site_y >= 0 && site_y < 64) begin
          site_bank[site_count]    = (site_y % 2) * 2 + site_x % 2;
          site_address[site_count] = (site_y / 2) * 32 + site_x / 2;
          site_written[site_count] = 1'b0;
          site_count = site_count + 1;
        end
      end
    end
    tracking = site_count > 0;
  endtask

  task automatic finish();
    int latency;
    latency  = int'(last_write_edge - entry_edge);
    tracking = 1'b0;
    if (disturbed) begin
      contended = contended + 1;
      return;
    end
    measured = measured + 1;
    histogram[latency < 63 ? latency : 63] = histogram[latency < 63 ? latency : 63] + 1;
    if (latency > worst) begin
      worst       = latency;
      worst_where = $sformatf("%s, event at local (%0d, %0d) entering at edge %0d", name, entry_x, entry_y,
                              entry_edge);
    end
    assert (latency <= limit)
      else $error("%s: event at local (%0d, %0d) entered at edge %0d and wrote its last site %0d cycles later, limit %0d",
                  name, entry_x, entry_y, entry_edge, latency, limit);
  endtask

  // A write to one of the event's sites that was already written, up to
  // QUIET_CYCLES after the last, means that something else updated it too,
  // such as a refresh of the same 2x2 block issued ahead of the event.
  task automatic watch_write(input longint edge_number, input int bank, input int address);
    bit own;
    own = 1'b0;
    for (int site = 0; site < site_count; site++) begin
      if (site_bank[site] == bank && site_address[site] == address) begin
        own = 1'b1;
        if (site_written[site] || settling) begin
          disturbed = 1'b1;
        end else begin
          site_written[site] = 1'b1;
          written_count = written_count + 1;
        end
      end
    end
    if (!own && !settling)
      disturbed = 1'b1;
  endtask

  // Inputs are sampled between edges, and belong to the next edge.
  always @(negedge clk) begin
    longint next_edge;
    bit     busy;
    next_edge = edge_count + 1;
    busy      = event_valid || time_valid || bank_write != 4'd0 || readout_valid || open_reads != 0;

    if (!rst_n) begin
      tracking   = 1'b0;
      open_reads = 0;
    end else begin
      if (tracking) begin
        for (int bank = 0; bank < 4; bank++)
          if (bank_write[bank])
            watch_write(next_edge, bank, int'(bank_address[10 * bank +: 10]));
        if (!settling && (readout_valid || open_reads != 0))
          disturbed = 1'b1;
        if (!settling && written_count == site_count) begin
          settling        = 1'b1;
          last_write_edge = next_edge;
        end else if (settling && next_edge - last_write_edge >= QUIET_CYCLES) begin
          finish();
        end else if (!settling && next_edge - entry_edge > GIVE_UP) begin
          unfinished = unfinished + 1;
          tracking   = 1'b0;
          $error("%s: event at local (%0d, %0d) entered at edge %0d and left %0d of %0d sites unwritten after %0d cycles",
                 name, entry_x, entry_y, entry_edge, site_count - written_count, site_count, GIVE_UP);
        end
      end

      if (event_valid && !event_data[31]) begin
        if (!tracking && next_edge - last_busy > QUIET_CYCLES)
          start(next_edge, event_data);
        else
          contended = contended + 1;
      end

      open_reads = open_reads + (readout_valid ? 1 : 0) - (readout_data_valid ? 1 : 0);
    end
    if (busy)
      last_busy = next_edge;
  end

endmodule

// ============================================================================
// Summary, bound once into the testbench
// ============================================================================
module latency_summary;
  import latency_results::*;

  final begin
    string spread;
    spread = "";
    for (int latency = 0; latency < 64; latency++)
      if (histogram[latency] != 0)
        spread = {spread, $sformatf(" %0d:%0d", latency, histogram[latency])};
    $display("LATENCY uncontended %0d, contended or behind another word %0d, unfinished %0d", measured, contended,
             unfinished);
    $display("LATENCY cycles:events%s", spread);
    if (measured > 0) begin
      $display("LATENCY worst %0d cycles, %s", worst, worst_where);
      $display("FIGURE last_write_cycles %0d", worst);
    end
  end
endmodule

bind sparse_conv_tb latency_summary u_latency_summary ();

bind quadrant partition_latency u_latency (
  .clk                (clk),
  .rst_n              (rst_n),
  .event_valid        (event_valid),
  .event_data         (event_data),
  .time_valid         (time_valid),
  .readout_valid      (readout_valid),
  .readout_data_valid (readout_data_valid),
  .bank_write         ({lane[3].u_lane.u_bank.men && lane[3].u_lane.u_bank.wen,
                        lane[2].u_lane.u_bank.men && lane[2].u_lane.u_bank.wen,
                        lane[1].u_lane.u_bank.men && lane[1].u_lane.u_bank.wen,
                        lane[0].u_lane.u_bank.men && lane[0].u_lane.u_bank.wen}),
  .bank_address       ({lane[3].u_lane.u_bank.addr,
                        lane[2].u_lane.u_bank.addr,
                        lane[1].u_lane.u_bank.addr,
                        lane[0].u_lane.u_bank.addr})
);
