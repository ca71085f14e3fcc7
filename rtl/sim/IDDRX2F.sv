// Simulation model of the ECP5 4:1 input gearbox.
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

module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  wire D,
  input  wire SCLK,
  input  wire ECLK,
  input  wire RST,
  input  wire ALIGNWD,
  output logic Q3 = 1'b0,
  output logic Q2 = 1'b0,
  output logic Q1 = 1'b0,
  output logic Q0 = 1'b0
);

`ifndef SYNTHESIS

  // HISTORY, newest bit at index 0
  logic [7:0] history = '0;
  logic [1:0] slip = '0;
  logic       align_seen = 1'b0;

  always @(posedge ECLK or negedge ECLK)
    history <= {history[6:0], D};

  // Each rising ALIGNWD moves the word boundary one bit earlier in time
  always @(posedge SCLK or posedge RST)
    if (RST) begin
      slip       <= '0;
      align_seen <= 1'b0;
      {Q0, Q1, Q2, Q3} <= '0;
    end else begin
      align_seen <= ALIGNWD;
      if (ALIGNWD && !align_seen)
        slip <= slip + 2'd1;
      Q0 <= history[3 + slip];
      Q1 <= history[2 + slip];
      Q2 <= history[1 + slip];
      Q3 <= history[0 + slip];
    end

`endif

endmodule

`default_nettype wire
