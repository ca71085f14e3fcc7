// Bitwise 2-of-3 voter, triplicated registers and triplicated synchronizers.
`default_nettype none

module tmr_vote #(
  parameter int W = 1
) (
  input  logic [W-1:0] a,
  input  logic [W-1:0] b,
  input  logic [W-1:0] c,
  output logic [W-1:0] y
);

  assign y = (a & b) | (a & c) | (b & c);

endmodule

module tmr_reg #(
  parameter int          W    = 1,
  parameter logic [W-1:0] INIT = '0
) (
  input  logic         clk,
  input  logic         rst,      // asynchronous, active high
  input  logic         en,
  input  logic [W-1:0] d,
  output logic [W-1:0] q
);

  // Each copy reloads from the vote of all three, so an upset copy is repaired on the next edge.
  // keep on the always blocks puts the attribute on the flip-flops themselves. On the variables
  // alone it reaches only the wires, and opt_merge folds the three copies into one.
  (* keep *) logic [W-1:0] copy_a;
  (* keep *) logic [W-1:0] copy_b;
  (* keep *) logic [W-1:0] copy_c;
  logic [W-1:0] vote;

  tmr_vote #(.W(W)) voter (.a(copy_a), .b(copy_b), .c(copy_c), .y(vote));

  (* keep *) always @(posedge clk or posedge rst) begin
    if (rst) copy_a <= INIT;
    else     copy_a <= en ? d : vote;
  end

  (* keep *) always @(posedge clk or posedge rst) begin
    if (rst) copy_b <= INIT;
    else     copy_b <= en ? d : vote;
  end

  (* keep *) always @(posedge clk or posedge rst) begin
    if (rst) copy_c <= INIT;
    else     copy_c <= en ? d : vote;
  end

  assign q = vote;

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

module tmr_reload_reg #(
  parameter int           W    = 1,
  parameter logic [W-1:0] INIT = '0
) (
  input  logic         clk,
  input  logic         rst,      // asynchronous, active high
  input  logic         en,
  input  logic [W-1:0] d,
  output logic [W-1:0] q
);

  // The copies hold with clock enable and have no voted feedback, so an upset copy stays wrong
  // until the next load. Use it only where every copy is reloaded periodically from a checked
  // source. It saves the feedback multiplexer of tmr_reg, one LUT per copy and bit.
  (* keep *) logic [W-1:0] copy_a;
  (* keep *) logic [W-1:0] copy_b;
  (* keep *) logic [W-1:0] copy_c;

  (* keep *) always @(posedge clk or posedge rst) begin
    if (rst)     copy_a <= INIT;
    else if (en) copy_a <= d;
  end

  (* keep *) always @(posedge clk or posedge rst) begin
    if (rst)     copy_b <= INIT;
    else if (en) copy_b <= d;
  end

  (* keep *) always @(posedge clk or posedge rst) begin
    if (rst)     copy_c <= INIT;
    else if (en) copy_c <= d;
  end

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

module tmr_sync_copies #(
  parameter int           W      = 1,
  parameter int           STAGES = 2,
  parameter logic [W-1:0] INIT   = '0
) (
  input  logic         clk,
  input  logic         rst,      // asynchronous, active high
  input  logic [W-1:0] d_a,      // the three copies of a sample, asynchronous to clk
  input  logic [W-1:0] d_b,
  input  logic [W-1:0] d_c,
  output logic [W-1:0] q
);

  // Three synchronizers, voted at the output. The copies can resolve a change of the input one
  // cycle apart, and the vote then follows the second copy to change. That is the same one-cycle
  // uncertainty as a single synchronizer, and the vote still changes once for each change of the
  // input. The chains need no feedback, because an upset leaves them within STAGES cycles. Register
  // the vote at its user so that only a flip-flop reads it. Copies of an earlier sample go one to a
  // chain, so the path into the first stage holds no logic.
  (* async_reg = "true", keep *) logic [STAGES*W-1:0] chain_a;   // stage s at bits s*W up
  (* async_reg = "true", keep *) logic [STAGES*W-1:0] chain_b;
  (* async_reg = "true", keep *) logic [STAGES*W-1:0] chain_c;

  (* keep *) always @(posedge clk or posedge rst) begin
    if (rst) chain_a <= {STAGES{INIT}};
    else     chain_a <= {chain_a[(STAGES-1)*W-1:0], d_a};
  end

  (* keep *) always @(posedge clk or posedge rst) begin
    if (rst) chain_b <= {STAGES{INIT}};
    else     chain_b <= {chain_b[(STAGES-1)*W-1:0], d_b};
  end

  (* keep *) always @(posedge clk or posedge rst) begin
    if (rst) chain_c <= {STAGES{INIT}};
    else     chain_c <= {chain_c[(STAGES-1)*W-1:0], d_c};
  end

  tmr_vote #(.W(W)) voter (
    .a(chain_a[STAGES*W-1 -: W]), .b(chain_b[STAGES*W-1 -: W]), .c(chain_c[STAGES*W-1 -: W]), .y(q)
  );

`ifdef BF_SIM
  // UPSET HOOK
  /* verilator lint_off UNUSEDSIGNAL */
  task automatic upset(input int copy, input int stage, input int index);
    case (copy)
      0:       chain_a[stage * W + index] = ~chain_a[stage * W + index];
      1:       chain_b[stage * W + index] = ~chain_b[stage * W + index];
      default: chain_c[stage * W + index] = ~chain_c[stage * W + index];
    endcase
  endtask
  /* verilator lint_on UNUSEDSIGNAL */
`endif

endmodule

module tmr_sync #(
  parameter int           W      = 1,
  parameter int           STAGES = 2,
  parameter logic [W-1:0] INIT   = '0
) (
  input  logic         clk,
  input  logic         rst,      // asynchronous, active high
  input  logic [W-1:0] d,        // asynchronous to clk
  output logic [W-1:0] q
);

  tmr_sync_copies #(.W(W), .STAGES(STAGES), .INIT(INIT)) chains (
    .clk, .rst, .d_a(d), .d_b(d), .d_c(d), .q);

`ifdef BF_SIM
  // UPSET HOOK
  task automatic upset(input int copy, input int stage, input int index);
    chains.upset(copy, stage, index);
  endtask
`endif

endmodule

`default_nettype wire
