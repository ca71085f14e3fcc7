// Triplicated working register that a periodic reload repairs, voted at its output.
`default_nettype none

module aligner_tri #(
  parameter int W = 16
) (
  input  logic         clk,
  input  logic         en,
  input  logic [W-1:0] d,
  output logic [W-1:0] q
);

  // The copies hold with clock enable and no voted feedback. The coefficient loader rewrites every
  // copy within 16 ticks, which repairs an upset copy at a third of the LUT cost of tmr_reg.
  (* keep *) logic [W-1:0] copy_a;
  (* keep *) logic [W-1:0] copy_b;
  (* keep *) logic [W-1:0] copy_c;

  (* keep *) always @(posedge clk) if (en) copy_a <= d;
  (* keep *) always @(posedge clk) if (en) copy_b <= d;
  (* keep *) always @(posedge clk) if (en) copy_c <= d;

  tmr_vote #(.W(W)) voter (.a(copy_a), .b(copy_b), .c(copy_c), .y(q));

`ifdef BF_SIM
  // UPSET HOOK
  /* verilator lint_off UNUSEDSIGNAL */
  task automatic upset(input int copy, input int index);
    case (copy)
      0:       copy_a[index] = ~copy_a[index];
      1:       copy_b[index] = ~copy_b[index];
      default: copy_c[index] = ~copy_c[index];
    endcase
  endtask
  /* verilator lint_on UNUSEDSIGNAL */
`endif

endmodule

`default_nettype wire
