`timescale 1ns/1ps

// Behavioural stand-in for the kit's ICG cell, whose model Verilator cannot read. The latch is
// transparent while the clock is low, as in the cell.
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg open_latch;

  always_latch begin
    if (!CLK) open_latch = ENA | SE;
  end

  assign GCLK = CLK & open_latch;

endmodule
