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
  (* async_reg = "true", keep *) logic [STAGES-1:0] chain_a;
  (* async_reg = "true", keep *) logic [STAGES-1:0] chain_b;
  (* async_reg = "true", keep *) logic [STAGES-1:0] chain_c;

  (* keep *) always_ff @(posedge clk or posedge arst)
    if (arst) chain_a <= '1;
    else      chain_a <= {chain_a[STAGES-2:0], 1'b0};

  (* keep *) always_ff @(posedge clk or posedge arst)
    if (arst) chain_b <= '1;
    else      chain_b <= {chain_b[STAGES-2:0], 1'b0};

  (* keep *) always_ff @(posedge clk or posedge arst)
    if (arst) chain_c <= '1;
    else      chain_c <= {chain_c[STAGES-2:0], 1'b0};

  tmr_vote #(.W(1)) voter (.a(chain_a[STAGES-1]), .b(chain_b[STAGES-1]), .c(chain_c[STAGES-1]), .y(rst));

`ifdef BF_SIM
  // UPSET HOOK
  /* verilator lint_off UNUSEDSIGNAL */
  task automatic upset(input int copy, input int index);
    case (copy)
      0:       chain_a[index] = ~chain_a[index];
      1:       chain_b[index] = ~chain_b[index];
      default: chain_c[index] = ~chain_c[index];
    endcase
  endtask
  /* verilator lint_on UNUSEDSIGNAL */
`endif

endmodule

`default_nettype wire
