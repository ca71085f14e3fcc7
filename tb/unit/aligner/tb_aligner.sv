// Plays model-made stimulus into one aligner and checks every output word and event.
`default_nettype none
`timescale 1ns / 1ps

module tb_aligner;

  localparam int RST = 0, Y = 1, RX = 2, TX = 3, CF = 4, MW = 5, MR = 6, UE = 7, UT = 8, PRM = 9,
                 END = 10, UV = 11, UQ = 12, UD = 13;

  logic clk = 1'b0;
  always #4.1667 clk = ~clk;

  // DUT
  logic                  rst = 1'b1;
  logic [63:0]           tick = '0;
  logic                  y_valid = 1'b0, y_ok = 1'b0;
  logic [15:0]           y_i = '0, y_q = '0;
  logic [31:0]           y_m = '0;
  logic                  tx_valid = 1'b0, rx_valid = 1'b0;
  logic [31:0]           tx_start = '0, rx_start = '0;
  logic [15:0]           tx_len = '0, rx_len = '0;
  logic [2:0]            tx_slot = '0, rx_slot = '0;
  logic [7:0]            tx_banks = '0, rx_banks = '0;
  logic                  tx_done, rx_done;
  logic                  corr_valid = 1'b0;
  logic [2:0]            corr_slot = '0;
  logic [17:0]           corr_i = '0, corr_q = '0;
  logic [1:0][10:0]      prm_int_delay = '0;
  logic [1:0][4:0]       prm_frac_sel = '0;
  logic                  mp_req = 1'b0, mp_we = 1'b0, mp_ack;
  logic [8:0]            mp_addr = '0;
  logic [21:0]           mp_wcode = '0, mp_rcode;
  logic                  a_valid, a_in, a_flag, a_blank, a_perr, par_err, ecc_double;
  logic [31:0]           a_u;
  logic [15:0]           a_i, a_q;

  aligner dut (.*);

  // FILES
  integer stim_fd, exp_fd, ev_fd;
  string  dir;
  logic [63:0] s_tick;
  logic [31:0] s_kind, s_f [5];
  logic        s_more;
  logic [63:0] e_tick, v_tick;
  logic [31:0] e_u, e_i, e_q, e_in, e_flag, e_blank, e_perr;
  logic        e_more;
  logic [31:0] v_kind, v_value;
  logic        v_more;
  integer      errors = 0, words = 0, events = 0, expected_words = 0, expected_events = 0;
  logic        finished = 1'b0;
  logic [63:0] now = '0;
  string       upset_head;                   // "", bank, slot, ustart, factor, read or all
  integer      head_upsets = 0, read_upsets = 0;
  logic [15:0] lead_next;
  logic [63:0] last_hit = '1;
  logic        factor_due = 1'b0;
  integer      factor_copy, factor_bit;

  task automatic next_stim();
    s_more = $fscanf(stim_fd, "%h %h %h %h %h %h %h\n", s_tick, s_kind,
                     s_f[0], s_f[1], s_f[2], s_f[3], s_f[4]) == 7;
  endtask

  task automatic next_expect();
    e_more = $fscanf(exp_fd, "%h %h %h %h %h %h %h %h\n", e_tick, e_u, e_i, e_q, e_in, e_flag,
                     e_blank, e_perr) == 8;
    if (e_more) expected_words++;
  endtask

  task automatic next_event();
    v_more = $fscanf(ev_fd, "%h %h %h\n", v_tick, v_kind, v_value) == 3;
    if (v_more) expected_events++;
  endtask

  function automatic bit hits(input string field);
    return upset_head == field || upset_head == "all";
  endfunction

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) $display("tb_aligner: tick %0d: %s", tick, what);
  endtask

  // One copy of a voted register.
  task automatic upset_voted(input int target, input int copy, input int index);
    case (target)
      0: dut.open_reg.upset(copy, index);
      1: dut.tail_reg.upset(copy, index);
      2: dut.flush_reg.upset(copy, index);
      3: dut.fac_valid_reg.upset(copy, index);
      4: dut.cur_reg.upset(copy, index);
      5: dut.queue.wp_reg.upset(copy, index);
      6: dut.queue.rp_reg.upset(copy, index);
      7: dut.queue.settle_reg.upset(copy, index);
      8: dut.coefs.g_bank[0].g_tap[3].work.upset(copy, index);
      9: dut.coefs.g_bank[1].g_tap[2].work.upset(copy, index);
      default: fail($sformatf("unknown upset target %0d", target));
    endcase
  endtask

  task automatic apply(input logic [31:0] kind);
    case (kind)
      RST: rst = s_f[0][0];
      Y: begin
        y_valid = 1'b1;
        y_m     = s_f[0];
        y_i     = s_f[1][15:0];
        y_q     = s_f[2][15:0];
        y_ok    = s_f[3][0];
      end
      RX: {rx_valid, rx_start, rx_len, rx_slot, rx_banks} = {s_f[0][0], s_f[1], s_f[2][15:0], s_f[3][2:0], s_f[4][7:0]};
      TX: {tx_valid, tx_start, tx_len, tx_slot, tx_banks} = {s_f[0][0], s_f[1], s_f[2][15:0], s_f[3][2:0], s_f[4][7:0]};
      CF: begin
        corr_valid = 1'b1;
        corr_slot  = s_f[0][2:0];
        corr_i     = s_f[1][17:0];
        corr_q     = s_f[2][17:0];
      end
      MW: begin
        mp_req   = 1'b1;
        mp_we    = 1'b1;
        mp_addr  = s_f[0][8:0];
        mp_wcode = s_f[1][21:0];
      end
      MR: begin
        mp_req  = 1'b1;
        mp_we   = 1'b0;
        mp_addr = s_f[0][8:0];
      end
      UE: dut.echo.flip(int'(s_f[0]), int'(s_f[1]));
      UT: dut.coefs.table_ram.flip(int'(s_f[0]), int'(s_f[1]));
      UV: upset_voted(int'(s_f[0]), int'(s_f[1]), int'(s_f[2]));
      UQ: dut.queue.store.flip(int'(s_f[0]), int'(s_f[1]));
      UD: dut.decisions.flip(int'(s_f[0]), int'(s_f[1]));
      PRM: begin
        prm_int_delay[0] = s_f[0][10:0];
        prm_int_delay[1] = s_f[1][10:0];
        prm_frac_sel[0]  = s_f[2][4:0];
        prm_frac_sel[1]  = s_f[3][4:0];
      end
      END: finished = 1'b1;
      default: fail($sformatf("unknown stimulus kind %0d", kind));
    endcase
  endtask

  // One event output seen in this tick must be the next expected event.
  task automatic check_event(input logic [31:0] kind, input logic [31:0] value);
    events++;
    if (!v_more) fail($sformatf("event %0d with none expected", kind));
    else if (v_tick != tick || v_kind != kind || v_value != value)
      fail($sformatf("event %0d value %h, expected event %0d value %h at tick %0d",
                     kind, value, v_kind, v_value, v_tick));
    next_event();
  endtask

  initial begin
    if (!$value$plusargs("dir=%s", dir)) $fatal(1, "tb_aligner: +dir= not given");
    upset_head = "";
    if (!$value$plusargs("upset_head=%s", upset_head) && $test$plusargs("upset_head")) upset_head = "all";
    if (!(upset_head == "" || hits("bank") || hits("slot") || hits("ustart") || hits("factor") ||
          hits("read")))
      $fatal(1, "tb_aligner: unknown +upset_head=%s", upset_head);
    stim_fd = $fopen({dir, "/stim.txt"}, "r");
    exp_fd  = $fopen({dir, "/expect.txt"}, "r");
    ev_fd   = $fopen({dir, "/events.txt"}, "r");
    if (stim_fd == 0 || exp_fd == 0 || ev_fd == 0) $fatal(1, "tb_aligner: cannot open files in %s", dir);
    next_stim();
    next_expect();
    next_event();

    while (!finished) begin
      @(negedge clk);
      tick       = now;
      y_valid    = 1'b0;
      corr_valid = 1'b0;
      mp_req     = 1'b0;
      mp_we      = 1'b0;
      if (s_more && s_tick < tick) $fatal(1, "tb_aligner: stimulus out of order at tick %0d", s_tick);
      while (s_more && s_tick == tick) begin
        apply(s_kind);
        next_stim();
      end

      // OUTPUT WORDS
      #1;

      // HEAD UPSETS
      // In every activation tick one copy of the decoded head word is hit in its bank, slot or
      // start field, and in the tick after it the same copy of the loaded factor and its valid bit.
      // The copy turns round from one activation to the next.
      if (factor_due) begin
        dut.factor_reg.upset(factor_copy, factor_bit);
        dut.fok_reg.upset(factor_copy, 0);
        factor_due = 1'b0;
        #1;
      end
      // The read register that the copies decode is hit in the tick before an activation. Every
      // queue word carries a single error from the stimulus by then, so the decoder sees a double
      // error and passes the bank bit through inverted.
      lead_next = dut.rd_tick[16:1] - dut.head_ustart;
      if (hits("read") && dut.even && dut.head_ok && !lead_next[15]) begin
        dut.queue.head_code_prev[0] = !dut.queue.head_code_prev[0];
        read_upsets++;
        #1;
      end

      // An activation that a hit has put off by a tick pair is not hit again.
      if (upset_head != "" && dut.activate && tick != last_hit + 64'd2) begin
        last_hit = tick;
        if (hits("bank"))   dut.queue.head_reg.upset(head_upsets % 3, 0);
        if (hits("slot"))   dut.queue.head_reg.upset(head_upsets % 3, 1 + head_upsets % 3);
        if (hits("ustart")) dut.queue.head_reg.upset(head_upsets % 3, 19);
        if (hits("factor")) begin
          factor_due  = 1'b1;
          factor_copy = head_upsets % 3;
          factor_bit  = head_upsets % 2 ? 12 : 30;
        end
        head_upsets++;
        #1;
      end
      if (a_valid) begin
        if (e_more && e_tick == tick) begin
          words++;
          if (a_u != e_u || a_i != e_i[15:0] || a_q != e_q[15:0] || a_in != e_in[0] ||
              a_flag != e_flag[0] || a_blank != e_blank[0] || a_perr != e_perr[0])
            fail($sformatf("u %0d got i %h q %h in %b flag %b blank %b perr %b, expected u %0d i %h q %h in %b flag %b blank %b perr %b",
                           a_u, a_i, a_q, a_in, a_flag, a_blank, a_perr,
                           e_u, e_i[15:0], e_q[15:0], e_in[0], e_flag[0], e_blank[0], e_perr[0]));
          next_expect();
        end else if (e_more && e_tick < tick) begin
          fail($sformatf("expected word at tick %0d not seen", e_tick));
          next_expect();
        end
      end else if (e_more && e_tick == tick) begin
        fail("a_valid low where a word is expected");
        next_expect();
      end

      // EVENTS
      if (!rst) begin
        if (rx_done) check_event(1, 0);
        if (tx_done) check_event(2, 0);
        if (par_err) check_event(3, 0);
        if (mp_ack) check_event(4, 32'(mp_rcode));
        if (ecc_double) fail("unexpected ecc_double");
      end

      now = now + 64'd1;
    end

    if (e_more) fail($sformatf("expected words left from tick %0d", e_tick));
    if (v_more) fail($sformatf("expected events left from tick %0d", v_tick));
    if (words == 0) fail("no output word compared");
    if (upset_head != "" && head_upsets == 0) fail("no activation to upset");
    if (hits("read") && read_upsets == 0) fail("no read upset before an activation");
    if (upset_head != "")
      $display("tb_aligner: %0d activations, %0d read upsets, +upset_head=%s", head_upsets, read_upsets,
               upset_head);
    $display("tb_aligner: %0d of %0d words and %0d of %0d events compared, %0d errors",
             words, expected_words, events, expected_events, errors);
    if (errors != 0) $fatal(1, "tb_aligner: FAIL");
    $display("tb_aligner: PASS");
    $finish;
  end

endmodule

`default_nettype wire
