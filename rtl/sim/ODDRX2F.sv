// Simulation model of the ECP5 4:1 output gearbox.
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

module ODDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  wire SCLK,
  input  wire ECLK,
  input  wire RST,
  input  wire D3,
  input  wire D2,
  input  wire D1,
  input  wire D0,
  output logic Q = 1'b0
);

`ifndef SYNTHESIS

  logic [3:0] held = '0;
  logic [3:0] sending = '0;
  logic       sclk_high = 1'b0;

  always @(posedge SCLK or posedge RST)
    if (RST)
      held <= '0;
    else
      held <= {D3, D2, D1, D0};

  // SCLK is sampled on the falling edge, so a low level at a rising edge marks the word start
  always @(posedge ECLK or negedge ECLK or posedge RST)
    if (RST) begin
      sending <= '0;
      Q       <= 1'b0;
    end else if (ECLK) begin
      if (!sclk_high) begin
        sending <= held;
        Q       <= held[0];
      end else
        Q <= sending[2];
    end else begin
      Q         <= sclk_high ? sending[3] : sending[1];
      sclk_high <= SCLK;
    end

`endif

endmodule

`default_nettype wire
