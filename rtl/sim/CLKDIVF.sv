// Simulation model of the ECP5 edge-clock divider.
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

module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  wire CLKI,
  input  wire RST,
  input  wire ALIGNWD,
  output wire CDIVX
);

`ifndef SYNTHESIS

  logic divided = 1'b0;
  logic align_seen = 1'b0;

  initial
    if (DIV != "2.0")
      $fatal(1, "CLKDIVF model supports DIV \"2.0\" only");

  // A rising ALIGNWD holds the output for one extra CLKI period
  always @(posedge CLKI or posedge RST)
    if (RST) begin
      divided    <= 1'b0;
      align_seen <= 1'b0;
    end else begin
      align_seen <= ALIGNWD;
      if (!(ALIGNWD && !align_seen))
        divided <= ~divided;
    end

  assign CDIVX = divided;

`endif

endmodule

`default_nettype wire
