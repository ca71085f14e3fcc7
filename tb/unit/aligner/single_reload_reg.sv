// One register behind the ports of tmr_reload_reg, for the weakened runs of the decoded-upset test.
`default_nettype none

module single_reload_reg #(
  parameter int           W    = 1,
  parameter logic [W-1:0] INIT = '0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         en,
  input  logic [W-1:0] d,
  output logic [W-1:0] q
);

  always @(posedge clk or posedge rst) begin
    if (rst)     q <= INIT;
    else if (en) q <= d;
  end

  // An upset of any copy hits the one register.
  /* verilator lint_off UNUSEDSIGNAL */
  task automatic upset(input int copy, input int index);
    q[index] = ~q[index];
  endtask
  /* verilator lint_on UNUSEDSIGNAL */

endmodule

`default_nettype wire
