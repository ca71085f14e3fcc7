// Queue of opened windows between the write and read sides, in SECDED words with voted pointers.
`default_nettype none

module aligner_wqueue (
  input  logic        clk,
  input  logic        rst,

  input  logic        push,
  input  logic [15:0] push_ustart,
  input  logic [2:0]  push_slot,
  input  logic        push_bank,
  output logic        full,

  output logic        head_ok,               // head fields below are valid
  output logic [15:0] head_ustart,
  output logic [2:0]  head_slot,
  output logic        head_bank,
  input  logic        pop,
  output logic        ecc_double
);

  localparam int DW = 20;
  localparam int CW = secded_pkg::cw(DW);

  // POINTERS
  logic [3:0] wp, rp;
  logic [1:0] settle;
  logic       empty;
  logic       do_push, do_pop;

  assign empty   = wp == rp;
  assign full    = wp == {~rp[3], rp[2:0]};
  assign do_push = push && !full;
  assign do_pop  = pop && !empty;

  tmr_reg #(.W(4)) wp_reg (.clk(clk), .rst(rst), .en(do_push), .d(wp + 4'd1), .q(wp));
  tmr_reg #(.W(4)) rp_reg (.clk(clk), .rst(rst), .en(do_pop), .d(rp + 4'd1), .q(rp));

  // The head word takes two ticks to read and decode, so the head is held back for three ticks after
  // it changes.
  tmr_reg #(.W(2)) settle_reg (
    .clk(clk), .rst(rst), .en(1'b1),
    .d((do_pop || (do_push && empty)) ? 2'd0 : (settle == 2'd3 ? 2'd3 : settle + 2'd1)),
    .q(settle)
  );

  // STORE
  logic [CW-1:0] push_code, head_code_ram, head_code;
  logic [DW-1:0] head_data;
  logic          head_single, head_double;

  secded_enc #(.DW(DW)) encoder (.data({push_ustart, push_slot, push_bank}), .code(push_code));

  ram_lut #(.DEPTH(8), .WIDTH(CW)) store (
    .clk(clk), .we(do_push), .waddr(wp[2:0]), .wdata(push_code),
    .raddr(rp[2:0]), .rdata(head_code_ram)
  );

  always_ff @(posedge clk) head_code <= head_code_ram;

  secded_dec #(.DW(DW)) decoder (
    .code(head_code), .data(head_data), .single(head_single), .double(head_double)
  );

  always_ff @(posedge clk) {head_ustart, head_slot, head_bank} <= head_data;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      head_ok    <= 1'b0;
      ecc_double <= 1'b0;
    end else begin
      head_ok    <= settle == 2'd3 && !empty && !do_pop;
      ecc_double <= do_pop && head_double;
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = head_single;
  /* verilator lint_on UNUSEDSIGNAL */

endmodule

`default_nettype wire
