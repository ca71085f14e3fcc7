// Registered descriptor pipelines of the sequencer, recomputed every tick from the voted slot state.
`default_nettype none

module seq_events
  import seq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // VOTED SLOT STATE
  input  logic [7:0]            sv_v,
  input  logic [7:0][31:0]      st_v,
  input  logic [7:0][6:0]       sb_v,
  input  logic [7:0][7:0]       sk_v,
  input  logic [7:0][5:0]       si_v,
  input  logic [7:0][15:0]      sp_v,
  input  logic [2:0]            txp_v,
  input  logic [3:0][2:0]       rxp_v,
  input  logic [2:0]            lnp_v,
  input  logic                  ln_pend_v,    // PRI entry of the line slot not yet written
  input  logic [31:0]           kn_v,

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
  output tx_desc_t [2:0]        tx_copy,
  output rx_desc_t [2:0][3:0]   rx_copy,
  output ln_desc_t [2:0]        ln_copy,
  output tx_desc_t              tx,
  output rx_desc_t [3:0]        rx,
  output ln_desc_t              ln
);

  // INPUT REGISTERS
  // The vote arrives from u_copy_a and is registered before the slot reads.
  logic [7:0]       sv;
  logic [7:0][31:0] st;
  logic [7:0][6:0]  sb;
  logic [7:0][7:0]  sk;
  logic [7:0][5:0]  si;
  logic [7:0][15:0] sp;
  logic [2:0]       txp, lnp;
  logic [3:0][2:0]  rxp;
  logic             ln_pend;
  logic [31:0]      kn;

  always_ff @(posedge clk) begin
    sv      <= sv_v;
    st      <= st_v;
    sb      <= sb_v;
    sk      <= sk_v;
    si      <= si_v;
    sp      <= sp_v;
    txp     <= txp_v;
    rxp     <= rxp_v;
    lnp     <= lnp_v;
    ln_pend <= ln_pend_v;
    kn      <= kn_v;
  end

  logic [7:0] sg;                   // generation bit of every slot

  for (genvar s = 0; s < 8; s++) begin : g_gen
    assign sg[s] = sk[s][3];
  end

  // TRANSMIT
  tx_desc_t   tx1, tx2;
  logic [6:0] tx_b;

  assign tx_b = tx1.banks;

  always_ff @(posedge clk) begin
    tx1.valid <= sv[txp];
    tx1.slot  <= txp;
    tx1.gen   <= sg[txp];
    tx1.start <= st[txp];
    tx1.len   <= '0;
    tx1.banks <= sb[txp];

    tx2     <= tx1;
    tx2.len <= prm_tx_len[tx_b[0]];
  end

  seq_hold #(.W($bits(tx_desc_t))) u_tx (
    .clk, .rst_n, .d (tx2), .q_a (tx_copy[0]), .q_b (tx_copy[1]), .q_c (tx_copy[2]), .q (tx)
  );

  // RECEIVE
  // Slot read with parameter select and RANGE_DELAY, then WIN_DELAY_c, then one
  // register to keep the latency of the original four steps.
  for (genvar c = 0; c < 4; c++) begin : g_rx
    rx_desc_t    rx1, rx2, rx3, rx4;
    logic [15:0] wd2;
    logic [6:0]  b1;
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

    always_ff @(posedge clk) begin
      rx1       <= '0;
      rx1.valid <= sv[rxp[c]];
      rx1.slot  <= rxp[c];
      rx1.gen   <= sg[rxp[c]];
      rx1.start <= st[rxp[c]];
      rx1.banks <= sb[rxp[c]];

      rx2       <= rx1;
      rx2.start <= rx1.start + {12'b0, prm_range_delay[b1[0]]};
      rx2.len   <= wl_row[c];
      rx2.en    <= en_row[c];
      rx2.atten <= att_row[c];
      rx2.tone  <= tone_row[c];
      wd2       <= wd_row[c];

      rx3       <= rx2;
      rx3.start <= rx2.start + {16'b0, wd2};

      rx4 <= rx3;
    end

    logic unused;
    assign unused = ^{b1[6:4], b1[2]};

    seq_hold #(.W($bits(rx_desc_t))) u_rx (
      .clk, .rst_n, .d (rx4),
      .q_a (rx_copy[0][c]), .q_b (rx_copy[1][c]), .q_c (rx_copy[2][c]), .q (rx[c])
    );
  end

  // LINE
  // Slot read, parameter select, channel offsets with RANGE_DELAY added to the slot
  // time, channel ends, two rounds of minimum and maximum, span, then the line start.
  // RANGE_DELAY cancels from the length. Without an enabled channel the span runs
  // from 2^23 - 1 to zero, so the start moves by 2^23 - 1 and the length is 1.
  ln_desc_t         ln1, ln2, ln3, ln4, ln5, ln6, ln7, ln8;
  logic [7:0]       klow1;
  logic [31:0]      kn1, kn2;
  logic [7:0]       kdiff2;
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

  always_ff @(posedge clk) begin
    ln1        <= '0;
    ln1.valid  <= sv[lnp] && !ln_pend;
    ln1.slot   <= lnp;
    ln1.gen    <= sg[lnp];
    ln1.ustart <= st[lnp];
    ln1.banks  <= sb[lnp];
    ln1.index  <= si[lnp];
    ln1.pri    <= sp[lnp];
    klow1      <= sk[lnp];
    kn1        <= kn;

    ln2    <= ln1;
    rd2    <= prm_range_delay[ln_b[0]];
    wd2    <= prm_win_delay[ln_b[1]];
    wl2    <= prm_win_len[ln_b[1]];
    en2    <= prm_chan_en[ln_b[1]];
    id2    <= prm_int_delay[ln_b[5]];
    kn2    <= kn1;
    kdiff2 <= kn1[7:0] - klow1;

    ln3        <= ln2;
    ln3.count  <= kn2 - {24'b0, kdiff2};
    ln3.ustart <= ln2.ustart + ((en2 != 4'd0) ? {12'b0, rd2} : 32'd0);
    en3        <= en2;
    wl3       <= wl2;
    for (int c = 0; c < 4; c++) lo3[c] <= {1'b0, wd2[c]} + {6'b0, id2[c]};

    ln4 <= ln3;
    en4 <= en3;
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

  logic unused;
  assign unused = ^{tx_b[6:1], ln_b[6], ln_b[4:2]};

  seq_hold #(.W($bits(ln_desc_t))) u_ln (
    .clk, .rst_n, .d (ln8), .q_a (ln_copy[0]), .q_b (ln_copy[1]), .q_c (ln_copy[2]), .q (ln)
  );

endmodule

`default_nettype wire
