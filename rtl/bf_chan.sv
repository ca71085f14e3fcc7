// One receive channel: ADC capture, channel FIFO, DDC, calibration and aligner.
`default_nettype none

module bf_chan #(
  parameter NCO_INIT  = "rtl/gen/nco_table.mem",
  parameter TONE_INIT = "rtl/calib_tone_table.mem"
) (
  // PINS
  input  wire              fco_pin,
  input  wire        [2:0] data_pin,

  // EDGE CLOCKING
  input  wire              adc_eclk,
  input  wire              adc_sclk,
  output logic             eclk_stop,
  output logic             cdiv_rst,
  output logic             cdiv_align,

  // CORE
  input  wire              clk,
  input  wire              clk_q,
  input  wire              rst,
  input  logic [63:0]      tick,
  input  logic             mark,
  input  logic             clk_unsettled,
  input  logic             retrain_req,
  input  logic [2:0][7:0]  lane_trim,
  input  logic [2:0]       mark_edge,

  // EVENTS
  input  logic             tx_valid,
  input  logic [31:0]      tx_start,
  input  logic [15:0]      tx_len,
  input  logic [2:0]       tx_slot,
  input  logic [7:0]       tx_banks,
  input  logic             rx_valid,
  input  logic [31:0]      rx_start,
  input  logic [15:0]      rx_len,
  input  logic [2:0]       rx_slot,
  input  logic [7:0]       rx_banks,

  // BANKED PARAMETERS
  input  logic [1:0][31:0] prm_ftw,
  input  logic [1:0]       prm_half,
  input  logic [1:0][31:0] prm_tone_ftw,
  input  logic [1:0][10:0] prm_tone_len,
  input  logic [1:0][31:0] prm_tone_ref,
  input  logic [1:0][10:0] prm_replica_len,
  input  logic [1:0][10:0] prm_int_delay,
  input  logic [1:0][4:0]  prm_frac_sel,

  // MAINTENANCE PORTS
  input  logic             nco_mp_req,
  input  logic             coef_mp_req,
  input  logic             tone_mp_req,
  input  logic             rep_mp_req,
  input  logic             frac_mp_req,
  input  logic             mp_we,
  input  logic [10:0]      mp_addr,
  input  logic [38:0]      mp_wcode,
  output logic             nco_mp_ack,
  output logic [38:0]      nco_mp_rcode,
  output logic             coef_mp_ack,
  output logic [17:0]      coef_mp_rcode,
  output logic             tone_mp_ack,
  output logic [34:0]      tone_mp_rcode,
  output logic             rep_mp_ack,
  output logic [34:0]      rep_mp_rcode,
  output logic             frac_mp_ack,
  output logic [21:0]      frac_mp_rcode,

  // TO THE SUM
  output logic             a_valid,
  output logic [15:0]      a_i,
  output logic [15:0]      a_q,
  output logic             a_in,
  output logic             a_flag,
  output logic             a_blank,
  output logic             a_perr,

  // TRAILER STORE
  output logic             tr_we,
  output logic [2:0]       tr_slot,
  output logic [2:0]       tr_word,
  output logic [31:0]      tr_data,
  output logic [7:0]       fl_set,
  output logic [2:0]       fl_slot,

  // STATUS
  output logic             lost,
  output logic             lost_late,      // lost, shifted to the framer input by LAT_ALIGN
  output logic             fco_late,       // two ticks as an FCO-flagged sample reaches the framer
  output logic             fco_error,
  output logic             fill_error,
  output logic             running,
  output logic [4:0]       fill,
  output logic [1:0]       phase,
  output logic             phase_warn,
  output logic [2:0]       next_edge,
  output logic             edge_wait,
  output logic             ecc_single,
  output logic             ecc_double,
  output logic             par_err
);

  import bf_pkg::*;

  // CAPTURE
  logic        adc_rst;
  logic [11:0] word;
  logic        word_ok, word_fco, trained;
  logic        retrain_fifo;

  /* verilator lint_off PINCONNECTEMPTY */
  adc_capture u_capture (
    .fco_pin, .data_pin,
    .adc_eclk, .adc_sclk, .eclk_stop, .cdiv_rst, .cdiv_align,
    .core_clk (clk), .core_rst (rst),
    .retrain  (retrain_req || retrain_fifo),
    .lane_trim,
    .lost, .fco_error,
    .adc_rst, .word, .word_ok, .word_fco, .trained,
    .tap_centre (), .slip ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // CROSSING
  logic [11:0] x;
  logic        x_ok, x_fco;

  // The clock status is the vote of three synchronizers shared by all four channels. The
  // channel's own register ends its route across the die, so the FIFO's hold logic stays local,
  // and it is triplicated because a raised hold restarts the channel.
  logic unsettled_q;

  tmr_reg #(.W(1), .INIT(1'b1)) u_unsettled (
    .clk, .rst, .en(1'b1), .d(clk_unsettled), .q(unsettled_q)
  );

  chan_fifo u_fifo (
    .adc_sclk, .adc_rst, .adc_trained (trained),
    .adc_word (word), .adc_word_ok (word_ok), .adc_word_fco (word_fco),
    .core_clk (clk), .core_clk_q (clk_q), .core_rst (rst), .core_mark (mark),
    .mark_edge, .hold (lost || unsettled_q), .retrain_req,
    .retrain (retrain_fifo),
    .x, .x_ok, .x_fco,
    .running, .fill_error, .fill, .phase, .phase_warn, .next_edge, .edge_wait
  );

  // DDC
  logic        y_valid, y_ok;
  logic [15:0] y_i, y_q;
  logic [31:0] y_m;
  logic        ddc_single, ddc_double;

  ddc #(.NCO_INIT(NCO_INIT)) u_ddc (
    .clk, .rst, .tick,
    .x, .x_ok,
    .prm_ftw, .prm_half,
    .tx_valid, .tx_start, .tx_len, .tx_banks,
    .rx_valid, .rx_start, .rx_len, .rx_banks,
    .nco_mp_req, .nco_mp_we (mp_we), .nco_mp_addr (mp_addr[9:0]), .nco_mp_wcode (mp_wcode),
    .nco_mp_ack, .nco_mp_rcode,
    .coef_mp_req, .coef_mp_we (mp_we), .coef_mp_addr (mp_addr[4:0]), .coef_mp_wcode (mp_wcode[17:0]),
    .coef_mp_ack, .coef_mp_rcode,
    .ecc_single (ddc_single), .ecc_double (ddc_double),
    .y_valid, .y_i, .y_q, .y_m, .y_ok
  );

  // CALIBRATION
  logic        corr_valid;
  logic [2:0]  corr_slot;
  logic [17:0] corr_i, corr_q;
  logic [1:0]  cal_single, cal_double;

  /* verilator lint_off PINCONNECTEMPTY */
  calib #(.TONE_INIT(TONE_INIT)) u_calib (
    .clk, .rst,
    .y_valid, .y_i (y_i), .y_q (y_q), .y_m, .y_ok,
    .tx_valid, .tx_start, .tx_len, .tx_slot, .tx_banks, .tx_done (),
    .rx_valid, .rx_start, .rx_len, .rx_slot, .rx_banks, .rx_done (),
    .prm_tone_ftw, .prm_tone_len, .prm_tone_ref, .prm_replica_len,
    .corr_valid, .corr_slot, .corr_i (corr_i), .corr_q (corr_q),
    .tr_we, .tr_slot, .tr_word, .tr_data, .fl_set, .fl_slot,
    .tone_mp_req, .tone_mp_we (mp_we), .tone_mp_addr (mp_addr[9:0]), .tone_mp_wcode (mp_wcode[34:0]),
    .tone_mp_ack, .tone_mp_rcode,
    .rep_mp_req, .rep_mp_we (mp_we), .rep_mp_addr (mp_addr[10:0]), .rep_mp_wcode (mp_wcode[34:0]),
    .rep_mp_ack, .rep_mp_rcode,
    .ecc_single (cal_single), .ecc_double (cal_double)
  );

  // ALIGNER
  logic        align_double;

  aligner u_align (
    .clk, .rst, .tick,
    .y_valid, .y_i, .y_q, .y_m, .y_ok,
    .tx_valid, .tx_start, .tx_len, .tx_slot, .tx_banks, .tx_done (),
    .rx_valid, .rx_start, .rx_len, .rx_slot, .rx_banks, .rx_done (),
    .corr_valid, .corr_slot, .corr_i, .corr_q,
    .prm_int_delay, .prm_frac_sel,
    .mp_req (frac_mp_req), .mp_we, .mp_addr (mp_addr[8:0]), .mp_wcode (mp_wcode[21:0]),
    .mp_ack (frac_mp_ack), .mp_rcode (frac_mp_rcode),
    .a_valid, .a_u (), .a_i, .a_q, .a_in, .a_flag, .a_blank, .a_perr,
    .par_err, .ecc_double (align_double)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ecc_single <= 1'b0;
      ecc_double <= 1'b0;
    end else begin
      ecc_single <= ddc_single || |cal_single;
      ecc_double <= ddc_double || |cal_double || align_double;
    end

  // FRAMER FAULT LEVELS
  // The framer ORs these over the positions of a line at its input. A loss is moved there by
  // LAT_ALIGN, and an FCO-flagged sample n of a window to the tick where its composite position
  // 2 (n / 2 + INT_DELAY) + LAT_ALIGN + 12 arrives. Each keeps the next change in a two-entry queue,
  // because losses and FCO errors are far apart.
  // Every entry counts the cycles to the tick before it falls due and the zero test is registered.
  // A count cannot be stepped over by a 1PPS correction, holdover repair or host load, as a due tick
  // can, and it keeps the late tick off any wide compare.
  localparam int SUM_LATENCY = 12;
  localparam int LOST_LEAD   = LAT_ALIGN - 2;
  localparam int FCO_LEAD    = LAT_ALIGN + SUM_LATENCY - LAT_CAPTURE - 2;  // plus 2 INT_DELAY, less 1 on an odd sample
  localparam int LOST_W      = $clog2(LOST_LEAD + 1);
  localparam int FCO_W       = $clog2(FCO_LEAD + 2 ** 12 + 1);             // -2 lies above every lead

  if (LAT_ALIGN + SUM_LATENCY - LAT_CAPTURE < 3) begin : g_lead_check
    $error("bf_chan: a fault level needs two ticks of lead");
  end

  // Every register below is a tmr_reg loaded each tick from the next state of the voted values,
  // because an upset of any of them can move, drop or invent a flag.
  logic                   lost_q, fco_q;
  logic [1:0]             pend_valid;
  logic [1:0]             pend_lost;
  logic [1:0][LOST_W-1:0] pend_wait;
  logic                   pend_due;            // head entry due this tick
  logic [FCO_W-1:0]       fco_wait;
  logic                   fco_pending;
  logic                   fco_due, fco_over;   // fco_wait passed 0, -2 in the tick before

  logic [1:0]             pend_valid_next;
  logic [1:0]             pend_lost_next;
  logic [1:0][LOST_W-1:0] pend_wait_next;
  logic                   pend_due_next;
  logic [FCO_W-1:0]       fco_wait_next;
  logic                   fco_pending_next;
  logic                   fco_due_next, fco_over_next;
  logic                   lost_late_next, fco_late_next;

  logic                   lost_hit;
  logic                   replace;             // a fall with the queue full
  logic [FCO_W-1:0]       fco_lead;
  logic                   fco_take;
  logic                   sample_odd;
  logic [10:0]            delay_now;

  assign sample_odd = tick[0] ^ 1'(LAT_CAPTURE);
  assign delay_now  = prm_int_delay[rx_banks[G_ALIGN]];
  assign fco_lead   = FCO_W'({delay_now, 1'b0}) + FCO_W'(FCO_LEAD) - FCO_W'(sample_odd);

  assign lost_hit = pend_valid[0] && pend_due;
  assign replace  = !lost_hit && !lost && lost_q && pend_valid[1];
  assign fco_take = x_fco && !fco_q && !fco_pending;

  always_comb begin
    // loss level
    pend_valid_next   = pend_valid;
    pend_lost_next    = pend_lost;
    lost_late_next    = lost_late;
    pend_wait_next[0] = (lost_hit ? pend_wait[1] : pend_wait[0]) - LOST_W'(1);
    pend_wait_next[1] = pend_wait[1] - LOST_W'(1);
    if (lost_hit) begin
      lost_late_next  = pend_lost[0];
      pend_valid_next = {1'b0, pend_valid[1]};
      pend_lost_next  = {1'b0, pend_lost[1]};
      if (lost != lost_q) begin
        pend_valid_next[pend_valid[1] ? 1 : 0] = 1'b1;
        pend_lost_next[pend_valid[1] ? 1 : 0]  = lost;
        pend_wait_next[pend_valid[1] ? 1 : 0]  = LOST_W'(LOST_LEAD);
      end
    end else if (lost != lost_q && !pend_valid[1]) begin
      pend_valid_next[pend_valid[0] ? 1 : 0] = 1'b1;
      pend_lost_next[pend_valid[0] ? 1 : 0]  = lost;
      pend_wait_next[pend_valid[0] ? 1 : 0]  = LOST_W'(LOST_LEAD);
    end else if (lost && !lost_q) begin
      // A third change with the queue full is merged as in the framer, so the late level stays
      // high longer, never shorter: a rise cancels the waiting fall, and a fall replaces both.
      pend_valid_next[1] = 1'b0;
    end else if (replace) begin
      pend_valid_next   = 2'b01;
      pend_lost_next[0] = 1'b0;
      pend_wait_next[0] = LOST_W'(LOST_LEAD);
    end

    // After a shift the second entry is next, which may be due on the following tick. A new
    // entry is at least LOST_LEAD ticks away, so it needs no test here.
    pend_due_next = lost_hit ? pend_valid[1] && pend_wait[1] == '0
                             : pend_valid[0] && pend_wait[0] == '0 && !replace;

    // FCO pulse
    fco_wait_next    = fco_take ? fco_lead : fco_wait - FCO_W'(1);
    fco_pending_next = fco_pending || fco_take;
    fco_late_next    = fco_late;
    if (fco_pending && fco_due) begin
      fco_late_next    = 1'b1;
      fco_pending_next = 1'b0;
    end else if (fco_late && fco_over) begin
      fco_late_next = 1'b0;
    end

    // A take can come in the tick after fco_late rose, so neither test may use the old count
    // then. The new one is thousands of ticks long.
    fco_due_next  = !fco_take && fco_wait == '0;
    fco_over_next = !fco_take && fco_wait == FCO_W'(-2);
  end

  // FAULT-LEVEL STATE
  tmr_reg #(.W(1))        u_lost_q      (.clk, .rst, .en(1'b1), .d(lost),             .q(lost_q));
  tmr_reg #(.W(1))        u_fco_q       (.clk, .rst, .en(1'b1), .d(x_fco),            .q(fco_q));
  tmr_reg #(.W(2))        u_pend_valid  (.clk, .rst, .en(1'b1), .d(pend_valid_next),  .q(pend_valid));
  tmr_reg #(.W(2))        u_pend_lost   (.clk, .rst, .en(1'b1), .d(pend_lost_next),   .q(pend_lost));
  tmr_reg #(.W(2*LOST_W)) u_pend_wait   (.clk, .rst, .en(1'b1), .d(pend_wait_next),   .q(pend_wait));
  tmr_reg #(.W(1))        u_pend_due    (.clk, .rst, .en(1'b1), .d(pend_due_next),    .q(pend_due));
  tmr_reg #(.W(1))        u_lost_late   (.clk, .rst, .en(1'b1), .d(lost_late_next),   .q(lost_late));
  tmr_reg #(.W(FCO_W))    u_fco_wait    (.clk, .rst, .en(1'b1), .d(fco_wait_next),    .q(fco_wait));
  tmr_reg #(.W(1))        u_fco_pending (.clk, .rst, .en(1'b1), .d(fco_pending_next), .q(fco_pending));
  tmr_reg #(.W(1))        u_fco_due     (.clk, .rst, .en(1'b1), .d(fco_due_next),     .q(fco_due));
  tmr_reg #(.W(1))        u_fco_over    (.clk, .rst, .en(1'b1), .d(fco_over_next),    .q(fco_over));
  tmr_reg #(.W(1))        u_fco_late    (.clk, .rst, .en(1'b1), .d(fco_late_next),    .q(fco_late));

endmodule

`default_nettype wire
