// One copy of the sequencer, computing its next state from the vote of all three copies.
`default_nettype none

module seq_core #(
  parameter int          SW            = 1210,
  parameter logic [31:0] TICKS_PER_PPS = 32'd120_000_000
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ref_pin,
  input  logic                  pps_pin,

  // VOTED FEEDBACK
  input  logic [SW-1:0]         peer_a,
  input  logic [SW-1:0]         peer_b,
  output logic [SW-1:0]         state,

  // HOST COMMANDS
  input  logic                  time_load,
  input  logic [63:0]           time_value,
  input  logic                  sched_run,     // level, the schedule stops while low
  input  logic                  sched_start,
  input  logic [63:0]           epoch_time,
  input  logic [31:0]           epoch_count,
  input  logic [5:0]            epoch_index,
  input  logic                  check_off,

  // COMMIT PORT
  input  logic                  cm_req,        // level until cm_ack
  input  logic [31:0]           cm_count,
  input  logic [16:0]           cm_transition,
  input  logic [7:0]            cm_groups,
  output logic                  cm_ack,
  output logic                  cm_accept,
  output logic [7:0]            cm_entry,
  output logic [3:0]            cm_reason,
  output logic                  cm_done,
  output logic [7:0]            bank_used0,
  output logic [7:0]            bank_used1,

  // BANKED PARAMETERS
  input  logic [1:0][6:0]       prm_pri_len,
  input  logic [1:0][15:0]      prm_tx_len,
  input  logic [1:0][19:0]      prm_range_delay,
  input  logic [1:0][3:0][15:0] prm_win_delay,
  input  logic [1:0][3:0][15:0] prm_win_len,
  input  logic [1:0][3:0]       prm_chan_en,
  input  logic [1:0][3:0][4:0]  prm_atten,
  input  logic [1:0][3:0][10:0] prm_tone_len,
  input  logic [1:0][3:0][10:0] prm_int_delay,

  // FRAMER
  input  logic                  ln_ready,
  input  logic                  rel_valid,
  input  logic [2:0]            rel_slot,

  // PRI TABLE READ
  output logic                  pri_req,
  output logic [6:0]            pri_addr,
  input  logic [22:0]           pri_code,

  // TIME
  output logic [63:0]           tick,
  output logic                  mark,

  // EVENTS
  output logic                  tx_valid,
  output logic [31:0]           tx_start,
  output logic [15:0]           tx_len,
  output logic [2:0]            tx_slot,
  output logic [7:0]            tx_banks,
  output logic [3:0]            rx_valid,
  output logic [3:0][31:0]      rx_start,
  output logic [3:0][15:0]      rx_len,
  output logic [3:0][2:0]       rx_slot,
  output logic [3:0][7:0]       rx_banks,
  output logic                  ln_valid,
  output logic [2:0]            ln_slot,
  output logic [31:0]           ln_ustart,
  output logic [15:0]           ln_len,
  output logic [7:0]            ln_banks,
  output logic [31:0]           ln_count,
  output logic [5:0]            ln_pri_index,
  output logic [15:0]           ln_pri,
  output logic [7:0]            slot_valid,
  output logic [7:0]            cur_banks,

  // TRM
  output logic [3:0]            trm_tx_gate,
  output logic [3:0]            trm_rx_gate,
  output logic [3:0]            trm_cal_en,
  output logic [19:0]           trm_atten,

  // STATUS
  output logic                  ref_lost,
  output logic                  time_unconf,
  output logic                  running,
  output logic [31:0]           pulse_count,
  output logic [15:0]           status,
  output logic [63:0]           epoch_time_rec,
  output logic [31:0]           epoch_count_rec,
  output logic [5:0]            epoch_index_rec,
  output logic [63:0]           pps_latch
);

  import bf_pkg::LAT_ALIGN;

  localparam int TC_W = 213;
  localparam int CC_W = 68;

  localparam logic [63:0] LEAD      = 64'd1024;   // ticks from allocation to transmit
  localparam int          SLOT_LIFE = 1024 / 2 + LAT_ALIGN / 2 + 128;

  localparam logic [1:0] M_IDLE  = 2'd0;
  localparam logic [1:0] M_CATCH = 2'd1;
  localparam logic [1:0] M_RUN   = 2'd2;

  localparam logic [1:0] C_IDLE  = 2'd0;
  localparam logic [1:0] C_CHECK = 2'd1;
  localparam logic [1:0] C_PEND  = 2'd2;

  localparam logic [3:0] R_LATE  = 4'd9;

  typedef struct packed {
    logic             ram_phase;    // 0 schedule read slot, 1 check read slot

    // schedule
    logic [1:0]       mode;
    logic             t_ok;         // tn holds the time of pulse kn
    logic             rd_pend;
    logic [2:0]       rd_count;
    logic             alloc_flag;
    logic [2:0]       alloc_slot;
    logic [63:0]      tn;
    logic [31:0]      kn;
    logic [5:0]       in;
    logic [6:0]       bn;           // bank vector of pulse kn and later
    logic             config_ok;

    // commit
    logic             req_seen;
    logic [1:0]       cm_state;
    logic [31:0]      cm_count;
    logic [16:0]      cm_trans;
    logic [6:0]       cm_groups;
    logic [3:0]       cm_offset;
    logic             cm_unchecked;

    // epoch
    logic [63:0]      ep_time;
    logic [31:0]      ep_count;
    logic [5:0]       ep_index;

    // slots
    logic [7:0]       sv;
    logic [7:0][31:0] st;           // transmit sample index
    logic [7:0][7:0]  sk;           // pulse count, low byte
    logic [7:0][5:0]  si;
    logic [7:0][6:0]  sb;
    logic [7:0][15:0] sp;

    // event pointers
    logic [2:0]       txp;
    logic [3:0][2:0]  rxp;
    logic [2:0]       lnp;
    logic [3:0][4:0]  atten;

    // sticky errors
    logic             overrun;
    logic             start_err;
    logic             interlock;
    logic             ecc_single;
    logic             ecc_double;
  } core_t;

  localparam int CORE_W = $bits(core_t);

  if (TC_W + CC_W + CORE_W != SW) begin : g_width_check
    $error("seq_core state width");
  end

  // VOTE
  logic [SW-1:0] own, voted;
  assign voted = (own & peer_a) | (own & peer_b) | (peer_a & peer_b);
  assign state = own;

  logic [TC_W-1:0] tc_vote, tc_state;
  logic [CC_W-1:0] cc_vote, cc_state;
  core_t           v, n, q;

  assign {tc_vote, cc_vote, v} = voted;
  assign own = {tc_state, cc_state, q};

  // Array fields are used through plain copies, because Icarus selects
  // struct members with constant indices only.
  logic [7:0]       sv;
  logic [7:0][31:0] st;
  logic [7:0][7:0]  sk;
  logic [7:0][5:0]  si;
  logic [7:0][6:0]  sb;
  logic [7:0][15:0] sp;
  logic [3:0][2:0]  rxp;
  logic [3:0][4:0]  atten;

  assign sv    = v.sv;
  assign st    = v.st;
  assign sk    = v.sk;
  assign si    = v.si;
  assign sb    = v.sb;
  assign sp    = v.sp;
  assign rxp   = v.rxp;
  assign atten = v.atten;

  // TIME COUNTER
  logic        time_known, time_confirmed, mark_slip, pps_miss;
  logic [63:0] now;

  time_counter #(
    .SW            (TC_W),
    .TICKS_PER_PPS (TICKS_PER_PPS)
  ) u_time (
    .clk            (clk),
    .rst_n          (rst_n),
    .ref_pin        (ref_pin),
    .pps_pin        (pps_pin),
    .vote           (tc_vote),
    .state          (tc_state),
    .load_arm       (time_load),
    .load_value     (time_value),
    .tick           (now),
    .mark           (mark),
    .ref_lost       (ref_lost),
    .time_known     (time_known),
    .time_confirmed (time_confirmed),
    .pps_latch      (pps_latch),
    .mark_slip      (mark_slip),
    .pps_miss       (pps_miss)
  );

  assign tick        = now;
  assign time_unconf = !time_confirmed;

  // PRI TABLE DECODE
  logic [16:0] pri_data;
  logic [16:0] dec_data;
  logic        dec_single, dec_double;
  logic        pri_single, pri_double;
  logic [3:0]  req_pipe;

  secded_dec #(.DW(17)) u_dec (
    .code   (pri_code),
    .data   (dec_data),
    .single (dec_single),
    .double (dec_double)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pri_data   <= '0;
      pri_single <= 1'b0;
      pri_double <= 1'b0;
      req_pipe   <= '0;
    end else begin
      pri_data   <= dec_data;
      pri_single <= dec_single;
      pri_double <= dec_double;
      req_pipe   <= {req_pipe[2:0], pri_req};
    end
  end

  // COMMIT CHECK
  logic        cc_start, cc_busy, cc_done, cc_fail, cc_req;
  logic [6:0]  cc_addr;
  logic [3:0]  cc_reason, cc_offset;
  logic [5:0]  cc_entry;
  logic [6:0]  bank_new;

  assign bank_new = v.bn ^ v.cm_groups;

  commit_check #(
    .SW        (CC_W),
    .SLOT_LIFE (SLOT_LIFE)
  ) u_check (
    .clk             (clk),
    .rst_n           (rst_n),
    .vote            (cc_vote),
    .state           (cc_state),
    .start           (cc_start),
    .boundary        (v.config_ok && v.mode != M_IDLE),
    .bank_old        (v.bn),
    .bank_new        (bank_new),
    .trans           (v.cm_trans),
    .prm_pri_len     (prm_pri_len),
    .prm_tx_len      (prm_tx_len),
    .prm_range_delay (prm_range_delay),
    .prm_win_delay   (prm_win_delay),
    .prm_win_len     (prm_win_len),
    .prm_chan_en     (prm_chan_en),
    .prm_int_delay   (prm_int_delay),
    .rd_slot         (v.ram_phase),
    .rd_req          (cc_req),
    .rd_addr         (cc_addr),
    .rd_data         (pri_data),
    .busy            (cc_busy),
    .done            (cc_done),
    .fail            (cc_fail),
    .reason          (cc_reason),
    .entry           (cc_entry),
    .offset          (cc_offset)
  );

  // EVENT PIPELINE
  // These registers are recomputed every tick from the voted state, so an
  // upset in one of them lasts one tick and is outvoted at the outputs.
  logic             txq_valid;
  logic [2:0]       txq_slot;
  logic [31:0]      txq_t;
  logic [15:0]      txq_len;
  logic [6:0]       txq_banks;

  logic [3:0]       rxq_valid;
  logic [3:0][2:0]  rxq_slot;
  logic [3:0][31:0] rxq_m;
  logic [3:0][15:0] rxq_len;
  logic [3:0]       rxq_en;
  logic [3:0][10:0] rxq_tone;
  logic [3:0][4:0]  rxq_atten;
  logic [3:0][6:0]  rxq_banks;

  logic [6:0]       tx_b;
  assign tx_b = sb[v.txp];

  logic             lnq_valid;
  logic [2:0]       lnq_slot;
  logic [31:0]      lnq_ustart;
  logic [15:0]      lnq_len;
  logic [6:0]       lnq_banks;
  logic [7:0]       lnq_klow;
  logic [5:0]       lnq_index;
  logic [15:0]      lnq_pri;

  logic [22:0]      ln_us, ln_ue;
  logic [17:0]      ln_lo, ln_hi, ln_min, ln_max;
  logic [6:0]       ln_b;
  logic [19:0]      ln_rd;
  logic [3:0][15:0] ln_wd, ln_wl;
  logic [3:0][10:0] ln_id;
  logic [3:0]       ln_en;

  // LINE SPAN
  // RANGE_DELAY is common to every channel, so it is added once after the
  // minimum and maximum. Without an enabled channel the span is all ones to zero.
  always_comb begin
    ln_b   = sb[v.lnp];
    ln_rd  = prm_range_delay[ln_b[0]];
    ln_wd  = prm_win_delay[ln_b[1]];
    ln_wl  = prm_win_len[ln_b[1]];
    ln_en  = prm_chan_en[ln_b[1]];
    ln_id  = prm_int_delay[ln_b[5]];
    ln_min = '1;
    ln_max = '0;
    for (int c = 0; c < 4; c++) begin
      ln_lo = {2'b0, ln_wd[c]} + {7'b0, ln_id[c]};
      ln_hi = ln_lo + {2'b0, ln_wl[c]};
      if (ln_en[c] && ln_lo < ln_min) ln_min = ln_lo;
      if (ln_en[c] && ln_hi > ln_max) ln_max = ln_hi;
    end
    ln_us = (ln_en != 4'd0) ? {3'b0, ln_rd} + {5'b0, ln_min} : '1;
    ln_ue = (ln_en != 4'd0) ? {3'b0, ln_rd} + {5'b0, ln_max} : '0;
  end

  // RECEIVE EVENT PIPELINE
  for (genvar c = 0; c < 4; c++) begin : g_rx
    logic [6:0]       banks;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0][15:0] wd, wl;
    logic [3:0][10:0] tone;
    logic [3:0][4:0]  att;
    logic [3:0]       en;
    /* verilator lint_on UNUSEDSIGNAL */

    assign banks = sb[rxp[c]];
    assign wd    = prm_win_delay[banks[1]];
    assign wl    = prm_win_len[banks[1]];
    assign en    = prm_chan_en[banks[1]];
    assign att   = prm_atten[banks[1]];
    assign tone  = prm_tone_len[banks[3]];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rxq_valid[c] <= 1'b0;
        rxq_slot[c]  <= '0;
        rxq_m[c]     <= '0;
        rxq_len[c]   <= '0;
        rxq_en[c]    <= 1'b0;
        rxq_tone[c]  <= '0;
        rxq_atten[c] <= '0;
        rxq_banks[c] <= '0;
      end else begin
        rxq_valid[c] <= sv[rxp[c]];
        rxq_slot[c]  <= rxp[c];
        rxq_m[c]     <= st[rxp[c]] + {11'b0, {1'b0, prm_range_delay[banks[0]]} + {5'b0, wd[c]}};
        rxq_len[c]   <= wl[c];
        rxq_en[c]    <= en[c];
        rxq_tone[c]  <= tone[c];
        rxq_atten[c] <= att[c];
        rxq_banks[c] <= banks;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      txq_valid  <= 1'b0;
      txq_slot   <= '0;
      txq_t      <= '0;
      txq_len    <= '0;
      txq_banks  <= '0;
      lnq_valid  <= 1'b0;
      lnq_slot   <= '0;
      lnq_ustart <= '0;
      lnq_len    <= '0;
      lnq_banks  <= '0;
      lnq_klow   <= '0;
      lnq_index  <= '0;
      lnq_pri    <= '0;
    end else begin
      txq_valid  <= sv[v.txp];
      txq_slot   <= v.txp;
      txq_t      <= st[v.txp];
      txq_len    <= prm_tx_len[tx_b[0]];
      txq_banks  <= tx_b;

      // The PRI field of a slot is written by the step after its allocation.
      lnq_valid  <= sv[v.lnp] && !(v.alloc_flag && !v.t_ok && v.alloc_slot == v.lnp);
      lnq_slot   <= v.lnp;
      lnq_ustart <= st[v.lnp] + {9'b0, ln_us};
      lnq_len    <= 16'(ln_ue - ln_us);
      lnq_banks  <= ln_b;
      lnq_klow   <= sk[v.lnp];
      lnq_index  <= si[v.lnp];
      lnq_pri    <= sp[v.lnp];
    end
  end

  // EVENT TIMING
  // Gates are computed for the tick two ahead, so the pins (two registers
  // on) change on the tick they belong to.
  // The end test now/2 - (start + len) >= 0 (mod 2^32) is done on
  // rel = ahead_s - start = now/2 + 1 - start, where it reads len < rel <= 2^31 + len.
  // Gate and end then share one 16-bit compare of the low half.
  logic [31:0] ahead_s;
  logic [1:0]  tx_span, rx_span;
  logic        tx_ok, tx_done, tx_gate;
  logic [3:0]  rx_ok, rx_done, rx_win, rx_cal;
  logic        ln_ok, ln_take;
  logic [31:0] tx_rel, rx_rel;

  function automatic logic [1:0] span(input logic [31:0] rel, input logic [15:0] len);
    logic [16:0] diff;
    logic        hi_zero, mid_zero, le, lt;
    diff     = {1'b0, len} - {1'b0, rel[15:0]};
    hi_zero  = rel[31:16] == 16'd0;
    mid_zero = rel[30:16] == 15'd0;
    le       = !diff[16];
    lt       = le && diff[15:0] != 16'd0;
    span[0]  = hi_zero && lt;                                        // inside
    span[1]  = !(hi_zero && le) && !(rel[31] && (!mid_zero || !le)); // past the end
  endfunction

  always_comb begin
    ahead_s = now[32:1] + 32'd1;

    tx_ok   = txq_valid && txq_slot == v.txp && sv[v.txp];
    tx_rel  = ahead_s - txq_t;
    tx_span = span(tx_rel, txq_len);
    tx_done = tx_ok && tx_span[1];
    tx_gate = tx_ok && tx_span[0];

    for (int c = 0; c < 4; c++) begin
      rx_ok[c]   = rxq_valid[c] && rxq_slot[c] == rxp[c] && sv[rxp[c]];
      rx_rel     = ahead_s - rxq_m[c];
      rx_span    = span(rx_rel, rxq_len[c]);
      rx_done[c] = rx_ok[c] && (!rxq_en[c] || rx_span[1]);
      rx_win[c]  = rx_ok[c] && rxq_en[c] && rx_span[0];
      rx_cal[c]  = rx_win[c] && rx_rel[31:11] == 21'd0 && rx_rel[10:0] < rxq_tone[c];
    end

    ln_ok   = lnq_valid && lnq_slot == v.lnp && sv[v.lnp];
    ln_take = ln_ok && ln_valid && ln_ready;
  end

  // NEXT STATE
  logic        due;
  logic [63:0] due_rel;
  logic        step_now, crossing, alloc_now, slot_free;
  logic [2:0]  new_slot;
  logic [6:0]  cur_len;
  logic [5:0]  next_index;
  logic [17:0] interval;
  logic [63:0] next_time;
  logic [6:0]  next_banks;
  logic        start_ok;
  logic [31:0] late_rel;
  logic        sched_issue;
  logic        check_end, refuse, late, idle_apply;
  logic [7:0]       sv_n;
  logic [7:0][31:0] st_n;
  logic [7:0][7:0]  sk_n;
  logic [7:0][5:0]  si_n;
  logic [7:0][6:0]  sb_n;
  logic [7:0][15:0] sp_n;
  logic [3:0][2:0]  rxp_n;
  logic [3:0][4:0]  atten_n;

  always_comb begin
    n = v;
    sv_n    = sv;
    st_n    = st;
    sk_n    = sk;
    si_n    = si;
    sb_n    = sb;
    sp_n    = sp;
    rxp_n   = rxp;
    atten_n = atten;
    n.ram_phase = ~v.ram_phase;
    cc_start = 1'b0;

    // pulse due for allocation
    due_rel   = now + LEAD - v.tn;
    due       = !due_rel[63];
    new_slot  = v.kn[2:0];
    slot_free = !sv[new_slot];
    alloc_now = 1'b0;
    step_now  = v.rd_count == 3'd4;
    crossing  = v.cm_state == C_PEND && v.kn + 32'd1 == v.cm_count;

    // slot release
    if (rel_valid) sv_n[rel_slot] = 1'b0;

    // schedule
    case (v.mode)
      M_CATCH: if (v.t_ok) begin
        if (due) begin
          n.t_ok       = 1'b0;
          n.rd_pend    = 1'b1;
          n.alloc_flag = 1'b0;
        end else begin
          n.mode = M_RUN;
        end
      end
      M_RUN: if (v.t_ok && due) begin
        n.t_ok       = 1'b0;
        n.rd_pend    = 1'b1;
        n.alloc_flag = slot_free;
        n.alloc_slot = new_slot;
        if (slot_free) begin
          alloc_now = 1'b1;
          sv_n[new_slot] = 1'b1;
          st_n[new_slot] = v.tn[32:1];
          sk_n[new_slot] = v.kn[7:0];
          si_n[new_slot] = v.in;
          sb_n[new_slot] = v.bn;
          sp_n[new_slot] = '0;
        end else begin
          n.overrun = 1'b1;
        end
      end
      default: ;
    endcase

    // table read for the step
    sched_issue = v.rd_pend && !v.ram_phase;
    if (sched_issue) begin
      n.rd_pend  = 1'b0;
      n.rd_count = 3'd1;
    end else if (v.rd_count != 3'd0 && !step_now) begin
      n.rd_count = v.rd_count + 3'd1;
    end

    // step to the next pulse
    cur_len    = prm_pri_len[v.bn[0]];
    next_banks = crossing ? v.bn ^ v.cm_groups : v.bn;
    next_index = ({1'b0, v.in} + 7'd1 >= cur_len) ? 6'd0 : v.in + 6'd1;
    if (crossing && v.cm_groups[0]) next_index = '0;
    interval   = {1'b0, pri_data} + (crossing ? {1'b0, v.cm_trans} : 18'd0);
    next_time  = v.tn + {45'b0, interval, 1'b0};
    cm_done = 1'b0;
    if (step_now) begin
      n.rd_count = '0;
      n.t_ok     = 1'b1;
      n.tn       = next_time;
      n.kn       = v.kn + 32'd1;
      n.in       = next_index;
      n.bn       = next_banks;
      if (v.alloc_flag) sp_n[v.alloc_slot] = pri_data[15:0];
      if (crossing) begin
        cm_done    = 1'b1;
        n.cm_state = C_IDLE;
        n.ep_time  = next_time;
        n.ep_count = v.kn + 32'd1;
        n.ep_index = next_index;
      end
    end

    // start and stop
    start_ok = v.mode == M_IDLE && sched_run && v.config_ok && !v.rd_pend && v.rd_count == 3'd0
            && {1'b0, epoch_index} < prm_pri_len[v.bn[0]];
    if (sched_start) begin
      if (start_ok) begin
        n.mode     = M_CATCH;
        n.t_ok     = 1'b1;
        n.tn       = {epoch_time[63:1], 1'b0};
        n.kn       = epoch_count;
        n.in       = epoch_index;
        n.ep_time  = {epoch_time[63:1], 1'b0};
        n.ep_count = epoch_count;
        n.ep_index = epoch_index;
      end else begin
        n.start_err = 1'b1;
      end
    end
    if (!sched_run) n.mode = M_IDLE;

    // commit request, taken on its rising edge
    n.req_seen = cm_req;
    if (cm_req && !v.req_seen && v.cm_state == C_IDLE) begin
      cc_start       = 1'b1;
      n.cm_state     = C_CHECK;
      n.cm_count     = cm_count;
      n.cm_trans     = cm_transition;
      n.cm_groups    = cm_groups[6:0];
      n.cm_offset    = '0;
      n.cm_unchecked = 1'b0;
    end

    // commit check result
    late_rel  = v.kn + {31'b0, !v.t_ok} - v.cm_count;
    check_end = v.cm_state == C_CHECK && cc_done;
    refuse    = cc_fail && !check_off;
    late      = v.mode != M_IDLE && !late_rel[31];
    cm_ack    = check_end;
    cm_accept = !refuse && !late;
    cm_entry  = refuse ? {2'b0, cc_entry} : 8'd0;
    cm_reason = refuse ? cc_reason : late ? R_LATE : 4'd0;
    if (check_end) begin
      n.cm_offset    = cc_offset;
      n.cm_unchecked = cc_fail;
      if (refuse || late) begin
        n.cm_state = C_IDLE;
      end else begin
        n.cm_state  = C_PEND;
        n.config_ok = 1'b1;
      end
    end

    // A pending commit takes effect at once while the schedule is stopped.
    idle_apply = v.cm_state == C_PEND && v.mode == M_IDLE;
    if (idle_apply) begin
      cm_done    = 1'b1;
      n.cm_state = C_IDLE;
      n.bn       = v.bn ^ v.cm_groups;
    end

    // event pointers
    if (!sv[v.txp]) begin
      if (alloc_now) n.txp = new_slot;
    end else if (tx_done) begin
      n.txp = v.txp + 3'd1;
    end
    for (int c = 0; c < 4; c++) begin
      if (!sv[rxp[c]]) begin
        if (alloc_now) rxp_n[c] = new_slot;
      end else if (rx_done[c]) begin
        rxp_n[c] = rxp[c] + 3'd1;
      end
      if (rx_ok[c]) atten_n[c] = rxq_atten[c];
    end
    if (!sv[v.lnp]) begin
      if (alloc_now) n.lnp = new_slot;
    end else if (ln_take) begin
      n.lnp = v.lnp + 3'd1;
    end

    // interlock and table errors
    if (|rx_win && tx_gate) n.interlock = 1'b1;
    if (req_pipe[3] && pri_single) n.ecc_single = 1'b1;
    if (req_pipe[3] && pri_double) n.ecc_double = 1'b1;

    n.sv    = sv_n;
    n.st    = st_n;
    n.sk    = sk_n;
    n.si    = si_n;
    n.sb    = sb_n;
    n.sp    = sp_n;
    n.rxp   = rxp_n;
    n.atten = atten_n;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) q <= '0;
    else        q <= n;
  end

`ifdef BF_SIM
  // UPSET HOOK
  task automatic upset(input int index);
    if (index < CORE_W) q[index] = ~q[index];
    else                u_time.upset(index - CORE_W - CC_W);
  endtask
`endif

  // TABLE READ REQUEST
  assign pri_req  = sched_issue | cc_req;
  assign pri_addr = sched_issue ? {v.bn[0], v.in} : cc_addr;

  // OUTPUT REGISTERS
  logic [7:0] ln_kdiff;
  logic [6:0] slot_banks;
  logic [7:0] used0, used1;

  always_comb begin
    used0 = '0;
    used1 = '0;
    slot_banks = '0;
    for (int s = 0; s < 8; s++)
      if (sv[s]) begin
        slot_banks = sb[s];
        used0 = used0 | {1'b1, ~slot_banks};
        used1 = used1 | {1'b0, slot_banks};
      end
  end
  assign ln_kdiff = v.kn[7:0] - lnq_klow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid     <= 1'b0;
      tx_start     <= '0;
      tx_len       <= '0;
      tx_slot      <= '0;
      tx_banks     <= '0;
      rx_valid     <= '0;
      rx_start     <= '0;
      rx_len       <= '0;
      rx_slot      <= '0;
      rx_banks     <= '0;
      ln_valid     <= 1'b0;
      ln_slot      <= '0;
      ln_ustart    <= '0;
      ln_len       <= '0;
      ln_banks     <= '0;
      ln_count     <= '0;
      ln_pri_index <= '0;
      ln_pri       <= '0;
      slot_valid   <= '0;
      bank_used0   <= '0;
      bank_used1   <= '0;
      trm_tx_gate  <= '0;
      trm_rx_gate  <= '0;
      trm_cal_en   <= '0;
      trm_atten    <= '0;
    end else begin
      tx_valid <= tx_ok && !tx_done;
      tx_start <= txq_t;
      tx_len   <= txq_len;
      tx_slot  <= txq_slot;
      tx_banks <= {1'b0, txq_banks};
      for (int c = 0; c < 4; c++) begin
        rx_valid[c] <= rx_ok[c] && rxq_en[c] && !rx_done[c];
        rx_start[c] <= rxq_m[c];
        rx_len[c]   <= rxq_len[c];
        rx_slot[c]  <= rxq_slot[c];
        rx_banks[c] <= {1'b0, rxq_banks[c]};
      end

      // ln_valid drops for the tick after a take, so one line is never taken twice.
      ln_valid     <= ln_ok && !ln_take;
      ln_slot      <= lnq_slot;
      ln_ustart    <= lnq_ustart;
      ln_len       <= lnq_len;
      ln_banks     <= {1'b0, lnq_banks};
      ln_count     <= v.kn - {24'b0, ln_kdiff};
      ln_pri_index <= lnq_index;
      ln_pri       <= lnq_pri;

      slot_valid <= sv;
      bank_used0 <= used0;
      bank_used1 <= used1;

      trm_tx_gate <= {4{tx_gate}};
      for (int c = 0; c < 4; c++) begin
        trm_rx_gate[c]      <= rx_win[c] && !tx_gate;
        trm_cal_en[c]       <= rx_cal[c];
        trm_atten[5*c +: 5] <= atten[c];
      end
    end
  end

  // STATUS
  assign cur_banks       = {1'b0, v.bn};
  assign running         = v.mode != M_IDLE;
  assign pulse_count     = v.kn - {31'b0, v.t_ok};
  assign epoch_time_rec  = v.ep_time;
  assign epoch_count_rec = v.ep_count;
  assign epoch_index_rec = v.ep_index;
  assign status = {v.cm_unchecked, v.cm_offset, cc_busy,
                   v.config_ok, mark_slip, pps_miss, time_known,
                   v.ecc_double, v.ecc_single, v.interlock, v.start_err, v.overrun, 1'b0};

  // Only the sign bits of the distances are used.
  logic unused;
  assign unused = ^{epoch_time[0], cm_groups[7], due_rel[62:0], late_rel[30:0]};

endmodule

`default_nettype wire
