// Reset asserted asynchronously and released on the clock of its domain, in three voted chains.
`default_nettype none

module reset_sync #(
  parameter int STAGES = 3
) (
  input  wire  clk,
  input  wire  arst,
  output logic rst
);

  // An upset chain bit would reset the whole domain for a few cycles, so the chain is kept three
  // times and voted. Each chain samples the release on its own, and the copies can release one
  // cycle apart, the same uncertainty as a single chain. The vote releases once.
  tmr_sync #(.W(1), .STAGES(STAGES), .INIT(1'b1)) chains (.clk, .rst(arst), .d(1'b0), .q(rst));

`ifdef BF_SIM
  // UPSET HOOK
  task automatic upset(input int copy, input int index);
    chains.upset(copy, index, 0);
  endtask
`endif

endmodule

`default_nettype wire
