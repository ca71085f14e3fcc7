// Plays model-made aligner streams and lines into the weighted sum and checks every output word.
`default_nettype none
`timescale 1ns / 1ps

module tb_wsum;

  localparam int RST = 0, A = 1, LN = 2, MW = 3, MR = 4, UT = 5, PRM = 6, END = 7, GARBAGE = 8, RU = 9;
  localparam int LINES = 16;

  logic clk = 1'b0;
  always #4.1667 clk = ~clk;

  // DUT
  logic                  rst = 1'b1;
  logic [63:0]           tick = '0;
  logic                  a_valid = 1'b0;
  logic [3:0][15:0]      a_i = '0, a_q = '0;
  logic [3:0]            a_in = '0, a_flag = '0, a_blank = '0, a_perr = '0;
  logic                  ln_valid = 1'b0, ln_ready;
  logic [2:0]            ln_slot = '0;
  logic [31:0]           ln_ustart = '0;
  logic [15:0]           ln_len = '0;
  logic [7:0]            ln_banks = '0;
  logic [1:0][1:0]       prm_chan_sel = '0;
  logic [1:0][3:0]       prm_weight_step = '0, prm_sum_shift = '0;
  logic [3:0]            mp_req = '0, mp_we = '0, mp_ack;
  logic [3:0][10:0]      mp_addr = '0;
  logic [3:0][38:0]      mp_wcode = '0, mp_rcode;
  logic                  s_valid, s_first, s_last, s_flag, ch_flag, ecc_double;
  logic [2:0]            s_slot, fl_slot;
  logic [15:0]           s_i, s_q, ch_i, ch_q;
  logic [3:0][7:0]       fl_set;

  wsum dut (.*);

  // FILES
  integer stim_fd, exp_fd, ev_fd;
  string  dir;
  logic [63:0] s_tick;
  logic [31:0] s_kind;
  logic [39:0] s_f [8];
  logic        s_more;
  logic [63:0] e_tick;
  logic [31:0] e_slot, e_first, e_last, e_si, e_sq, e_sflag, e_chi, e_chq, e_chflag, e_fl;
  logic        e_more;
  logic [63:0] v_tick;
  logic [31:0] v_kind;
  logic [3:0][39:0] v_val;
  logic        v_more;
  integer      errors = 0, words = 0, events = 0, expected_words = 0, expected_events = 0;
  logic        finished = 1'b0;
  logic [63:0] now = '0;

  // LINE DESCRIPTORS, presented one at a time after the previous take
  logic [2:0]  line_slot [LINES];
  logic [31:0] line_ustart [LINES];
  logic [15:0] line_len [LINES];
  logic [7:0]  line_banks [LINES];
  logic [63:0] line_from [LINES];
  integer      line_count = 0, line_next = 0;
  logic        line_gap = 1'b0;

  task automatic next_stim();
    s_more = $fscanf(stim_fd, "%h %h %h %h %h %h %h %h %h %h\n", s_tick, s_kind,
                     s_f[0], s_f[1], s_f[2], s_f[3], s_f[4], s_f[5], s_f[6], s_f[7]) == 10;
  endtask

  task automatic next_expect();
    e_more = $fscanf(exp_fd, "%h %h %h %h %h %h %h %h %h %h %h\n", e_tick, e_slot, e_first, e_last,
                     e_si, e_sq, e_sflag, e_chi, e_chq, e_chflag, e_fl) == 11;
    if (e_more) expected_words++;
  endtask

  task automatic next_event();
    v_more = $fscanf(ev_fd, "%h %h %h %h %h %h\n", v_tick, v_kind, v_val[0], v_val[1], v_val[2],
                     v_val[3]) == 6;
    if (v_more) expected_events++;
  endtask

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) $display("tb_wsum: tick %0d: %s", tick, what);
  endtask

  task automatic flip_weight(input int c, input int addr, input int index);
    case (c)
      0: dut.g_table[0].weights.flip(addr, index);
      1: dut.g_table[1].weights.flip(addr, index);
      2: dut.g_table[2].weights.flip(addr, index);
      default: dut.g_table[3].weights.flip(addr, index);
    endcase
  endtask

  // One copy of a voted register, numbered as in gen.py
  task automatic upset_reg(input int id, input int copy, input int index);
    case (id)
      0: dut.alive_reg.upset(copy, index);
      1: dut.even_reg.upset(copy, index);
      2: dut.front_reg.upset(copy, index);
      3: dut.f1_reg.upset(copy, index);
      4: dut.stale_reg.upset(copy, index);
      5: dut.f2_reg.upset(copy, index);
      6: dut.state_reg.upset(copy, index);
      7: dut.line_reg.upset(copy, index);
      8: dut.g_tag[0].mark_reg.upset(copy, index);
      9: dut.g_tag[1].mark_reg.upset(copy, index);
      10: dut.g_tag[2].mark_reg.upset(copy, index);
      11: dut.g_tag[3].mark_reg.upset(copy, index);
      12: dut.g_tag[4].mark_reg.upset(copy, index);
      13: dut.g_tag[5].mark_reg.upset(copy, index);
      14: dut.g_tag[6].mark_reg.upset(copy, index);
      15: dut.g_tag[7].mark_reg.upset(copy, index);
      16: dut.event_reg.upset(copy, index);
      17: dut.mark_reg.upset(copy, index);
      18: dut.flag_reg.upset(copy, index);
      default: fail($sformatf("register upset of unknown register %0d", id));
    endcase
  endtask

  task automatic apply(input logic [31:0] kind);
    case (kind)
      RST: rst = s_f[0][0];
      A: begin
        a_valid = 1'b1;
        for (int c = 0; c < 4; c++) begin
          a_i[c]     = s_f[1 + c][31:16];
          a_q[c]     = s_f[1 + c][15:0];
          a_in[c]    = s_f[5][4 * c];
          a_flag[c]  = s_f[5][4 * c + 1];
          a_blank[c] = s_f[5][4 * c + 2];
          a_perr[c]  = s_f[5][4 * c + 3];
        end
      end
      GARBAGE: begin
        a_valid = 1'b0;
        for (int c = 0; c < 4; c++) begin
          a_i[c] = s_f[0][15:0] ^ 16'(c);
          a_q[c] = s_f[0][31:16];
        end
        {a_in, a_flag, a_blank, a_perr} = s_f[1][15:0];
      end
      LN: begin
        line_slot[s_f[0]]   = s_f[1][2:0];
        line_ustart[s_f[0]] = s_f[2][31:0];
        line_len[s_f[0]]    = s_f[3][15:0];
        line_banks[s_f[0]]  = s_f[4][7:0];
        line_from[s_f[0]]   = 64'(s_f[5]);
        line_count++;
      end
      MW: begin
        mp_req = '1;
        mp_we  = '1;
        for (int c = 0; c < 4; c++) begin
          mp_addr[c]  = s_f[0][10:0];
          mp_wcode[c] = s_f[1 + c][38:0];
        end
      end
      MR: begin
        mp_req = '1;
        mp_we  = '0;
        for (int c = 0; c < 4; c++) mp_addr[c] = s_f[0][10:0];
      end
      UT: flip_weight(int'(s_f[0]), int'(s_f[1]), int'(s_f[2]));
      RU: upset_reg(int'(s_f[0]), int'(s_f[1]), int'(s_f[2]));
      PRM: begin
        prm_chan_sel[0]    = s_f[0][1:0];
        prm_chan_sel[1]    = s_f[1][1:0];
        prm_weight_step[0] = s_f[2][3:0];
        prm_weight_step[1] = s_f[3][3:0];
        prm_sum_shift[0]   = s_f[4][3:0];
        prm_sum_shift[1]   = s_f[5][3:0];
      end
      END: finished = 1'b1;
      default: fail($sformatf("unknown stimulus kind %0d", kind));
    endcase
  endtask

  task automatic check_event(input logic [31:0] kind, input logic [3:0][39:0] val);
    events++;
    if (!v_more) fail($sformatf("event %0d with none expected", kind));
    else if (v_tick != tick || v_kind != kind || v_val[0] != val[0] || v_val[1] != val[1] ||
             v_val[2] != val[2] || v_val[3] != val[3])
      fail($sformatf("event %0d (%h %h %h %h), expected event %0d (%h %h %h %h) at tick %0d", kind,
                     val[0], val[1], val[2], val[3], v_kind, v_val[0], v_val[1], v_val[2], v_val[3],
                     v_tick));
    next_event();
  endtask

  logic [3:0][39:0] ack_val;
  logic [3:0][39:0] no_val;

  initial begin
    if (!$value$plusargs("dir=%s", dir)) $fatal(1, "tb_wsum: +dir= not given");
    stim_fd = $fopen({dir, "/stim.txt"}, "r");
    exp_fd  = $fopen({dir, "/expect.txt"}, "r");
    ev_fd   = $fopen({dir, "/events.txt"}, "r");
    if (stim_fd == 0 || exp_fd == 0 || ev_fd == 0) $fatal(1, "tb_wsum: cannot open files in %s", dir);
    for (int k = 0; k < 4; k++) no_val[k] = '0;
    next_stim();
    next_expect();
    next_event();

    while (!finished) begin
      @(negedge clk);
      tick    = now;
      mp_req  = '0;
      mp_we   = '0;
      if (s_more && s_tick < tick) $fatal(1, "tb_wsum: stimulus out of order at tick %0d", s_tick);
      while (s_more && s_tick == tick) begin
        apply(s_kind);
        next_stim();
      end

      // DESCRIPTOR HANDSHAKE
      // ln_valid drops for the tick after a take, as the sequencer's does.
      ln_valid = !line_gap && line_next < line_count && tick >= line_from[line_next];
      if (ln_valid) begin
        ln_slot   = line_slot[line_next];
        ln_ustart = line_ustart[line_next];
        ln_len    = line_len[line_next];
        ln_banks  = line_banks[line_next];
      end

      // OUTPUT WORDS
      #1;
      if (s_valid) begin
        if (e_more && e_tick == tick) begin
          words++;
          if (s_slot != e_slot[2:0] || s_first != e_first[0] || s_last != e_last[0] ||
              s_i != e_si[15:0] || s_q != e_sq[15:0] || s_flag != e_sflag[0] ||
              ch_i != e_chi[15:0] || ch_q != e_chq[15:0] || ch_flag != e_chflag[0] ||
              fl_set != e_fl || fl_slot != e_slot[2:0])
            fail($sformatf("got slot %0d first %b last %b s %h %h flag %b ch %h %h flag %b fl %h, expected slot %0d first %b last %b s %h %h flag %b ch %h %h flag %b fl %h",
                           s_slot, s_first, s_last, s_i, s_q, s_flag, ch_i, ch_q, ch_flag, fl_set,
                           e_slot, e_first[0], e_last[0], e_si[15:0], e_sq[15:0], e_sflag[0],
                           e_chi[15:0], e_chq[15:0], e_chflag[0], e_fl));
          next_expect();
        end else fail("unexpected s_valid");
      end else begin
        if (e_more && e_tick == tick) begin
          fail("s_valid low where a word is expected");
          next_expect();
        end
        if (fl_set != '0) fail("fl_set without s_valid");
      end

      // EVENTS
      if (!rst) begin
        if (mp_ack != '0) begin
          if (mp_ack != '1) fail("maintenance acks apart");
          for (int c = 0; c < 4; c++) ack_val[c] = 40'(mp_rcode[c]);
          check_event(1, ack_val);
        end
        if (ecc_double) check_event(2, no_val);
      end

      line_gap = ln_valid && ln_ready;
      if (line_gap) line_next++;
      @(posedge clk);
      now = now + 64'd1;
    end

    if (e_more) fail($sformatf("expected words left from tick %0d", e_tick));
    if (v_more) fail($sformatf("expected events left from tick %0d", v_tick));
    if (words == 0) fail("no output word compared");
    if (line_next != line_count) fail($sformatf("%0d of %0d lines taken", line_next, line_count));
    $display("tb_wsum: %0d of %0d words and %0d of %0d events compared, %0d errors",
             words, expected_words, events, expected_events, errors);
    if (errors != 0) $fatal(1, "tb_wsum: FAIL");
    $display("tb_wsum: PASS");
    $finish;
  end

endmodule

`default_nettype wire
