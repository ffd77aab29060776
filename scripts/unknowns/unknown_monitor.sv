// ----------------------------------------------------------------------------
// unknown_monitor.sv  Unknown values at partition ports and top outputs
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

// ============================================================================
// One partition's ports
// ============================================================================
// Data is judged only beside its valid, because the data registers hold no
// reset.
module partition_ports (
  input wire        clk,
  input wire        armed,
  input wire        event_valid,
  input wire [31:0] event_data,
  input wire        time_valid,
  input wire [15:0] time_stamp,
  input wire        event_dequeue,
  input wire        readout_valid,
  input wire [11:0] readout_addr,
  input wire        readout_data_valid,
  input wire [63:0] readout_data,
  input wire        readout_frame_ready,
  input wire        readout_frame_done,
  input wire        readout_credit,
  input wire        bist_en,
  input wire        bist_clear,
  input wire [3:0]  bist_fail
);
  int    unknowns;
  string name;

  // Icarus 13 gave $isunknown true on known port values, so the reduction
  // is used instead.
  function automatic bit unknown(input logic [127:0] value);
    return (^value) === 1'bx;
  endfunction

  initial begin
    unknowns = 0;
    name     = "";
  end

  task automatic report(input string port, input logic [63:0] value);
    unknowns = unknowns + 1;
    if (unknowns <= 20)
      $display("[%0t] UNKNOWN %s.%s = %h", $realtime, name, port, value);
  endtask

  always @(negedge clk) begin
    if (armed) begin
      if (unknown({event_valid, time_valid, readout_valid, readout_frame_done, bist_en, bist_clear}))
        report("input controls", {event_valid, time_valid, readout_valid, readout_frame_done, bist_en, bist_clear});
      if (unknown({event_dequeue, readout_data_valid, readout_frame_ready, readout_credit, bist_fail}))
        report("output controls", {event_dequeue, readout_data_valid, readout_frame_ready, readout_credit, bist_fail});
      if (event_valid === 1'b1 && unknown(event_data))
        report("event_data", event_data);
      if (time_valid === 1'b1 && unknown(time_stamp))
        report("time_stamp", time_stamp);
      if (readout_valid === 1'b1 && unknown(readout_addr))
        report("readout_addr", readout_addr);
      if (readout_data_valid === 1'b1 && unknown(readout_data))
        report("readout_data", readout_data);
    end
  end
endmodule

// ============================================================================
// The four partitions and the top's outputs
// ============================================================================
// Checks start once rst_n has been high for 20 cycles after power-up, and go
// on through every later reset.
module unknown_monitor;
  logic armed;
  int   released;
  int   unknowns;

  function automatic bit unknown(input logic [127:0] value);
    return (^value) === 1'bx;
  endfunction

  initial begin
    armed    = 1'b0;
    released = 0;
    unknowns = 0;
    nw.name  = "u_quadrant_nw";
    ne.name  = "u_quadrant_ne";
    sw.name  = "u_quadrant_sw";
    se.name  = "u_quadrant_se";
  end

  always @(posedge sparse_conv_tb.clk) begin
    if (sparse_conv_tb.rst_n === 1'b1 && !armed) begin
      released = released + 1;
      if (released == 20)
        armed = 1'b1;
    end
  end

  task automatic report(input string port, input logic [127:0] value);
    unknowns = unknowns + 1;
    if (unknowns <= 20)
      $display("[%0t] UNKNOWN %s = %h", $realtime, port, value);
  endtask

  always @(negedge sparse_conv_tb.clk) begin
    if (armed) begin
      if (unknown(sparse_conv_tb.feature_valid))
        report("feature_valid", sparse_conv_tb.feature_valid);
      if (sparse_conv_tb.feature_valid === 1'b1
          && unknown({sparse_conv_tb.feature_last, sparse_conv_tb.feature_data}))
        report("feature_data and feature_last", {sparse_conv_tb.feature_last, sparse_conv_tb.feature_data});
      if (unknown(sparse_conv_tb.frame_out))
        report("frame_out", sparse_conv_tb.frame_out);
    end
  end

  always @(negedge sparse_conv_tb.rclk) begin
    if (armed && unknown(sparse_conv_tb.event_ready))
      report("event_ready", sparse_conv_tb.event_ready);
  end

  // +spoil shows one unknown to the checks between two edges, where the
  // design does not sample it.
  initial begin
    if ($test$plusargs("spoil")) begin
      wait (armed);
      repeat (1000) @(posedge sparse_conv_tb.clk);
      #(sparse_conv_tb.clk_period / 2.0 - 0.1);
      force sparse_conv_tb.dut.u_quadrant_se.event_dequeue = 1'bx;
      #0.2;
      release sparse_conv_tb.dut.u_quadrant_se.event_dequeue;
      $display("[%0t] SPOIL: u_quadrant_se.event_dequeue was unknown for 0.2 ns", $realtime);
    end
  end

  final begin
    int total;
    total = unknowns + nw.unknowns + ne.unknowns + sw.unknowns + se.unknowns;
    $display("UNKNOWNS %0d at the partition ports and top outputs (%0d at the outputs)", total, unknowns);
    if (!armed)
      $display("UNKNOWNS FAIL: rst_n was never released");
    else if (total != 0)
      $display("UNKNOWNS FAIL");
    else
      $display("UNKNOWNS PASS");
  end

  partition_ports nw (
    .clk                 (sparse_conv_tb.clk),
    .armed               (armed),
    .event_valid         (sparse_conv_tb.dut.u_quadrant_nw.event_valid),
    .event_data          (sparse_conv_tb.dut.u_quadrant_nw.event_data),
    .time_valid          (sparse_conv_tb.dut.u_quadrant_nw.time_valid),
    .time_stamp          (sparse_conv_tb.dut.u_quadrant_nw.time_stamp),
    .event_dequeue       (sparse_conv_tb.dut.u_quadrant_nw.event_dequeue),
    .readout_valid       (sparse_conv_tb.dut.u_quadrant_nw.readout_valid),
    .readout_addr        (sparse_conv_tb.dut.u_quadrant_nw.readout_addr),
    .readout_data_valid  (sparse_conv_tb.dut.u_quadrant_nw.readout_data_valid),
    .readout_data        (sparse_conv_tb.dut.u_quadrant_nw.readout_data),
    .readout_frame_ready (sparse_conv_tb.dut.u_quadrant_nw.readout_frame_ready),
    .readout_frame_done  (sparse_conv_tb.dut.u_quadrant_nw.readout_frame_done),
    .readout_credit      (sparse_conv_tb.dut.u_quadrant_nw.readout_credit),
    .bist_en             (sparse_conv_tb.dut.u_quadrant_nw.bist_en),
    .bist_clear          (sparse_conv_tb.dut.u_quadrant_nw.bist_clear),
    .bist_fail           (sparse_conv_tb.dut.u_quadrant_nw.bist_fail)
  );

  partition_ports ne (
    .clk                 (sparse_conv_tb.clk),
    .armed               (armed),
    .event_valid         (sparse_conv_tb.dut.u_quadrant_ne.event_valid),
    .event_data          (sparse_conv_tb.dut.u_quadrant_ne.event_data),
    .time_valid          (sparse_conv_tb.dut.u_quadrant_ne.time_valid),
    .time_stamp          (sparse_conv_tb.dut.u_quadrant_ne.time_stamp),
    .event_dequeue       (sparse_conv_tb.dut.u_quadrant_ne.event_dequeue),
    .readout_valid       (sparse_conv_tb.dut.u_quadrant_ne.readout_valid),
    .readout_addr        (sparse_conv_tb.dut.u_quadrant_ne.readout_addr),
    .readout_data_valid  (sparse_conv_tb.dut.u_quadrant_ne.readout_data_valid),
    .readout_data        (sparse_conv_tb.dut.u_quadrant_ne.readout_data),
    .readout_frame_ready (sparse_conv_tb.dut.u_quadrant_ne.readout_frame_ready),
    .readout_frame_done  (sparse_conv_tb.dut.u_quadrant_ne.readout_frame_done),
    .readout_credit      (sparse_conv_tb.dut.u_quadrant_ne.readout_credit),
    .bist_en             (sparse_conv_tb.dut.u_quadrant_ne.bist_en),
    .bist_clear          (sparse_conv_tb.dut.u_quadrant_ne.bist_clear),
    .bist_fail           (sparse_conv_tb.dut.u_quadrant_ne.bist_fail)
  );

  partition_ports sw (
    .clk                 (sparse_conv_tb.clk),
    .armed               (armed),
    .event_valid         (sparse_conv_tb.dut.u_quadrant_sw.event_valid),
    .event_data          (sparse_conv_tb.dut.u_quadrant_sw.event_data),
    .time_valid          (sparse_conv_tb.dut.u_quadrant_sw.time_valid),
    .time_stamp          (sparse_conv_tb.dut.u_quadrant_sw.time_stamp),
    .event_dequeue       (sparse_conv_tb.dut.u_quadrant_sw.event_dequeue),
    .readout_valid       (sparse_conv_tb.dut.u_quadrant_sw.readout_valid),
    .readout_addr        (sparse_conv_tb.dut.u_quadrant_sw.readout_addr),
    .readout_data_valid  (sparse_conv_tb.dut.u_quadrant_sw.readout_data_valid),
    .readout_data        (sparse_conv_tb.dut.u_quadrant_sw.readout_data),
    .readout_frame_ready (sparse_conv_tb.dut.u_quadrant_sw.readout_frame_ready),
    .readout_frame_done  (sparse_conv_tb.dut.u_quadrant_sw.readout_frame_done),
    .readout_credit      (sparse_conv_tb.dut.u_quadrant_sw.readout_credit),
    .bist_en             (sparse_conv_tb.dut.u_quadrant_sw.bist_en),
    .bist_clear          (sparse_conv_tb.dut.u_quadrant_sw.bist_clear),
    .bist_fail           (sparse_conv_tb.dut.u_quadrant_sw.bist_fail)
  );

  partition_ports se (
    .clk                 (sparse_conv_tb.clk),
    .armed               (armed),
    .event_valid         (sparse_conv_tb.dut.u_quadrant_se.event_valid),
    .event_data          (sparse_conv_tb.dut.u_quadrant_se.event_data),
    .time_valid          (sparse_conv_tb.dut.u_quadrant_se.time_valid),
    .time_stamp          (sparse_conv_tb.dut.u_quadrant_se.time_stamp),
    .event_dequeue       (sparse_conv_tb.dut.u_quadrant_se.event_dequeue),
    .readout_valid       (sparse_conv_tb.dut.u_quadrant_se.readout_valid),
    .readout_addr        (sparse_conv_tb.dut.u_quadrant_se.readout_addr),
    .readout_data_valid  (sparse_conv_tb.dut.u_quadrant_se.readout_data_valid),
    .readout_data        (sparse_conv_tb.dut.u_quadrant_se.readout_data),
    .readout_frame_ready (sparse_conv_tb.dut.u_quadrant_se.readout_frame_ready),
    .readout_frame_done  (sparse_conv_tb.dut.u_quadrant_se.readout_frame_done),
    .readout_credit      (sparse_conv_tb.dut.u_quadrant_se.readout_credit),
    .bist_en             (sparse_conv_tb.dut.u_quadrant_se.bist_en),
    .bist_clear          (sparse_conv_tb.dut.u_quadrant_se.bist_clear),
    .bist_fail           (sparse_conv_tb.dut.u_quadrant_se.bist_fail)
  );
endmodule
