// Registered descriptor pipelines of the sequencer, recomputed every tick from the slot state and table.
`default_nettype none

module seq_events
  import seq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // VOTED SLOT STATE
  input  logic [7:0]            sv_v,
  input  logic [7:0]            sg_v,
  input  logic [7:0]            sw_v,
  input  logic [7:0][6:0]       sb_v,
  input  logic [2:0]            txp_v,
  input  logic [3:0][2:0]       rxp_v,
  input  logic [2:0]            lnp_v,
  input  logic                  ln_pend_v,    // PRI entry of the line slot not yet written
  input  logic [31:0]           kn_v,

  // SLOT TABLE WRITE, VOTED
  input  logic                  slot_we,
  input  logic [2:0]            slot_addr,
  input  logic [38:0]           slot_time,
  input  logic [36:0]           slot_rest,
  output logic                  slot_single,  // a read corrected
  output logic                  slot_double,  // a read uncorrectable

  // BANKED PARAMETERS
  input  logic [1:0][15:0]      prm_tx_len,
  input  logic [1:0][19:0]      prm_range_delay,
  input  logic [1:0][3:0][15:0] prm_win_delay,
  input  logic [1:0][3:0][15:0] prm_win_len,
  input  logic [1:0][3:0]       prm_chan_en,
  input  logic [1:0][3:0][4:0]  prm_atten,
  input  logic [1:0][3:0][10:0] prm_tone_len,
  input  logic [1:0][3:0][10:0] prm_int_delay,

  // DESCRIPTORS, ONE COPY PER SEQUENCER COPY AND VOTED
  // The voted descriptors carry only the fields shown at the ports, the rest are zero. The
  // transmit and receive descriptors of each channel come from a tap of their own.
  output tx_desc_t [2:0]        tx_copy,
  output rx_desc_t [2:0][3:0]   rx_copy,
  output ln_desc_t [2:0]        ln_copy,
  output tx_desc_t [3:0]        tx,           // channel c
  output rx_desc_t [3:0]        rx,
  output ln_desc_t              ln
);

  // INPUT REGISTERS
  // The vote arrives from u_copy_a and is registered before the slot reads.
  logic [7:0]       sv, sg, sw;
  logic [7:0][6:0]  sb;
  logic [2:0]       txp, lnp;
  logic [3:0][2:0]  rxp;
  logic             ln_pend;
  logic [31:0]      kn;

  always_ff @(posedge clk) begin
    sv      <= sv_v;
    sg      <= sg_v;
    sw      <= sw_v;
    sb      <= sb_v;
    txp     <= txp_v;
    rxp     <= rxp_v;
    lnp     <= lnp_v;
    ln_pend <= ln_pend_v;
    kn      <= kn_v;
  end

  // SLOT TABLE
  // Written at the edge that loads the input registers, so a read belongs to the same
  // snapshot as the voted slot bits. An entry not written since reset reads as zero.
  // Errors count only in valid slots, because a released entry is rewritten before use.
  // A write of the copies takes the port before a scrub write.
  logic [38:0]       tx_code, ln_time_code;
  logic [3:0][38:0]  rx_code;
  logic [36:0]       ln_rest_code;
  logic              fix_time_we, fix_rest_we;
  logic [2:0]        fix_addr;
  logic [38:0]       fix_time_code;
  logic [36:0]       fix_rest_code;

  seq_slots u_slots (
    .clk,
    .time_we (slot_we || fix_time_we),
    .rest_we (slot_we || fix_rest_we),
    .waddr   (slot_we ? slot_addr : fix_addr),
    .wtime   (slot_we ? slot_time : fix_time_code),
    .wrest   (slot_we ? slot_rest : fix_rest_code),
    .tx_addr (txp), .rx_addr (rxp), .ln_addr (lnp),
    .tx_time (tx_code), .rx_time (rx_code), .ln_time (ln_time_code), .ln_rest (ln_rest_code)
  );

  logic [5:0]       read_single, read_double;
  logic [5:0]       single_q, double_q;         // each read port's flags, ORed a tick later
  logic [6:0]       fix2;                     // tx, rx 0 to 3, line time, line rest
  logic [3:0][2:0]  rx_fix_slot;
  logic [3:0][31:0] rx_fix_data;

  // LOADED DESCRIPTOR GUARD
  // A word that turns uncorrectable after its descriptor has been loaded must not replace it.
  // The drop or enable bit of such a result alternates, so no two successive results agree
  // and the hold copies keep the descriptor read before the error. The test is made one stage
  // ahead of the hold input to keep it off the compare path of the hold.
  logic keep_phase;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) keep_phase <= 1'b0;
    else     keep_phase <= !keep_phase;
  end

  // TRANSMIT
  tx_desc_t    tx1, tx2, tx_vote;
  logic        tx_keep;
  logic [6:0]  tx_b;
  logic [38:0] tx_code1;
  logic        tx_written1;
  logic [31:0] tx_time2;
  logic        tx_single2, tx_double2;

  assign tx_b = tx1.banks;

  secded_dec #(.DW(32)) u_tx_dec (
    .code (tx_code1), .data (tx_time2), .single (tx_single2), .double (tx_double2)
  );

  assign read_single[0] = tx1.valid && tx_single2;
  assign read_double[0] = tx1.valid && tx_double2;
  assign tx_keep        = tx_vote.valid && !tx_vote.drop && tx_vote.slot == tx1.slot
                          && tx_vote.gen == tx1.gen;

  always_ff @(posedge clk) begin
    tx1         <= '0;
    tx1.valid   <= sv[txp];
    tx1.slot    <= txp;
    tx1.gen     <= sg[txp];
    tx1.banks   <= sb[txp];
    tx_code1    <= tx_code;
    tx_written1 <= sw[txp];

    tx2       <= tx1;
    tx2.drop  <= read_double[0] && !(tx_keep && keep_phase);
    tx2.start <= tx_written1 ? tx_time2 : 32'd0;
    tx2.len   <= prm_tx_len[tx_b[0]];
  end

  logic     tx_load;
  tx_desc_t tx_dl;

  seq_hold #(.W($bits(tx_desc_t))) u_tx (
    .clk, .rst, .d (tx2), .q_a (tx_copy[0]), .q_b (tx_copy[1]), .q_c (tx_copy[2]), .q (tx_vote),
    .load (tx_load), .d_load (tx_dl)
  );

  // One tap per channel: three registers loaded at the same edges as the hold's copies, so their
  // vote equals the hold's vote in every cycle, and the channel's vote and the logic behind it can
  // sit at the channel, off the long route from the hold. An upset tap copy is reloaded at the
  // next edge on which the hold loads.
  for (genvar c = 0; c < 4; c++) begin : g_tx_tap
    logic [57:0] tap_q;

    tmr_reload_reg #(.W(58)) u_tap (
      .clk, .rst, .en (tx_load), .d ({tx_dl.slot, tx_dl.start, tx_dl.len, tx_dl.banks}), .q (tap_q)
    );

    always_comb begin
      tx[c] = '0;
      {tx[c].slot, tx[c].start, tx[c].len, tx[c].banks} = tap_q;
    end
  end

  // RECEIVE
  // Slot read, decode with parameter select and RANGE_DELAY + WIN_DELAY_c, the start, then
  // the window and calibration ends in the narrow width of the copies' event tests.
  for (genvar c = 0; c < 4; c++) begin : g_rx
    rx_desc_t    rx1, rx2, rx3, rx4, rx_vote;
    logic        drop2, drop3, keep;
    logic [10:0] tone2, tone3;
    logic [20:0] delay2;
    logic [6:0]  b1;
    logic [38:0] code1;
    logic        written1;
    logic [31:0] time2;
    logic        single2, double2;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0][15:0] wl_row, wd_row;
    logic [3:0]       en_row;
    logic [3:0][4:0]  att_row;
    logic [3:0][10:0] tone_row;
    /* verilator lint_on UNUSEDSIGNAL */

    assign b1       = rx1.banks;
    assign wl_row   = prm_win_len[b1[1]];
    assign wd_row   = prm_win_delay[b1[1]];
    assign en_row   = prm_chan_en[b1[1]];
    assign att_row  = prm_atten[b1[1]];
    assign tone_row = prm_tone_len[b1[3]];

    secded_dec #(.DW(32)) u_dec (.code (code1), .data (time2), .single (single2), .double (double2));

    assign read_single[1+c] = rx1.valid && single2;
    assign read_double[1+c] = rx1.valid && double2;

    always_ff @(posedge clk) begin
      rx1       <= '0;
      rx1.valid <= sv[rxp[c]];
      rx1.slot  <= rxp[c];
      rx1.gen   <= sg[rxp[c]];
      rx1.banks <= sb[rxp[c]];
      code1     <= rx_code[c];
      written1  <= sw[rxp[c]];

      rx2       <= rx1;
      rx2.start <= written1 ? time2 : 32'd0;
      rx2.len   <= wl_row[c];
      rx2.en    <= en_row[c] && !read_double[1+c];
      drop2     <= read_double[1+c];
      rx2.atten <= att_row[c];
      tone2     <= tone_row[c];
      delay2    <= {1'b0, prm_range_delay[b1[0]]} + {5'b0, wd_row[c]};

      rx3       <= rx2;
      rx3.start <= rx2.start + {11'b0, delay2};
      drop3     <= drop2;
      tone3     <= tone2;

      rx4      <= rx3;
      rx4.stop <= rx3.start[EW-1:0] + EW'(rx3.len);
      rx4.cal  <= rx3.start[EW-1:0] + EW'(tone3);
      if (drop3 && keep) rx4.en <= keep_phase;
    end

    assign rx_fix_slot[c] = rx2.slot;
    assign rx_fix_data[c] = rx2.start;


    assign keep = rx_vote.valid && rx_vote.en && rx_vote.slot == rx3.slot
                  && rx_vote.gen == rx3.gen;

    logic        load;
    rx_desc_t    dl;
    logic [57:0] tap_q;

    seq_hold #(.W($bits(rx_desc_t))) u_rx (
      .clk, .rst, .d (rx4),
      .q_a (rx_copy[0][c]), .q_b (rx_copy[1][c]), .q_c (rx_copy[2][c]), .q (rx_vote),
      .load, .d_load (dl)
    );

    // The channel's own tap; the hold's copies feed the sequencer copies and its vote the keep test.
    tmr_reload_reg #(.W(58)) u_tap (
      .clk, .rst, .en (load), .d ({dl.slot, dl.start, dl.len, dl.banks}), .q (tap_q)
    );

    always_comb begin
      rx[c] = '0;
      {rx[c].slot, rx[c].start, rx[c].len, rx[c].banks} = tap_q;
    end

    logic unused;
    assign unused = ^{b1[6:4], b1[2], rx_vote.start, rx_vote.len, rx_vote.atten, rx_vote.banks,
                      rx_vote.stop, rx_vote.cal, dl.valid, dl.gen, dl.en, dl.atten, dl.stop, dl.cal};
  end

  // LINE
  // Slot read, parameter select, channel offsets with RANGE_DELAY added to the slot
  // time, channel ends, two rounds of minimum and maximum, span, then the line start.
  // RANGE_DELAY cancels from the length. Without an enabled channel the span runs
  // from 2^23 - 1 to zero, so the start moves by 2^23 - 1 and the length is 1.
  ln_desc_t         ln1, ln2, ln3, ln4, ln5, ln6, ln7, ln8;
  logic [38:0]      ln_time1;
  logic [36:0]      ln_rest1;
  logic             ln_written1;
  logic [31:0]      ln_time2;
  logic [29:0]      ln_rest2;
  logic [1:0]       ln_single2, ln_double2;
  logic [7:0]       klow2, ln_klow2;
  logic [31:0]      kn1, kn2, kn3;
  logic [7:0]       kdiff3;
  logic [19:0]      rd2;
  logic [3:0]       en2, en3, en4, en5, en6;
  logic [3:0][15:0] wd2, wl2, wl3;
  logic [3:0][10:0] id2;
  logic [3:0][16:0] lo3;
  logic [3:0][17:0] lo4, hi4;
  logic [1:0][17:0] lo5, hi5;
  logic [17:0]      lo6, hi6;
  logic [22:0]      us7;
  logic [15:0]      len7;
  logic [6:0]       ln_b;

  assign ln_b = ln1.banks;

  secded_dec #(.DW(32)) u_ln_dec_time (
    .code (ln_time1), .data (ln_time2), .single (ln_single2[0]), .double (ln_double2[0])
  );
  secded_dec #(.DW(30)) u_ln_dec_rest (
    .code (ln_rest1), .data (ln_rest2), .single (ln_single2[1]), .double (ln_double2[1])
  );

  assign read_single[5] = ln1.valid && |ln_single2;
  assign read_double[5] = ln1.valid && |ln_double2;
  assign klow2          = ln_written1 ? ln_rest2[29:22] : 8'd0;

  always_ff @(posedge clk) begin
    ln1         <= '0;
    ln1.valid   <= sv[lnp] && !ln_pend;
    ln1.slot    <= lnp;
    ln1.gen     <= sg[lnp];
    ln1.banks   <= sb[lnp];
    ln_time1    <= ln_time_code;
    ln_rest1    <= ln_rest_code;
    ln_written1 <= sw[lnp];
    kn1         <= kn;

    ln2        <= ln1;
    ln2.ustart <= ln_written1 ? ln_time2 : 32'd0;
    ln2.index  <= ln_written1 ? ln_rest2[21:16] : 6'd0;
    ln2.pri    <= ln_written1 ? ln_rest2[15:0] : 16'd0;
    rd2    <= prm_range_delay[ln_b[0]];
    wd2    <= prm_win_delay[ln_b[1]];
    wl2    <= prm_win_len[ln_b[1]];
    en2    <= prm_chan_en[ln_b[1]];
    id2    <= prm_int_delay[ln_b[5]];
    kn2      <= kn1;
    ln_klow2 <= klow2;

    // The count is rebuilt over two steps, so the decode of the low byte ends in a register.
    ln3        <= ln2;
    kn3        <= kn2;
    kdiff3     <= kn2[7:0] - ln_klow2;
    ln3.ustart <= ln2.ustart + ((en2 != 4'd0) ? {12'b0, rd2} : 32'd0);
    en3        <= en2;
    wl3       <= wl2;
    for (int c = 0; c < 4; c++) lo3[c] <= {1'b0, wd2[c]} + {6'b0, id2[c]};

    ln4       <= ln3;
    ln4.count <= kn3 - {24'b0, kdiff3};
    en4       <= en3;
    for (int c = 0; c < 4; c++) begin
      lo4[c] <= en3[c] ? {1'b0, lo3[c]} : '1;
      hi4[c] <= en3[c] ? {1'b0, lo3[c]} + {2'b0, wl3[c]} : '0;
    end

    ln5 <= ln4;
    en5 <= en4;
    for (int p = 0; p < 2; p++) begin
      lo5[p] <= (lo4[2*p] < lo4[2*p+1]) ? lo4[2*p] : lo4[2*p+1];
      hi5[p] <= (hi4[2*p] > hi4[2*p+1]) ? hi4[2*p] : hi4[2*p+1];
    end

    ln6 <= ln5;
    en6 <= en5;
    lo6 <= (lo5[0] < lo5[1]) ? lo5[0] : lo5[1];
    hi6 <= (hi5[0] > hi5[1]) ? hi5[0] : hi5[1];

    ln7  <= ln6;
    us7  <= (en6 != 4'd0) ? {5'b0, lo6} : '1;
    len7 <= (en6 != 4'd0) ? 16'(hi6 - lo6) : 16'd1;

    ln8        <= ln7;
    ln8.ustart <= ln7.ustart + {9'b0, us7};
    ln8.len    <= len7;
  end

  // SCRUB
  // A word read with a single error in a valid slot is encoded again from its corrected
  // data and written to every replica of that word. The request is written only when two
  // successive reads give the same one, and the write takes the registered earlier request,
  // so an upset of any register on the way changes one request and stops the write. A write
  // of the copies in the three edges before could have replaced the word after both reads,
  // so it also stops the write.
  typedef struct packed {
    logic        valid;
    logic        rest;                        // line rest word, else the time word
    logic [2:0]  slot;
    logic [31:0] data;
  } fix_t;

  fix_t       fix, fix_prev, fix_next;
  fix_t [6:0] fix_source;                     // tx, rx of channels 0 to 3, line time, line rest
  logic [2:0] written_recent;
  logic       fix_go, fix_same_data;

  // The lowest numbered source with a corrected read wins the tick.
  always_comb begin
    fix_source[0] = {1'b1, 1'b0, tx2.slot, 32'(tx2.start)};
    for (int c = 0; c < 4; c++)
      fix_source[1+c] = {1'b1, 1'b0, rx_fix_slot[c], rx_fix_data[c]};
    fix_source[5] = {1'b1, 1'b0, ln2.slot, 32'(ln2.ustart)};
    fix_source[6] = {1'b1, 1'b1, ln2.slot, 32'({2'b0, ln_klow2, ln2.index, ln2.pri})};

    fix_next = '0;
    for (int i = 6; i >= 0; i--)
      if (fix2[i]) fix_next = fix_source[i];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      fix2           <= '0;
      fix            <= '0;
      fix_prev       <= '0;
      fix_same_data  <= 1'b0;
      written_recent <= '0;
    end else begin
      fix2 <= {ln1.valid && ln_single2[1], ln1.valid && ln_single2[0], read_single[4:0]};

      fix            <= fix_next;
      fix_prev       <= fix;
      fix_same_data  <= fix_next.data == fix.data;
      written_recent <= {written_recent[1:0], slot_we};
    end
  end

  // The data are compared a tick ahead, because the word written comes from the code registers
  // and not from fix_prev. Valid, word and slot, which steer the write, are compared as they are.
  assign fix_go      = fix_prev.valid && fix.valid && fix.rest == fix_prev.rest && fix.slot == fix_prev.slot
                       && fix_same_data && written_recent == 3'd0;
  assign fix_time_we = fix_go && !fix_prev.rest;
  assign fix_rest_we = fix_go && fix_prev.rest;
  assign fix_addr    = fix_prev.slot;

  // The code words are formed from the newer request and registered with the older one, so
  // the write port sees registers. An upset of these registers writes a word with one bit
  // wrong, which the next read corrects and the scrub rewrites.
  logic [38:0] fix_time_next;
  logic [36:0] fix_rest_next;

  secded_enc #(.DW(32)) u_fix_enc_time (.data (fix.data), .code (fix_time_next));
  secded_enc #(.DW(30)) u_fix_enc_rest (.data (fix.data[29:0]), .code (fix_rest_next));

  always_ff @(posedge clk) begin
    fix_time_code <= fix_time_next;
    fix_rest_code <= fix_rest_next;
  end

  // ECC STATUS
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      single_q    <= '0;
      double_q    <= '0;
      slot_single <= 1'b0;
      slot_double <= 1'b0;
    end else begin
      single_q    <= read_single;
      double_q    <= read_double;
      slot_single <= |single_q;
      slot_double <= |double_q;
    end
  end

  ln_desc_t ln_vote, ln_dl;
  logic     ln_load;

  logic unused;
  assign unused = ^{tx_b[6:1], ln_b[6], ln_b[4:2], fix_prev.data, ln_load, ln_dl,
                    tx_vote.start, tx_vote.len, tx_vote.banks, tx_dl.valid, tx_dl.drop, tx_dl.gen};

  seq_hold #(.W($bits(ln_desc_t))) u_ln (
    .clk, .rst, .d (ln8), .q_a (ln_copy[0]), .q_b (ln_copy[1]), .q_c (ln_copy[2]), .q (ln_vote),
    .load (ln_load), .d_load (ln_dl)
  );

  always_comb begin
    ln       = ln_vote;
    ln.valid = 1'b0;
    ln.gen   = 1'b0;
  end

endmodule

`default_nettype wire
