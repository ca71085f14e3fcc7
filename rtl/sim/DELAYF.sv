// Simulation model of the ECP5 input delay line.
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

module DELAYF #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter integer DEL_VALUE = 0
) (
  input  wire A,
  input  wire LOADN,
  input  wire MOVE,
  input  wire DIRECTION,
  output logic Z = 1'b0,
  output wire CFLAG
);

`ifndef SYNTHESIS

  localparam real TAP_PS = 25.0;
  localparam int  TAP_MAX = 127;

  int tap = DEL_VALUE;

  initial
    if (DEL_MODE != "USER_DEFINED")
      $display("DELAYF model: DEL_MODE %s is modelled as USER_DEFINED", DEL_MODE);

  // LOADN low returns the line to DEL_VALUE, a MOVE rising edge steps one tap
  always @(negedge LOADN)
    tap = DEL_VALUE;

  always @(posedge MOVE)
    if (LOADN) begin
      if (!DIRECTION && tap < TAP_MAX)
        tap = tap + 1;
      else if (DIRECTION && tap > 0)
        tap = tap - 1;
    end

  assign CFLAG = DIRECTION ? (tap == 0) : (tap == TAP_MAX);

  // transport delay so narrow pulses survive
  always @(A)
    Z <= #(TAP_PS * tap) A;

`endif

endmodule

`default_nettype wire
