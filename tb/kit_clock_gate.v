// ----------------------------------------------------------------------------
// kit_clock_gate.v  Kit clock gate as a latch, for own RTL runs
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

// The kit's own model drives its latch through the delayed nets of its timing
// checks, which Verilator leaves undriven.
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);
  reg enable;

  always_latch begin
    if (!CLK)
      enable = GATE || SCE;
  end

  assign GCLK = CLK && enable;
endmodule
