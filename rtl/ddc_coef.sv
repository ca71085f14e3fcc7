// Half-band coefficient table of the DDC with triplicated working copies of both banks.
`default_nettype none

module ddc_coef #(
  parameter COEF_INIT = "rtl/gen/halfband_table.mem"
) (
  input  logic                  clk,
  input  logic                  rst,
  output logic [1:0][7:0][17:0] coef,      // bank, tap (outermost first), scale 2^18
  output logic                  loaded,    // every word copied once since reset

  input  logic                  mp_req,
  input  logic                  mp_we,
  input  logic [4:0]            mp_addr,   // {bank, tap[2:0], high half}
  input  logic [17:0]           mp_wcode,
  output logic                  mp_ack,
  output logic [17:0]           mp_rcode,

  output logic                  ecc_single,
  output logic                  ecc_double
);

  // SWEEP
  // The working registers are refreshed from the corrected table one word a cycle, forever, so a
  // table write reaches them within 37 cycles.
  logic [4:0] count_q;

  tmr_reg #(.W(5)) u_count (.clk, .rst, .en(1'b1), .d(count_q + 5'd1), .q(count_q));

  // MAINTENANCE PORT
  logic        mp_req_q;
  logic        mp_read_q;
  logic        mp_we_q;
  logic [4:0]  mp_addr_q;
  logic [17:0] mp_wcode_q;
  logic [17:0] mp_word;

  // The request, write flag and address are voted, because an upset of them writes a valid word
  // where the scrubber cannot find it. The read flags are voted too: an early acknowledge hands the
  // scrubber the port's last word, which after a repair is the old word with its error, and the
  // scrubber would write it back corrected to the new address. An upset of a code register gives
  // one bit in error, which SECDED corrects.
  tmr_reg #(.W(7)) u_request (
    .clk, .rst, .en(1'b1), .d({mp_req, mp_we, mp_addr}), .q({mp_req_q, mp_we_q, mp_addr_q})
  );

  tmr_reg #(.W(2)) u_read (
    .clk, .rst, .en(1'b1), .d({mp_req_q && !mp_we_q, mp_read_q}), .q({mp_read_q, mp_ack})
  );

  always_ff @(posedge clk) begin
    mp_wcode_q <= mp_wcode;
    mp_rcode   <= mp_word;
  end

  // TABLE
  logic [4:0]  read_address;
  logic [17:0] table_word;
  logic [17:0] code_q;

  // The table is declared at the full block depth so that it maps to one DP16KD, as budgeted, and
  // not to distributed RAM. Both banks power up with the default design.
  ram_tdp #(.DEPTH(1024), .WIDTH(18), .INIT_FILE(COEF_INIT)) u_table (
    .clk_a(clk), .en_a(1'b1), .we_a(1'b0), .addr_a({5'd0, read_address}), .wdata_a('0),
    .rdata_a(table_word),
    .clk_b(clk), .en_b(mp_req_q), .we_b(mp_we_q), .addr_b({5'd0, mp_addr_q}), .wdata_b(mp_wcode_q),
    .rdata_b(mp_word)
  );

  // The read address has one copy. An upset of it moves the read and the word's target together,
  // so the word is still copied into its own place.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) read_address <= 5'd0;
    else     read_address <= count_q;
  end

  always_ff @(posedge clk)
    code_q <= table_word;

  // LOADER STATE
  // Everything between the read and the working copies is voted, so that an upset cannot send a
  // wrong word, or a word to a wrong place, into all three copies. A word read while port B
  // writes it is dropped, because the block RAM gives no defined data then.
  logic [4:0] ram_address, code_address, load_address;
  logic       ram_clash, code_clash;

  tmr_reg #(.W(5)) u_ram_address  (.clk, .rst, .en(1'b1), .d(read_address), .q(ram_address));
  tmr_reg #(.W(5)) u_code_address (.clk, .rst, .en(1'b1), .d(ram_address),  .q(code_address));
  tmr_reg #(.W(5)) u_load_address (.clk, .rst, .en(1'b1), .d(code_address), .q(load_address));

  tmr_reg #(.W(1)) u_ram_clash (
    .clk, .rst, .en(1'b1), .d(mp_req_q && mp_we_q && mp_addr_q == read_address), .q(ram_clash)
  );
  tmr_reg #(.W(1)) u_code_clash (.clk, .rst, .en(1'b1), .d(ram_clash), .q(code_clash));

  // DECODE
  logic [11:0] data;
  logic [11:0] data_q;
  logic        write_q;
  logic [31:0] write;
  logic        single;
  logic        double;

  secded_dec #(.DW(12)) u_dec (.code(code_q), .data, .single, .double);

  tmr_reg #(.W(12)) u_data  (.clk, .rst, .en(1'b1), .d(data),        .q(data_q));
  tmr_reg #(.W(1))  u_write (.clk, .rst, .en(1'b1), .d(!code_clash), .q(write_q));

  assign write = write_q ? 32'(1) << load_address : '0;

  always_ff @(posedge clk) begin
    ecc_single <= single;
    ecc_double <= double;
  end

  // WORKING REGISTERS
  // The sweep rewrites every word each 32 cycles, which repairs an upset copy, so the copies hold by
  // clock enable without voted feedback.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar k = 0; k < 8; k++) begin : g_tap
      logic [11:0] low_q;
      logic [5:0]  high_q;

      tmr_reload_reg #(.W(12)) u_low (
        .clk, .rst, .en(write[16 * b + 2 * k]), .d(data_q), .q(low_q)
      );

      tmr_reload_reg #(.W(6)) u_high (
        .clk, .rst, .en(write[16 * b + 2 * k + 1]), .d(data_q[5:0]), .q(high_q)
      );

      assign coef[b][k] = {high_q, low_q};
    end
  end

  tmr_reload_reg #(.W(1)) u_loaded (
    .clk, .rst, .en(write[31]), .d(1'b1), .q(loaded)
  );

endmodule

`default_nettype wire
