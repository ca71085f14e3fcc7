// Fractional-delay coefficient table with its maintenance port and the working sets of both banks.
`default_nettype none

module aligner_coef #(
  parameter COEF_INIT = "rtl/gen/fracdelay_table.mem"
) (
  input  logic               clk,
  input  logic               rst,
  input  logic [1:0][4:0]    frac_sel,       // FRAC_SEL of bank 0 and 1
  output logic [1:0][6:0][15:0] coef,        // voted working sets, [bank][tap]
  output logic               ecc_double,

  // MAINTENANCE PORT (read latency 3)
  input  logic               mp_req,
  input  logic               mp_we,
  input  logic [8:0]         mp_addr,        // {bank, set[4:0], tap[2:0]}
  input  logic [21:0]        mp_wcode,
  output logic               mp_ack,
  output logic [21:0]        mp_rcode
);

  // LOADER COUNTER
  // The loader repeats a step whose turn a maintenance access takes. Otherwise the scrubber, which
  // reads every 8 ticks, starves the same two words on every pass of a 16-step loop.
  logic [3:0] step;                          // {bank, tap}

  tmr_reg #(.W(4)) u_step (.clk, .rst, .en(!mp_req), .d(step + 4'd1), .q(step));

  // READ PORT, SHARED
  // A maintenance read takes the port and the loader word of that turn is dropped. The word read in
  // the cycle of a write is dropped too, because the EBR leaves that read undefined.
  logic        mp_rd;
  logic [8:0]  rd_addr;
  logic        rd_host, ram_host, code_host;
  logic        wr_en;
  logic [8:0]  wr_addr;
  logic [21:0] wr_code;
  logic [21:0] ram_code, code;

  assign mp_rd = mp_req && !mp_we;

  // The write flag and address and the read flags are voted, as in ddc_coef. The read address
  // stays single, because a wrong read returns a clean word that nothing writes back.
  tmr_reg #(.W(10)) u_write (
    .clk, .rst, .en(1'b1), .d({mp_req && mp_we, mp_addr}), .q({wr_en, wr_addr})
  );

  tmr_reg #(.W(3)) u_host (
    .clk, .rst, .en(1'b1), .d({mp_rd, rd_host, ram_host}), .q({rd_host, ram_host, code_host})
  );

  always_ff @(posedge clk) begin
    rd_addr <= mp_rd ? mp_addr : {step[3], frac_sel[step[3]], step[2:0]};
    wr_code <= mp_wcode;
  end

  // Both banks power up with the default sets.
  ram_sdp #(.DEPTH(512), .WIDTH(22), .INIT_FILE(COEF_INIT)) table_ram (
    .wclk(clk), .we(wr_en), .waddr(wr_addr), .wdata(wr_code),
    .rclk(clk), .re(1'b1), .raddr(rd_addr), .rdata(ram_code)
  );

  always_ff @(posedge clk)
    code <= ram_code;

  assign mp_ack   = code_host;
  assign mp_rcode = code;

  // LOADER STATE
  // The read address has one copy, because an upset of it changes the read and what follows it
  // together. The target travels with the address that was read, and a word is loaded only if its
  // set is the bank's FRAC_SEL, so a wrong read is dropped rather than loaded. Everything after the
  // read is voted.
  logic [8:0] ram_addr, code_addr;           // {bank, set, tap} of the word in ram_code, code
  logic       ram_skip, code_skip;

  tmr_reg #(.W(9)) u_ram_addr  (.clk, .rst, .en(1'b1), .d(rd_addr),          .q(ram_addr));
  tmr_reg #(.W(9)) u_code_addr (.clk, .rst, .en(1'b1), .d(ram_addr),         .q(code_addr));
  tmr_reg #(.W(1)) u_ram_skip  (.clk, .rst, .en(1'b1), .d(rd_host || wr_en), .q(ram_skip));
  tmr_reg #(.W(1)) u_code_skip (.clk, .rst, .en(1'b1), .d(ram_skip),         .q(code_skip));

  // DECODE
  logic [15:0] data, load_data;
  logic        single, dbl;
  logic        wanted;
  logic        set_now;                      // word of the bank's current set
  logic        load;
  logic [3:0]  load_step;

  secded_dec #(.DW(16)) decoder (.code(code), .data(data), .single(single), .double(dbl));

  assign wanted  = !code_skip && code_addr[2:0] != 3'd7;
  assign set_now = code_addr[7:3] == frac_sel[code_addr[8]];

  tmr_reg #(.W(1))  u_load      (.clk, .rst, .en(1'b1), .d(wanted && set_now && !dbl),       .q(load));
  tmr_reg #(.W(4))  u_load_step (.clk, .rst, .en(1'b1), .d({code_addr[8], code_addr[2:0]}), .q(load_step));
  tmr_reg #(.W(16)) u_load_data (.clk, .rst, .en(1'b1), .d(data),                           .q(load_data));

  always_ff @(posedge clk or posedge rst) begin
    if (rst) ecc_double <= 1'b0;
    else     ecc_double <= wanted && dbl;
  end

  // WORKING SETS
  // A word with a double error is not loaded, so the set keeps its last good value.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar t = 0; t < 7; t++) begin : g_tap
      tmr_reload_reg #(.W(16)) work (
        .clk(clk),
        .rst(1'b0),
        .en(load && load_step == 4'(b * 8 + t)),
        .d(load_data),
        .q(coef[b][t])
      );
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = single;
  /* verilator lint_on UNUSEDSIGNAL */

endmodule

`default_nettype wire
