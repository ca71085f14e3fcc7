// Window gate, echo buffer, correction and fractional delay of one channel.
`default_nettype none

module aligner (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [63:0]           tick,

  // DDC
  input  logic                  y_valid,
  input  logic [15:0]           y_i,
  input  logic [15:0]           y_q,
  input  logic [31:0]           y_m,
  input  logic                  y_ok,

  // EVENTS
  input  logic                  tx_valid,
  input  logic [31:0]           tx_start,
  input  logic [15:0]           tx_len,
  input  logic [2:0]            tx_slot,
  input  logic [7:0]            tx_banks,
  output logic                  tx_done,
  input  logic                  rx_valid,
  input  logic [31:0]           rx_start,
  input  logic [15:0]           rx_len,
  input  logic [2:0]            rx_slot,
  input  logic [7:0]            rx_banks,
  output logic                  rx_done,

  // CALIBRATION
  input  logic                  corr_valid,
  input  logic [2:0]            corr_slot,
  input  logic [17:0]           corr_i,
  input  logic [17:0]           corr_q,

  // BANKED PARAMETERS
  input  logic [1:0][10:0]      prm_int_delay,
  input  logic [1:0][4:0]       prm_frac_sel,

  // MAINTENANCE PORT OF THE FRACTIONAL-DELAY TABLE
  input  logic                  mp_req,
  input  logic                  mp_we,
  input  logic [8:0]            mp_addr,
  input  logic [21:0]           mp_wcode,
  output logic                  mp_ack,
  output logic [21:0]           mp_rcode,

  // TO THE SUM
  output logic                  a_valid,
  output logic [31:0]           a_u,
  output logic [15:0]           a_i,
  output logic [15:0]           a_q,
  output logic                  a_in,
  output logic                  a_flag,
  output logic                  a_blank,
  output logic                  a_perr,

  // TELEMETRY EVENTS
  output logic                  par_err,
  output logic                  ecc_double
);

  // Sample m is written to the echo buffer at the end of tick 2m + WRITE_OFFSET. Composite sample v
  // is read at the end of tick 2v + LAT_ALIGN - READ_LATENCY - 1 and its word cleared two ticks later.
  localparam int WRITE_OFFSET = 50;
  localparam int READ_LATENCY = 22;
  localparam int DECIDE_LEAD  = 6;           // sample m is judged in ticks 2m - 4 and 2m - 3
  localparam int BLANK_TAIL   = 15;          // samples after a transmit gate still inside the decimator span
  localparam int LAT_ALIGN    = bf_pkg::LAT_ALIGN;
  localparam int ECHO_BASE    = bf_pkg::ECHO_BASE;
  localparam int G_ALIGN      = bf_pkg::G_ALIGN;

  if (LAT_ALIGN != WRITE_OFFSET + 2 * ECHO_BASE + READ_LATENCY) begin : g_bad_latency
    $error("aligner: LAT_ALIGN must be %0d", WRITE_OFFSET + 2 * ECHO_BASE + READ_LATENCY);
  end

  // The skid buffer takes y[m] in ticks 2m + WRITE_OFFSET - 35 to 2m + WRITE_OFFSET - 4.
  if (bf_pkg::LAT_DDC < WRITE_OFFSET - 35 || bf_pkg::LAT_DDC > WRITE_OFFSET - 4) begin : g_bad_arrival
    $error("aligner: LAT_DDC %0d is outside the skid range", bf_pkg::LAT_DDC);
  end

  logic even;                                // this tick is even

  always_ff @(posedge clk) even <= tick[0];

  // WRITE INDEX
  logic [11:0] wr_m;
  logic [12:0] wr_tick;

  assign wr_tick = tick[12:0] - 13'(WRITE_OFFSET - 5);

  always_ff @(posedge clk) wr_m <= wr_tick[12:1];

  // GATE DECISIONS
  // Window and blanking decisions are made ahead of the sample's real time, while the sequencer
  // still presents the descriptors, and wait in a small RAM for the sample to arrive.
  logic [31:0] dec_m;
  logic [32:0] dec_tick;

  assign dec_tick = tick[32:0] + 33'(DECIDE_LEAD + 1);

  always_ff @(posedge clk) dec_m <= dec_tick[32:1];

  // Only the low halves of the offsets are kept, with a flag for a zero high half.
  logic [31:0] dec_rx, dec_tx;
  logic [15:0] d1_rx, d1_tx, d1_m;
  logic        d1_rx_near, d1_tx_near;

  assign dec_rx = dec_m - rx_start;
  assign dec_tx = dec_m - tx_start;

  always_ff @(posedge clk) begin
    d1_rx      <= dec_rx[15:0];
    d1_tx      <= dec_tx[15:0];
    d1_rx_near <= dec_rx[31:16] == '0;
    d1_tx_near <= dec_tx[31:16] == '0;
    d1_m       <= dec_m[15:0];
  end

  // One subtraction gives both tests. The offset is inside the event if it borrows, and it is the
  // last sample if the difference is -1.
  logic        d2_in, d2_first, d2_last, d2_gate, d2_gate_last, d2_bank;
  logic [15:0] d2_ustart;
  logic [5:0]  d2_index;
  logic [2:0]  d2_slot;
  logic [10:0] rx_delay;
  logic [16:0] rx_left, tx_left;             // offset minus length

  assign rx_delay = prm_int_delay[rx_banks[G_ALIGN]];
  assign rx_left  = {1'b0, d1_rx} - {1'b0, rx_len};
  assign tx_left  = {1'b0, d1_tx} - {1'b0, tx_len};

  always_ff @(posedge clk) begin
    d2_in        <= rx_valid && d1_rx_near && rx_left[16];
    d2_first     <= d1_rx_near && d1_rx == '0;
    d2_last      <= &rx_left[15:0];
    d2_gate      <= tx_valid && d1_tx_near && tx_left[16];
    d2_gate_last <= &tx_left[15:0];
    d2_ustart    <= d1_m + 16'(rx_delay);
    d2_index     <= d1_m[5:0];
    d2_slot      <= rx_slot;
    d2_bank      <= rx_banks[G_ALIGN];
  end

  // Actions take place once a sample, at the end of its odd tick.
  logic       sample_end;
  logic       flushed;
  logic       queue_full;
  logic       push;
  logic       open_q, w_bit, blank;
  logic [3:0] tail;

  assign sample_end = !even;
  assign push       = sample_end && d2_in && d2_first && flushed && !queue_full;
  assign w_bit      = d2_in && (d2_first ? (flushed && !queue_full) : open_q);
  assign blank      = d2_gate || tail != '0;

  tmr_reg #(.W(1)) open_reg (.clk(clk), .rst(rst), .en(sample_end), .d(w_bit), .q(open_q));

  // The decimator span reaches BLANK_TAIL samples past the gate, after the sequencer has moved on.
  tmr_reg #(.W(4)) tail_reg (
    .clk(clk), .rst(rst), .en(sample_end),
    .d(d2_gate && d2_gate_last ? 4'(BLANK_TAIL) : (tail != '0 ? tail - 4'd1 : 4'd0)),
    .q(tail)
  );

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      rx_done <= 1'b0;
      tx_done <= 1'b0;
    end else begin
      rx_done <= sample_end && d2_in && d2_last;
      tx_done <= sample_end && d2_gate && d2_gate_last;
    end
  end

  // The decision picks the echo-buffer address, so it is kept as a SECDED word.
  logic [6:0] decision_code, decision;        // {w, blank, bank} coded

  secded_enc #(.DW(3)) decision_enc (.data({w_bit, w_bit && blank, d2_bank}), .code(decision_code));

  ram_lut #(.DEPTH(64), .WIDTH(7)) decisions (
    .clk(clk), .we(sample_end), .waddr(d2_index), .wdata(decision_code),
    .raddr(wr_m[5:0]), .rdata(decision)
  );

  // SKID BUFFER
  // Samples land here on arrival and leave at a fixed tick, so the DDC latency does not move the
  // echo-buffer timing.
  logic [35:0] skid_word;

  ram_lut #(.DEPTH(16), .WIDTH(36)) skid (
    .clk(clk), .we(y_valid), .waddr(y_m[3:0]), .wdata({y_m[6:4], y_ok, y_i, y_q}),
    .raddr(wr_m[3:0]), .rdata(skid_word)
  );

  // WRITE WORD
  // The sample is read in the odd tick before its write and held over the even tick. The decision
  // is decoded in the even tick.
  logic [11:0] g1_m;
  logic [6:0]  g1_decision;
  logic [2:0]  g1_judged;
  logic        g1_single, g1_double;
  logic        g2_w, g2_ok, g2_blank;
  logic [15:0] g2_i, g2_q;
  logic [11:0] g2_addr;

  always_ff @(posedge clk) begin
    g1_m        <= wr_m;
    g1_decision <= decision;
    if (!even) begin
      g2_ok <= skid_word[32] && skid_word[35:33] == wr_m[6:4];
      g2_i  <= skid_word[31:16];
      g2_q  <= skid_word[15:0];
    end
  end

  secded_dec #(.DW(3)) decision_dec (
    .code(g1_decision), .data(g1_judged), .single(g1_single), .double(g1_double)
  );

  always_ff @(posedge clk) begin
    g2_w     <= g1_judged[2] && !g1_double;
    g2_blank <= g1_judged[1];
    g2_addr  <= g1_m + 12'(prm_int_delay[g1_judged[0]]);
  end

  // ECHO BUFFER WRITE PORT
  // Even ticks write a sample, odd ticks clear the word read in the tick before.
  logic        eb_we;
  logic [11:0] eb_waddr, eb_raddr;
  logic [35:0] eb_wdata, eb_rdata;
  logic [34:0] word_body;
  logic [15:0] rd_v;

  assign word_body = {!g2_ok, g2_blank, 1'b1,
                      g2_blank ? 16'd0 : g2_i, g2_blank ? 16'd0 : g2_q};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) eb_we <= 1'b0;
    else     eb_we <= sample_end ? g2_w : 1'b1;
  end

  always_ff @(posedge clk) begin
    eb_waddr <= sample_end ? g2_addr : rd_v[11:0];
    eb_wdata <= sample_end ? {^word_body, word_body} : 36'd0;
  end

  // The read is issued in the odd tick before, so the bank select has a tick of its own.
  aligner_echo echo (
    .clk(clk), .we(eb_we), .waddr(eb_waddr), .wdata(eb_wdata),
    .re(!even), .raddr(eb_raddr), .rdata(eb_rdata)
  );

  // READ INDEX
  logic [16:0] rd_tick;

  assign rd_tick  = tick[16:0] + 17'd2 - 17'(LAT_ALIGN - READ_LATENCY);
  assign eb_raddr = rd_v[11:0];

  always_ff @(posedge clk) rd_v <= rd_tick[16:1];

  // Pushes wait until the read side has cleared every word once since reset.
  logic [1:0] flush_state;

  tmr_reg #(.W(2)) flush_reg (
    .clk(clk), .rst(rst),
    .en(even && rd_v[11:0] == 12'hfff && flush_state != 2'd2),
    .d(flush_state + 2'd1), .q(flush_state)
  );

  assign flushed = flush_state == 2'd2;

  // WINDOW QUEUE
  logic        head_ok, head_bank;
  logic [15:0] head_ustart, head_lead;
  logic [2:0]  head_slot;
  logic        activate;
  logic        queue_double;

  aligner_wqueue queue (
    .clk(clk), .rst(rst),
    .push(push), .push_ustart(d2_ustart), .push_slot(d2_slot), .push_bank(d2_bank),
    .full(queue_full),
    .head_ok(head_ok), .head_ustart(head_ustart), .head_slot(head_slot), .head_bank(head_bank),
    .pop(activate), .ecc_double(queue_double)
  );

  // The head is due from the read of its first sample on, or at once if that has passed.
  assign head_lead = rd_v - head_ustart;
  assign activate  = !even && head_ok && !head_lead[15];

  // FACTOR STORE
  logic        cf_valid;
  logic [2:0]  cf_slot;
  logic [17:0] cf_i, cf_q;
  logic [7:0]  fac_valid, fac_set, fac_clear;
  logic [36:0] fac_word;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) cf_valid <= 1'b0;
    else     cf_valid <= corr_valid;
  end

  always_ff @(posedge clk) begin
    cf_slot <= corr_slot;
    cf_i    <= corr_i;
    cf_q    <= corr_q;
  end

  ram_lut #(.DEPTH(8), .WIDTH(37)) factors (
    .clk(clk), .we(cf_valid), .waddr(cf_slot), .wdata({^{cf_i, cf_q}, cf_i, cf_q}),
    .raddr(head_slot), .rdata(fac_word)
  );

  // A factor written in the tick of the activation stays valid for the next pulse of that slot.
  always_comb begin
    fac_set   = cf_valid ? 8'(1) << cf_slot : '0;
    fac_clear = activate ? 8'(1) << head_slot : '0;
  end

  tmr_reg #(.W(8)) fac_valid_reg (
    .clk(clk), .rst(rst), .en(1'b1), .d((fac_valid & ~fac_clear) | fac_set), .q(fac_valid)
  );

  // CURRENT WINDOW
  // The factor's parity is checked as it loads, so the copies hold data bits only and the vote
  // masks an upset copy for the rest of the window.
  logic        cur_active, cur_bank, cur_fok;
  logic [35:0] cur_factor;

  tmr_reg #(.W(2)) cur_reg (
    .clk(clk), .rst(rst), .en(activate), .d({1'b1, head_bank}), .q({cur_active, cur_bank})
  );

  // The factor holds for a whole window, so its copies repair from their vote rather than wait
  // for the next activation.
  tmr_reg #(.W(1)) fok_reg (
    .clk(clk), .rst(rst), .en(activate), .d(fac_valid[head_slot] && !(^fac_word)), .q(cur_fok)
  );

  tmr_reg #(.W(36)) factor_reg (
    .clk(clk), .rst(1'b0), .en(activate), .d(fac_word[35:0]), .q(cur_factor)
  );

  // READ WORD
  // The word is valid in the odd and the even tick after the read and is taken in the even one, so
  // its data registers feed the correction multipliers directly.
  logic        eb_w, eb_perr;
  logic [15:0] rd_i, rd_q;
  logic        rd_w, rd_b, rd_x, rd_perr;

  assign eb_w    = eb_rdata[32];
  assign eb_perr = ^eb_rdata;

  always_ff @(posedge clk) begin
    if (even) begin
      rd_i    <= eb_w ? eb_rdata[31:16] : 16'd0;
      rd_q    <= eb_w ? eb_rdata[15:0] : 16'd0;
      rd_w    <= eb_w;
      rd_b    <= eb_rdata[33];
      rd_x    <= eb_rdata[34];
      rd_perr <= eb_perr;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) par_err <= 1'b0;
    else     par_err <= even && eb_perr;
  end

  // CORRECTION AND FRACTIONAL DELAY
  logic [1:0][6:0][15:0] coef;
  logic                  coef_double;

  aligner_coef coefs (
    .clk(clk), .rst(rst), .frac_sel(prm_frac_sel), .coef(coef), .ecc_double(coef_double),
    .mp_req(mp_req), .mp_we(mp_we), .mp_addr(mp_addr), .mp_wcode(mp_wcode),
    .mp_ack(mp_ack), .mp_rcode(mp_rcode)
  );

  aligner_fir fir (
    .clk(clk), .rst(rst), .even(even), .active(cur_active), .bank(cur_bank), .coef(coef),
    .d_i(rd_i), .d_q(rd_q), .d_w(rd_w), .d_b(rd_b), .d_x(rd_x), .d_perr(rd_perr),
    .g_i(cur_fok ? cur_factor[35:18] : 18'sd8192), .g_q(cur_fok ? cur_factor[17:0] : 18'sd0),
    .g_ok(cur_fok),
    .a_valid(a_valid), .a_i(a_i), .a_q(a_q), .a_in(a_in), .a_flag(a_flag),
    .a_blank(a_blank), .a_perr(a_perr)
  );

  // OUTPUT INDEX
  logic [32:0] out_tick;

  assign out_tick = tick[32:0] + 33'd1 - 33'(LAT_ALIGN);

  always_ff @(posedge clk) if (!even) a_u <= out_tick[32:1];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) ecc_double <= 1'b0;
    else     ecc_double <= coef_double || queue_double;
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^{tick[63:33], tx_slot, tx_banks, rx_banks, y_m[31:7], wr_tick[0], dec_tick[0],
                    rd_tick[0], head_lead[14:0], out_tick[0], g1_single};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule

`default_nettype wire
