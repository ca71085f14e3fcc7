// Simulation model of the ECP5 edge-clock bridge.
`timescale 1ps / 1ps
`default_nettype none

module ECLKBRIDGECS (
  input  wire CLK0,
  input  wire CLK1,
  input  wire SEL,
  output wire ECSOUT
);

`ifndef SYNTHESIS
  assign ECSOUT = SEL ? CLK1 : CLK0;
`endif

endmodule

`default_nettype wire
