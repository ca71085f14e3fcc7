// Upsets of the maintenance bus control during host reads and scrub corrections.
`timescale 1ns / 1ps
`default_nettype none

module tb_scrub_upsets;
  import bf_regmap_pkg::*;

  localparam real CORE_HALF = 25.0 / 6.0;
  localparam int  TRIAL     = 120;   // core cycles of one trial

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #(CORE_HALF) clk = !clk;

  // DUT
  logic                            scrub_en = 1'b0;
  logic                            tq_valid = 1'b0;
  logic                            tq_write = 1'b0;
  logic [5:0]                      tq_table = '0;
  logic [TAB_AW_MAX-1:0]           tq_addr  = '0;
  logic [31:0]                     tq_wdata = '0;
  logic                            ts_valid, ts_ok;
  logic [31:0]                     ts_rdata;
  logic [NTAB-1:0]                 mp_req, mp_ack;
  logic                            mp_we;
  logic [TAB_AW_MAX-1:0]           mp_addr;
  logic [TAB_CW_MAX-1:0]           mp_wcode;
  logic [NTAB-1:0][TAB_CW_MAX-1:0] mp_rcode;
  logic                            sc_single, sc_double, sc_pass;
  logic [16:0]                     sc_where;

  scrubber dut (
    .clk, .rst, .scrub_en,
    .tq_valid, .tq_write, .tq_table, .tq_addr, .tq_wdata, .ts_valid, .ts_ok, .ts_rdata,
    .mp_req, .mp_we, .mp_addr, .mp_wcode, .mp_ack, .mp_rcode,
    .sc_single, .sc_double, .sc_where, .sc_pass
  );

  // TABLE CONTENTS
  function automatic logic [31:0] pattern(input int t, input int addr);
    logic [63:0] v;
    v = 64'(t) * 64'd2654435761 + 64'(addr) * 64'd40503 + 64'd977;
    return v[40:9] & 32'((64'd1 << tab_dw(t)) - 1);
  endfunction

  function automatic logic [TAB_CW_MAX-1:0] encode(input int t, input logic [31:0] data);
    logic [TAB_CW_MAX-1:0] code;
    int dw, cw;
    dw   = tab_dw(t);
    cw   = tab_cw(t);
    code = '0;
    for (int j = 0; j < dw; j++)
      code[j] = data[j];
    for (int k = 0; k < cw - dw - 1; k++)
      for (int j = 0; j < dw; j++)
        if (((secded_pkg::pos(j) >> k) & 1) != 0) code[dw + k] ^= data[j];
    code[cw - 1] = ^code;
    return code;
  endfunction

  // STAND-IN TABLES
  // Every word holds its own pattern, so a word written to the wrong place always shows.
  event plant_go, check_go;
  int   plant_table, plant_addr, plant_bit;
  int   mismatches;

  for (genvar t = 0; t < NTAB; t++) begin : g_table
    localparam int AW    = tab_aw(t);
    localparam int CW    = tab_cw(t);
    localparam int WORDS = tab_depth(t) << tab_banked(t);
    logic [CW-1:0] rcode;
    logic [CW-1:0] image [WORDS];

    table_stub #(.WORDS(WORDS), .CW(CW), .AW(AW)) stub (
      .clk, .mp_req(mp_req[t]), .mp_we, .mp_addr(mp_addr[AW-1:0]), .mp_wcode(mp_wcode[CW-1:0]),
      .mp_ack(mp_ack[t]), .mp_rcode(rcode), .ack_writes(1'b0),
      .trap_en(1'b0), .trap_addr('0), .trap_hold(1'b0), .trapped(), .late(16'd0)
    );
    assign mp_rcode[t] = TAB_CW_MAX'(rcode);

    initial begin
      #1;
      for (int a = 0; a < WORDS; a++) begin
        image[a]     = CW'(encode(t, pattern(t, a)));
        stub.mem[a]  = image[a];
      end
    end

    always @(plant_go)
      if (plant_table == t) stub.flip(plant_addr, plant_bit);

    // a changed word is counted and put back, so each trial starts from clean tables
    always @(check_go)
      for (int a = 0; a < WORDS; a++)
        if (stub.mem[a] !== image[a]) begin
          mismatches++;
          stub.mem[a] = image[a];
        end
  end

  // HOST ANSWERS
  int         answers = 0;
  logic       answer_ok;
  logic [31:0] answer_data;

  always @(posedge clk)
    if (ts_valid) begin
      answers     = answers + 1;
      answer_ok   = ts_ok;
      answer_data = ts_rdata;
    end

  int doubles = 0;

  always @(posedge clk)
    if (sc_double) doubles = doubles + 1;

  // CONTROL BITS
  // Bit i of control_reg from the bottom: mp_addr 0 to 10, mp_we 11, mp_req 12 to 36, parity 37,
  // syndrome 38 to 43, ack 44, port 45 to 69, timed_out 70, wait_count 71 to 75, cls 76 to 78,
  // word 79 to 89, by_host 90, host_addr 91 to 101, host_table 102 to 107, host_write 108,
  // host_pending 109, state 110 to 112, ts_valid 113, ts_ok 114. Then enc_data 147 to 178
  // (enc_reg), class_mask 179 to 210 and known_limit 211 to 217 (mask_reg). The numbers 115 to 146
  // would be the held write data, which stays single and is not upset.
  localparam int BITS = 218;

  function automatic bit voted(input int index);
    return index < 115 || index > 146;
  endfunction

  // Cycle after the host request at which each field is upset, where a single flip-flop goes wrong.
  // The host read asks at cycle 2 and is answered at 9. The scrub read of the planted word asks at
  // 10, takes its syndrome at 16 and is written back at 19.
  function automatic int moment(input int index);
    if (index <= 11)  return 2;       // mp_addr and mp_we, during the host read request
    if (index <= 36)  return 20;      // mp_req, after the write-back
    if (index <= 43)  return 16;      // parity and syndrome, before the correction
    if (index == 44)  return 4;       // ack, before the host read's answer
    if (index <= 69)  return 17;      // port, before the write-back
    if (index == 70)  return 4;       // timed_out
    if (index <= 75)  return 12;      // wait_count
    if (index <= 89)  return 17;      // cls and word, before the encoding and write-back
    if (index == 90)  return 4;       // by_host, during the host read
    if (index <= 109) return 1;       // host request hold
    if (index <= 112) return 12;      // state, during the scrub read
    if (index == 113) return 5;       // ts_valid, while the host read waits
    if (index == 114) return 9;       // ts_ok, with the answer
    if (index <= 178) return 17;      // enc_data, before the encoding of the repair
    return 16;                        // class masks, before the correction
  endfunction

  `define FLIP(r) r = ~r

  task automatic upset(input int copy, input int index);
`ifndef OLD_FIFO
    if (index <= 114)      dut.control_reg.upset(copy, index);
    else if (index <= 178) dut.enc_reg.upset(copy, index - 147);
    else                   dut.mask_reg.upset(copy, index - 179);
`else
    if (index <= 10)       `FLIP(dut.mp_addr[index]);
    else if (index == 11)  `FLIP(dut.mp_we);
    else if (index <= 36)  `FLIP(dut.mp_req[index - 12]);
    else if (index == 37)  `FLIP(dut.parity);
    else if (index <= 43)  `FLIP(dut.syndrome[index - 38]);
    else if (index == 44)  `FLIP(dut.ack);
    else if (index <= 69)  `FLIP(dut.port[index - 45]);
    else if (index == 70)  `FLIP(dut.timed_out);
    else if (index <= 75)  `FLIP(dut.wait_count[index - 71]);
    else if (index <= 78)  `FLIP(dut.cls[index - 76]);
    else if (index <= 89)  `FLIP(dut.word[index - 79]);
    else if (index == 90)  `FLIP(dut.by_host);
    else if (index <= 101) `FLIP(dut.host_addr[index - 91]);
    else if (index <= 107) `FLIP(dut.host_table[index - 102]);
    else if (index == 108) `FLIP(dut.host_write);
    else if (index == 109) `FLIP(dut.host_pending);
    else if (index <= 112) dut.state = dut.state ^ (3'd1 << (index - 110));
    else if (index == 113) `FLIP(dut.ts_valid);
    else if (index == 114) `FLIP(dut.ts_ok);
    else if (index <= 178) `FLIP(dut.enc_data[index - 147]);
    else if (index <= 210) `FLIP(dut.class_mask[index - 179]);
    else                   `FLIP(dut.known_limit[index - 211]);
`endif
  endtask

  // TRIALS
  // Each trial plants a single error in the next scrub word, asks a host read of another table and
  // upsets one bit. The host must get exactly one correct answer, the planted word must be
  // corrected and no other word may change.
  int errors    = 0;
  int disturbed = 0;

  task automatic trial(input int copy, input int index, input int number);
    int          table_read, addr_read;
    logic [31:0] expected;
    bit          bad;
    string       what;
    what = $sformatf("upset of copy %0d bit %0d at cycle %0d", copy, index, moment(index));

    // The request comes in the check cycle of a clean scrub word, so the bus is idle when it is
    // taken and the planted word is the next one after the host read.
    do @(negedge clk);
    while (dut.state != 3'd3 || dut.by_host || dut.host_pending);

    table_read = (int'(dut.scrub_table) + 1 + number % (NTAB - 1)) % NTAB;
    addr_read  = (number * 7) % tab_depth(table_read);
    answers    = 0;
    doubles    = 0;
    tq_valid   = 1'b1;
    tq_write   = 1'b0;
    tq_table   = 6'(table_read);
    tq_addr    = TAB_AW_MAX'(addr_read);
    @(negedge clk) tq_valid = 1'b0;

    plant_table = int'(dut.scrub_table);
    plant_addr  = int'(dut.scrub_word);
    plant_bit   = number % tab_cw(plant_table);
    ->plant_go;

    repeat (moment(index) - 1) @(negedge clk);
    upset(copy, index);

    repeat (TRIAL) @(negedge clk);
    mismatches = 0;
    ->check_go;
    #1;

    bad = 1'b0;
    expected = pattern(table_read, addr_read);
    if (answers != 1 || !answer_ok || answer_data != expected) begin
      $display("%t %s: %0d host answers, ok %b, data %08h expected %08h", $realtime, what, answers,
               answer_ok, answer_data, expected);
      bad = 1'b1;
    end
    if (mismatches != 0) begin
      $display("%t %s: %0d table words differ", $realtime, what, mismatches);
      bad = 1'b1;
    end
    if (doubles != 0) begin
      $display("%t %s: %0d double errors reported", $realtime, what, doubles);
      bad = 1'b1;
    end
    if (bad) begin
      errors++;
      disturbed++;
    end
  endtask

  initial begin
    int copies;
    int number;
`ifndef OLD_FIFO
    copies = 3;
`else
    copies = 1;
`endif
    #20 rst = 1'b0;
    repeat (10) @(negedge clk);
    scrub_en = 1'b1;

    number = 0;
    for (int k = 0; k < copies; k++)
      for (int i = 0; i < BITS; i++)
        if (voted(i)) begin
          trial(k, i, number);
          number++;
        end

    $display("tb_scrub_upsets: %0d trials, %0d disturbed the bus", number, disturbed);
    if (errors != 0) $display("tb_scrub_upsets: FAIL, %0d errors", errors);
    else             $display("tb_scrub_upsets: PASS");
    $finish;
  end

  initial begin
    #5ms;
    $display("tb_scrub_upsets: FAIL, time-out");
    $finish;
  end

endmodule

`default_nettype wire
