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
  logic       change;                        // the head word changes at this edge

  assign empty   = wp == rp;
  assign full    = wp == {~rp[3], rp[2:0]};
  assign do_push = push && !full;
  assign do_pop  = pop && !empty;
  assign change  = do_pop || (do_push && empty);

  tmr_reg #(.W(4)) wp_reg (.clk(clk), .rst(rst), .en(do_push), .d(wp + 4'd1), .q(wp));
  tmr_reg #(.W(4)) rp_reg (.clk(clk), .rst(rst), .en(do_pop), .d(rp + 4'd1), .q(rp));

  // Both head reads hold the new word from the third tick after a change.
  tmr_reg #(.W(2)) settle_reg (
    .clk(clk), .rst(rst), .en(1'b1),
    .d(change ? 2'd0 : (settle == 2'd3 ? 2'd3 : settle + 2'd1)),
    .q(settle)
  );

  // STORE
  logic [CW-1:0] push_code, head_code_ram, head_code, head_code_prev;

  secded_enc #(.DW(DW)) encoder (.data({push_ustart, push_slot, push_bank}), .code(push_code));

  ram_lut #(.DEPTH(8), .WIDTH(CW)) store (
    .clk(clk), .we(do_push), .waddr(wp[2:0]), .wdata(push_code),
    .raddr(rp[2:0]), .rdata(head_code_ram)
  );

  // HEAD COPIES
  // The head word is read every tick, and the three copies load the decoded word only while two
  // successive reads agree. An upset of either read register then holds the copies for a tick, and
  // no single register after the decoder feeds all three.
  logic [DW-1:0] head_data;
  logic          head_single, head_double;
  logic          held_double;                // double error in the word the copies hold
  logic          agree;
  logic          ready;                      // the copies hold the present head word

  always_ff @(posedge clk) begin
    head_code      <= head_code_ram;
    head_code_prev <= head_code;
  end

  assign agree = head_code == head_code_prev;

  secded_dec #(.DW(DW)) decoder (
    .code(head_code_prev), .data(head_data), .single(head_single), .double(head_double)
  );

  tmr_reload_reg #(.W(DW + 1)) head_reg (
    .clk(clk), .rst(rst), .en(agree), .d({head_double, head_data}),
    .q({held_double, head_ustart, head_slot, head_bank})
  );

  tmr_reg #(.W(1)) ready_reg (
    .clk(clk), .rst(rst), .en(1'b1), .d(!change && (ready || (agree && settle[1]))), .q(ready)
  );

  // Changes fall at the end of odd ticks, so head_ok rises in an even tick. An upset read delays
  // ready by a tick and head_ok to the next odd tick, which is the first one activation can use.
  tmr_reg #(.W(1)) head_ok_reg (
    .clk(clk), .rst(rst), .en(1'b1), .d(settle == 2'd3 && ready && !empty && !do_pop), .q(head_ok)
  );

  always_ff @(posedge clk or posedge rst) begin
    if (rst) ecc_double <= 1'b0;
    else     ecc_double <= do_pop && held_double;
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = head_single;
  /* verilator lint_on UNUSEDSIGNAL */

endmodule

`default_nettype wire
