// Simulation model of the ECP5 dynamic clock select.
`timescale 1ps / 1ps
`default_nettype none
/* verilator lint_off BLKSEQ */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off MULTIDRIVEN */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off INITIALDLY */
/* verilator lint_off ZERODLY */

module DCSC #(
  parameter DCSMODE = "POS"
) (
  input  wire CLK1,
  input  wire CLK0,
  input  wire SEL1,
  input  wire SEL0,
  input  wire MODESEL,
  output wire DCSOUT
);

`ifndef SYNTHESIS

  // GLITCHLESS PATH
  logic use0 = 1'b0;
  logic use1 = 1'b0;

  always @(negedge CLK0)
    use0 <= SEL0 && !SEL1 && !use1;

  always @(negedge CLK1)
    use1 <= SEL1 && !use0;

  // MODESEL high bypasses the switch logic and muxes directly
  assign DCSOUT = MODESEL ? (SEL1 ? CLK1 : (SEL0 ? CLK0 : 1'b0))
                          : ((CLK0 && use0) || (CLK1 && use1));

`endif

endmodule

`default_nettype wire
