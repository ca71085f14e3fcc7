// Reset asserted asynchronously and released on the clock of its domain.
`default_nettype none

module reset_sync #(
  parameter int STAGES = 3
) (
  input  wire  clk,
  input  wire  arst,
  output logic rst
);

  (* async_reg = "true" *) logic [STAGES-1:0] chain;

  always_ff @(posedge clk or posedge arst)
    if (arst)
      chain <= '1;
    else
      chain <= {chain[STAGES-2:0], 1'b0};

  assign rst = chain[STAGES-1];

endmodule

`default_nettype wire
