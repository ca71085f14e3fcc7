// Three kept copies of a result, loaded only while two successive results agree.
`default_nettype none

module seq_hold #(
  parameter int W = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [W-1:0] d,          // pipeline result, recomputed every tick
  output logic [W-1:0] q_a,
  output logic [W-1:0] q_b,
  output logic [W-1:0] q_c,
  output logic [W-1:0] q,          // vote of the three copies
  output logic         load,       // the copies load d_load at this edge
  output logic [W-1:0] d_load
);

  // The compare is made against the value that is loaded, so an upset in either
  // register holds the copies for a tick instead of loading a wrong value.
  logic [W-1:0] d_prev;
  logic         agree;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) d_prev <= '0;
    else        d_prev <= d;
  end

  // The compare is split into groups of 16 bits kept apart, so that the mapper builds a shallow
  // tree ahead of the wide fan-out of the load enable instead of a chain.
  localparam int GROUPS = (W + 15) / 16;

  (* keep *) logic [GROUPS-1:0] group_same;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int HI = (16 * g + 15 < W) ? 16 * g + 15 : W - 1;
    assign group_same[g] = d[HI:16*g] == d_prev[HI:16*g];
  end

  assign agree = &group_same;

  (* keep *) logic [W-1:0] copy_a;
  (* keep *) logic [W-1:0] copy_b;
  (* keep *) logic [W-1:0] copy_c;

  (* keep *) always_ff @(posedge clk or posedge rst) begin
    if (rst)     copy_a <= '0;
    else if (agree) copy_a <= d_prev;
  end

  (* keep *) always_ff @(posedge clk or posedge rst) begin
    if (rst)     copy_b <= '0;
    else if (agree) copy_b <= d_prev;
  end

  (* keep *) always_ff @(posedge clk or posedge rst) begin
    if (rst)     copy_c <= '0;
    else if (agree) copy_c <= d_prev;
  end

  assign load   = agree;
  assign d_load = d_prev;

  assign q_a = copy_a;
  assign q_b = copy_b;
  assign q_c = copy_c;

  tmr_vote #(.W(W)) u_vote (.a(copy_a), .b(copy_b), .c(copy_c), .y(q));

`ifdef BF_SIM
  // UPSET HOOK
  /* verilator lint_off UNUSEDSIGNAL */
  task automatic upset(input int copy, input int index);
    case (copy)
      0:       copy_a[index] = ~copy_a[index];
      1:       copy_b[index] = ~copy_b[index];
      2:       copy_c[index] = ~copy_c[index];
      default: d_prev[index] = ~d_prev[index];
    endcase
  endtask
  /* verilator lint_on UNUSEDSIGNAL */
`endif

endmodule

`default_nettype wire
