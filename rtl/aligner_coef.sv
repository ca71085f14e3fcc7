// Fractional-delay coefficient table with its maintenance port and the working sets of both banks.
`default_nettype none

module aligner_coef (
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

  always_ff @(posedge clk or posedge rst) begin
    if (rst)          step <= '0;
    else if (!mp_req) step <= step + 4'd1;
  end

  // READ PORT, SHARED
  // A maintenance read takes the port and the loader word of that turn is dropped. The word read in
  // the cycle of a write is dropped too, because the EBR leaves that read undefined.
  logic        mp_rd;
  logic [8:0]  rd_addr;
  logic [3:0]  rd_step, ram_step, code_step;
  logic        rd_host, ram_host, code_host;
  logic        ram_skip, code_skip;
  logic        wr_en;
  logic [8:0]  wr_addr;
  logic [21:0] wr_code;
  logic [21:0] ram_code, code;

  assign mp_rd = mp_req && !mp_we;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      rd_host <= 1'b0;
      wr_en   <= 1'b0;
    end else begin
      rd_host <= mp_rd;
      wr_en   <= mp_req && mp_we;
    end
  end

  always_ff @(posedge clk) begin
    rd_addr <= mp_rd ? mp_addr : {step[3], frac_sel[step[3]], step[2:0]};
    rd_step <= step;
    wr_addr <= mp_addr;
    wr_code <= mp_wcode;
  end

  ram_sdp #(.DEPTH(512), .WIDTH(22)) table_ram (
    .wclk(clk), .we(wr_en), .waddr(wr_addr), .wdata(wr_code),
    .rclk(clk), .re(1'b1), .raddr(rd_addr), .rdata(ram_code)
  );

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      ram_host  <= 1'b0;
      code_host <= 1'b0;
      ram_skip  <= 1'b0;
      code_skip <= 1'b0;
    end else begin
      ram_host  <= rd_host;
      code_host <= ram_host;
      ram_skip  <= rd_host || wr_en;
      code_skip <= ram_skip;
    end
  end

  always_ff @(posedge clk) begin
    ram_step  <= rd_step;
    code_step <= ram_step;
    code      <= ram_code;
  end

  assign mp_ack   = code_host;
  assign mp_rcode = code;

  // DECODE
  logic [15:0] data, load_data;
  logic        single, dbl;
  logic        load;
  logic [3:0]  load_step;

  secded_dec #(.DW(16)) decoder (.code(code), .data(data), .single(single), .double(dbl));

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      load       <= 1'b0;
      ecc_double <= 1'b0;
    end else begin
      load       <= !code_skip && code_step[2:0] != 3'd7 && !dbl;
      ecc_double <= !code_skip && code_step[2:0] != 3'd7 && dbl;
    end
  end

  always_ff @(posedge clk) begin
    load_data <= data;
    load_step <= code_step;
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
