// Simulation model of the ECP5 global clock buffer with clock enable.
`timescale 1ps / 1ps
`default_nettype none

module DCCA (
  input  wire CLKI,
  input  wire CE,
  output wire CLKO
);

`ifndef SYNTHESIS
  assign CLKO = CE && CLKI;
`endif

endmodule

`default_nettype wire
