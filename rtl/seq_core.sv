// One copy of the sequencer, computing its next state from the vote of all three copies.
`default_nettype none

module seq_core
  import seq_pkg::*;
#(
  parameter int          SW            = 687,
  parameter logic [31:0] TICKS_PER_PPS = 32'd120_000_000
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  ref_pin,
  input  logic                  pps_pin,

  // VOTED FEEDBACK
  input  logic [SW-1:0]         peer_a,
  input  logic [SW-1:0]         peer_b,
  output logic [SW-1:0]         state,

  // HOST COMMANDS
  input  logic                  time_load,
  input  logic [32:0]           time_value,    // low bits, the rest arrive in time_next
  input  logic [63:0]           time_next,     // time_value + 12
  input  logic                  sched_run,     // level, the schedule stops while low
  input  logic                  sched_start,
  input  logic [63:0]           epoch_time,
  input  logic [31:0]           epoch_count,
  input  logic [5:0]            epoch_index,
  input  logic                  check_off,

  // COMMIT PORT
  input  logic                  cm_req,        // level until cm_ack
  input  logic [31:0]           cm_last_in,    // cm_count - 1
  input  logic [16:0]           cm_transition,
  input  logic [7:0]            cm_groups,
  output logic                  cm_ack,
  output logic                  cm_accept,
  output logic [7:0]            cm_entry,
  output logic [3:0]            cm_reason,
  output logic                  cm_done,
  output logic [7:0]            bank_used0,
  output logic [7:0]            bank_used1,

  // COMMIT CHECK ENGINE
  output logic                  cc_start,
  output logic                  cc_boundary,
  output logic [6:0]            cc_bank_old,
  output logic [6:0]            cc_bank_new,
  output logic [16:0]           cc_trans,
  output logic                  cc_slot,       // check read slot
  input  logic                  cc_rd,
  input  logic                  cc_done,
  input  logic                  cc_fail,
  input  logic [3:0]            cc_reason,
  input  logic [5:0]            cc_entry,
  input  logic [3:0]            cc_offset,

  // BANKED PARAMETERS
  input  logic [1:0][6:0]       prm_pri_len,

  // FRAMER
  input  logic                  ln_ready,
  input  logic                  rel_valid,
  input  logic [2:0]            rel_slot,

  // PRI TABLE READ
  output logic                  sched_rd,
  output logic [6:0]            sched_addr,
  input  logic [22:0]           pri_code,

  // SLOT TABLE
  output logic                  slot_we,
  output logic [2:0]            slot_addr,
  output logic [38:0]           slot_time,     // code of T_k/2
  output logic [36:0]           slot_rest,     // code of {k low byte, PRI index, PRI value}
  input  logic                  slot_single,
  input  logic                  slot_double,

  // VOTED SLOT STATE FOR THE DESCRIPTOR PIPELINES
  output logic [7:0]            vs_valid,
  output logic [7:0]            vs_gen,
  output logic [7:0]            vs_written,
  output logic [7:0][6:0]       vs_banks,
  output logic [2:0]            vs_txp,
  output logic [3:0][2:0]       vs_rxp,
  output logic [2:0]            vs_lnp,
  output logic                  vs_ln_pend,
  output logic [31:0]           vs_kn,

  // DESCRIPTORS FROM THE PIPELINES, THIS COPY'S OWN
  input  tx_desc_t              tx_q,
  input  rx_desc_t [3:0]        rx_q,
  input  ln_desc_t              ln_q,

  // TIME
  output logic [63:0]           tick_next,     // count and mark of the next tick
  output logic                  mark_next,

  // EVENTS
  output logic                  tx_valid,
  output logic [3:0]            rx_valid,
  output logic                  tx_valid_next, // loaded into tx_valid and rx_valid at the next edge
  output logic [3:0]            rx_valid_next,
  output logic                  ln_valid,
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
  output logic [31:0]           kn,            // pulse count is kn - t_ok, formed after the vote
  output logic                  t_ok,
  output logic [15:0]           status,
  output logic [63:0]           epoch_time_rec,
  output logic [31:0]           epoch_count_rec,
  output logic [5:0]            epoch_index_rec,
  output logic [63:0]           pps_latch
);

  localparam int TC_W = 213;

  localparam int LEAD_LOG = 10;                   // 2^10 ticks from allocation to transmit

  localparam logic [1:0] M_IDLE  = 2'd0;
  localparam logic [1:0] M_CATCH = 2'd1;
  localparam logic [1:0] M_RUN   = 2'd2;

  localparam logic [1:0] C_IDLE   = 2'd0;
  localparam logic [1:0] C_CHECK  = 2'd1;      // first pass
  localparam logic [1:0] C_PEND   = 2'd2;
  localparam logic [1:0] C_CHECK2 = 2'd3;      // further passes until two agree

  localparam logic [3:0] R_LATE  = 4'd9;

  typedef struct packed {
    logic        fail;
    logic [3:0]  reason;
    logic [5:0]  entry;
    logic [3:0]  offset;
  } result_t;

  typedef struct packed {
    // Events already finished under the tx and rx pointers, by slot, cleared at allocation.
    // They come first so that the upset indices of the older fields stay where they were.
    logic [7:0]       tx_finished;
    logic [31:0]      rx_finished;  // channel c at [8c+7:8c]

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
    logic [31:0]      cm_last;      // pulse count K - 1
    logic [16:0]      cm_trans;
    logic [6:0]       cm_groups;
    result_t          cm_result;    // result of the previous pass
    logic [3:0]       cm_offset;
    logic             cm_unchecked;

    // epoch
    logic [63:0]      ep_time;
    logic [31:0]      ep_count;
    logic [5:0]       ep_index;

    // slots, the rest of each slot is held in the slot table
    logic [7:0]       sv;
    logic [7:0]       sg;           // generation, toggled at every allocation of the slot
    logic [7:0]       sw;           // table entry written since reset
    logic [7:0][6:0]  sb;
    logic [7:0]       taken;        // line taken by the framer, cleared at allocation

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

  if (TC_W + CORE_W != SW) begin : g_width_check
    $error("seq_core state width");
  end

  // VOTE
  logic [SW-1:0] own, voted;
  tmr_vote #(.W(SW)) u_vote (.a (own), .b (peer_a), .c (peer_b), .y (voted));
  assign state = own;

  logic [TC_W-1:0] tc_vote, tc_state;
  core_t           v, n, q;

  assign {tc_vote, v} = voted;
  assign own = {tc_state, q};

  // Array fields are used through plain copies, because Icarus selects
  // struct members with constant indices only.
  logic [7:0]       sv;
  logic [7:0]       sg;
  logic [7:0]       sw;
  logic [7:0][6:0]  sb;
  logic [7:0]       taken;
  logic [3:0][2:0]  rxp;
  logic [3:0][4:0]  atten;
  logic [7:0]       tx_finished;
  logic [31:0]      rx_finished;

  assign sv          = v.sv;
  assign sg          = v.sg;
  assign sw          = v.sw;
  assign sb          = v.sb;
  assign taken       = v.taken;
  assign rxp         = v.rxp;
  assign atten       = v.atten;
  assign tx_finished = v.tx_finished;
  assign rx_finished = v.rx_finished;

  // TIME COUNTER
  logic        time_known, time_confirmed, mark_slip, pps_miss;
  logic [63:0] now;
  logic [32:0] ahead_a, ahead_b; // tick + 2 of the next tick is their sum

  time_counter #(
    .SW            (TC_W),
    .TICKS_PER_PPS (TICKS_PER_PPS)
  ) u_time (
    .clk            (clk),
    .rst (rst),
    .ref_pin        (ref_pin),
    .pps_pin        (pps_pin),
    .vote           (tc_vote),
    .state          (tc_state),
    .load_arm       (time_load),
    .load_value     (time_value),
    .load_next      (time_next),
    .tick           (now),
    .tick_next      (tick_next),
    .mark_next      (mark_next),
    .ahead_a        (ahead_a),
    .ahead_b        (ahead_b),

    .ref_lost       (ref_lost),
    .time_known     (time_known),
    .time_confirmed (time_confirmed),
    .pps_latch      (pps_latch),
    .mark_slip      (mark_slip),
    .pps_miss       (pps_miss)
  );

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

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pri_data   <= '0;
      pri_single <= 1'b0;
      pri_double <= 1'b0;
      req_pipe   <= '0;
    end else begin
      pri_data   <= dec_data;
      pri_single <= dec_single;
      pri_double <= dec_double;
      req_pipe   <= {req_pipe[2:0], sched_rd | cc_rd};
    end
  end

  // NEXT TRANSMIT TIME
  // Formed in the data tick for both outcomes of the crossing test, and taken by
  // the step one tick later, when the table read data may already be overwritten.
  // tn and cm_trans hold still for at least two ticks before a data tick.
  logic [63:0] next_plain, next_cross;
  logic [17:0] cross_add;
  logic [15:0] pri_hold;

  assign cross_add = {1'b0, v.cm_trans} + {1'b0, pri_data};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      next_plain <= '0;
      next_cross <= '0;
      pri_hold   <= '0;
    end else begin
      next_plain <= v.tn + {46'b0, pri_data, 1'b0};
      next_cross <= v.tn + {45'b0, cross_add, 1'b0};
      pri_hold   <= pri_data[15:0];
    end
  end

  // ALLOCATION TEST
  // now + LEAD - tn >= 0 is tested on the difference d = now - tn, formed in two
  // registered halves, so the test reads the counter and tn of two ticks before. It is
  // used only when tn has not been written in those two ticks. LEAD is a power of two,
  // so the test is d >= -LEAD and d < 2^63 - LEAD. Bits 63 to 10 of d decide it without
  // a further carry chain, because it holds when the sign bit equals the test for all
  // ones in bits 62 to 10.
  logic [32:0] gap_lo;
  logic [31-LEAD_LOG:0] gap_mid; // d[31:10]
  logic        gap_borrow;
  logic [31:0] gap_hi;           // d[63:32] before the borrow
  logic        hi_sign, hi_ones, due_q, tn_wr, tn_wr_d1, tn_wr_d2, due_known;

  assign gap_lo = {1'b0, now[31:0]} - {1'b0, v.tn[31:0]};

  always_comb begin
    if (gap_borrow) begin
      hi_sign = gap_hi == 32'd0 || (gap_hi[31] && gap_hi[30:0] != 31'd0);
      hi_ones = gap_hi[30:0] == 31'd0;
    end else begin
      hi_sign = gap_hi[31];
      hi_ones = &gap_hi[30:0];
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      gap_mid    <= '0;
      gap_borrow <= 1'b0;
      gap_hi     <= '0;
      due_q      <= 1'b0;
      tn_wr_d1   <= 1'b1;
      tn_wr_d2   <= 1'b1;
    end else begin
      gap_mid    <= gap_lo[31:LEAD_LOG];
      gap_borrow <= gap_lo[32];
      gap_hi     <= now[63:32] - v.tn[63:32];
      due_q      <= hi_sign == (hi_ones && &gap_mid);
      tn_wr_d1   <= tn_wr;
      tn_wr_d2   <= tn_wr_d1;
    end
  end

  assign due_known = !tn_wr_d1 && !tn_wr_d2;

  // EVENT TIMING
  // Each test is the sign of ahead - x in EW bits, made a tick ahead and registered with its
  // descriptor. ahead is (tick + 2) / 2 of the next tick, x the event start, its end or the sample
  // after it. An event has begun while ahead - start lies in [0, 2^(EW-1)).
  logic             txd_valid, txd_drop, txd_gen;
  logic [2:0]       txd_slot;
  logic             tx_inside, tx_past;
  logic [3:0]       rxd_valid, rxd_gen, rxd_en;
  logic [3:0][2:0]  rxd_slot;
  logic [3:0][4:0]  rxd_atten;
  logic [3:0]       rx_inside, rx_past;

  // One shared sum of the ahead terms, then one carry chain a test. ~x is -x - 1, so the sample
  // after x needs no carry in. The transmit ends add the length in carry-save on the terms, because
  // a second chain after the shared sum does not meet timing and the tx pipeline has no free step.
  logic [EW:0]   ahead_sum;
  logic [EW-1:0] ahead;

  assign ahead_sum = ahead_a[EW:0] + ahead_b[EW:0];
  assign ahead     = ahead_sum[EW:1];

  function automatic logic below(input logic [EW-1:0] h, input logic [EW-1:0] x, input logic after);
    logic [EW-1:0] diff;
    diff  = after ? h + ~x : h - x;
    below = diff[EW-1];
  endfunction

  function automatic logic [EW:0] majority(input logic [EW:0] a, input logic [EW:0] b,
                                           input logic [EW:0] c);
    majority = (a & b) | (a & c) | (b & c);
  endfunction

  // (a + b) / 2 - x - z - after = (a + b - 2x - 2z - 2 after) / 2, where ~{z, 1} is -2z - 2
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic below_sum(input logic [32:0] a, input logic [32:0] b,
                                     input logic [EW-1:0] x, input logic [EW-1:0] z,
                                     input logic after);
    logic [EW:0] y, w, sum1, carry1, sum2, carry2, total;
    y         = ~{x, 1'b0};
    w         = ~{z, after};
    sum1      = a[EW:0] ^ b[EW:0] ^ y;
    carry1    = majority(a[EW:0], b[EW:0], y);
    carry1    = {carry1[EW-1:0], 1'b1};
    sum2      = sum1 ^ carry1 ^ w;
    carry2    = majority(sum1, carry1, w);
    carry2    = {carry2[EW-1:0], !after};
    total     = sum2 + carry2;
    below_sum = total[EW];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic       tx_early, tx_short, tx_within;
  logic [3:0] rx_early, rx_short, rx_within, rx_cal_short;

  always_comb begin
    tx_early  = below(ahead, tx_q.start[EW-1:0], 1'b0);
    tx_short  = below_sum(ahead_a, ahead_b, tx_q.start[EW-1:0], EW'(tx_q.len), 1'b0);
    tx_within = below_sum(ahead_a, ahead_b, tx_q.start[EW-1:0], EW'(tx_q.len), 1'b1);
    for (int c = 0; c < 4; c++) begin
      rx_early[c]     = below(ahead, rx_q[c].start[EW-1:0], 1'b0);
      rx_short[c]     = below(ahead, rx_q[c].stop, 1'b0);
      rx_within[c]    = below(ahead, rx_q[c].stop, 1'b1);
      rx_cal_short[c] = below(ahead, rx_q[c].cal, 1'b0);
    end
  end

  // Signs are registered straight off the chains.
  logic       tx_before, tx_in_len, tx_in_end;
  logic [3:0] rx_before, rx_in_len, rx_in_end, rx_in_tone;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      txd_valid <= 1'b0;
      txd_drop  <= 1'b0;
      txd_slot  <= '0;
      txd_gen   <= 1'b0;
      tx_before <= 1'b0;
      tx_in_len <= 1'b0;
      tx_in_end <= 1'b0;
    end else begin
      txd_valid <= tx_q.valid;
      txd_drop  <= tx_q.drop;
      txd_slot  <= tx_q.slot;
      txd_gen   <= tx_q.gen;
      tx_before <= tx_early;
      tx_in_len <= tx_short;
      tx_in_end <= tx_within;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_rxd
    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        rxd_valid[c]  <= 1'b0;
        rxd_slot[c]   <= '0;
        rxd_gen[c]    <= 1'b0;
        rxd_en[c]     <= 1'b0;
        rxd_atten[c]  <= '0;
        rx_before[c]  <= 1'b0;
        rx_in_len[c]  <= 1'b0;
        rx_in_end[c]  <= 1'b0;
        rx_in_tone[c] <= 1'b0;
      end else begin
        rxd_valid[c]  <= rx_q[c].valid;
        rxd_slot[c]   <= rx_q[c].slot;
        rxd_gen[c]    <= rx_q[c].gen;
        rxd_en[c]     <= rx_q[c].en;
        rxd_atten[c]  <= rx_q[c].atten;
        rx_before[c]  <= rx_early[c];
        rx_in_len[c]  <= rx_short[c];
        rx_in_end[c]  <= rx_within[c];
        rx_in_tone[c] <= rx_cal_short[c];
      end
    end
  end

  assign tx_inside = !tx_before && tx_in_len;
  assign tx_past   = !tx_before && !tx_in_end;
  assign rx_inside = ~rx_before & rx_in_len;
  assign rx_past   = ~rx_before & ~rx_in_end;

  logic        tx_ok, tx_done, tx_gate;
  logic [3:0]  rx_ok, rx_done, rx_win, rx_cal;
  logic        ln_ok, ln_take;

  // SLOT AT EACH POINTER
  // Valid and generation bits of the slot under each pointer, registered with the
  // pointer they belong to. They are a tick old, which matters only if the slot under a
  // pointer is released, and the framer releases a slot only after its line.
  // A slot whose event the pointer has finished counts as free, because a pointer that
  // moves on after its event can reach a slot that still holds pulse k - 7. A pointer on a
  // free slot steps on while a later slot still has its event to show, which happens only
  // after an overrun skip, and otherwise waits for the next allocation.
  typedef struct packed {
    logic       valid;
    logic       gen;
    logic [2:0] slot;
  } sel_t;

  sel_t           tx_sel, ln_sel;
  sel_t [3:0]     rx_sel;
  logic           tx_here, tx_pending, ln_here, ln_pending;
  logic [3:0]     rx_here, rx_pending;

  always_comb begin
    tx_here    = sv[v.txp] && !tx_finished[v.txp];
    tx_pending = |(sv & ~tx_finished);
    for (int c = 0; c < 4; c++) begin
      rx_here[c]    = sv[rxp[c]] && !rx_finished[{2'(c), rxp[c]}];
      rx_pending[c] = |(sv & ~rx_finished[8*c +: 8]);
    end
    ln_here    = sv[v.lnp] && !taken[v.lnp];
    ln_pending = |(sv & ~taken);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      tx_sel <= '0;
      rx_sel <= '0;
      ln_sel <= '0;
    end else begin
      tx_sel <= {tx_here, sg[v.txp], v.txp};
      ln_sel <= {ln_here, sg[v.lnp], v.lnp};
      for (int c = 0; c < 4; c++) rx_sel[c] <= {rx_here[c], sg[rxp[c]], rxp[c]};
    end
  end

  // A descriptor belongs to the pointer when slot and generation match. A dropped
  // transmit or window is done at once, so the pointer moves on without a gate.
  always_comb begin
    tx_ok   = txd_valid && txd_slot == v.txp && tx_sel.slot == v.txp && txd_gen == tx_sel.gen
              && tx_sel.valid;
    tx_done = tx_ok && (txd_drop || tx_past);
    tx_gate = tx_ok && !txd_drop && tx_inside;

    for (int c = 0; c < 4; c++) begin
      rx_ok[c]   = rxd_valid[c] && rxd_slot[c] == rxp[c] && rx_sel[c].slot == rxp[c]
                   && rxd_gen[c] == rx_sel[c].gen && rx_sel[c].valid;
      rx_done[c] = rx_ok[c] && (!rxd_en[c] || rx_past[c]);
      rx_win[c]  = rx_ok[c] && rxd_en[c] && rx_inside[c];
      rx_cal[c]  = rx_win[c] && rx_in_tone[c];
    end

    ln_ok   = ln_q.valid && ln_q.slot == v.lnp && ln_sel.slot == v.lnp && ln_q.gen == ln_sel.gen
              && ln_sel.valid;
    ln_take = ln_ok && ln_valid && ln_ready;
  end

  // NEXT STATE
  logic        alloc_go_q, alloc_free_q, step_q, cross_q, start_go, start_go_q;
  logic [63:0] epoch_time_q;
  logic [31:0] epoch_count_q;
  logic [5:0]  epoch_index_q;
  logic [7:0]  alloc_we_q;
  logic [7:0]  next_slot_q;      // slot of kn, one-hot, from the next state of this copy
  logic        due;
  logic        step_now, crossing, alloc_now, slot_free, alloc_go;
  logic [2:0]  new_slot;
  logic        index_wrap_q;     // the PRI index wraps at the next step
  logic [5:0]  index_next_q;
  logic [5:0]  next_index;
  logic [63:0] next_time, load_time;
  logic [31:0] load_count;
  logic [5:0]  load_index;
  logic [6:0]  next_banks;
  logic        start_ok;
  logic        sched_issue;
  logic        check_end, final_end, refuse, late, idle_apply;
  result_t     cc_result;
  logic [31:0] late_same, late_less, late_start;
  logic        late_next;
  logic        checking_q, second_q, late_q;  // commit answer registers
  result_t     result_q;
  logic [7:0]       sv_n;
  logic [7:0]       sg_n;
  logic [7:0]       sw_n;
  logic [7:0][6:0]  sb_n;
  logic [7:0]       taken_n;
  logic [3:0][2:0]  rxp_n;
  logic [3:0][4:0]  atten_n;
  logic [7:0]       tx_finished_n;
  logic [31:0]      rx_finished_n;

  assign cc_result = {cc_fail, cc_reason, cc_entry, cc_offset};

  always_comb begin
    n = v;
    sv_n    = sv;
    sg_n    = sg;
    sw_n    = sw;
    sb_n    = sb;
    taken_n = taken;
    rxp_n   = rxp;
    atten_n = atten;
    tx_finished_n = tx_finished;
    rx_finished_n = rx_finished;
    n.ram_phase = ~v.ram_phase;
    cc_start = 1'b0;

    // pulse due for allocation
    due       = due_q;
    new_slot  = v.kn[2:0];
    slot_free = |(next_slot_q & ~sv);
    alloc_now = 1'b0;
    alloc_go  = 1'b0;
    step_now  = step_q;
    crossing  = cross_q;

    // slot release
    if (rel_valid) sv_n[rel_slot] = 1'b0;

    // schedule
    case (v.mode)
      M_CATCH: if (v.t_ok && due_known) begin
        if (due) begin
          n.t_ok       = 1'b0;
          n.rd_pend    = 1'b1;
          n.alloc_flag = 1'b0;
        end else begin
          n.mode = M_RUN;
        end
      end
      M_RUN: alloc_go = v.t_ok && due_known && due && !alloc_go_q;
      default: ;
    endcase

    // allocation decided in the tick before
    if (alloc_go_q) begin
      n.t_ok       = 1'b0;
      n.rd_pend    = 1'b1;
      n.alloc_flag = alloc_free_q;
      n.alloc_slot = new_slot;
      alloc_now    = alloc_free_q;
      if (!alloc_free_q) n.overrun = 1'b1;
    end
    for (int k = 0; k < 8; k++)
      if (alloc_we_q[k]) begin
        sv_n[k] = 1'b1;
        sg_n[k] = ~sg[k];
        sw_n[k] = 1'b1;
        sb_n[k] = v.bn;
        taken_n[k] = 1'b0;
        tx_finished_n[k] = 1'b0;
        for (int c = 0; c < 4; c++) rx_finished_n[8*c + k] = 1'b0;
      end

    // table read for the step
    sched_issue = v.rd_pend && !v.ram_phase;
    if (sched_issue) begin
      n.rd_pend  = 1'b0;
      n.rd_count = 3'd1;
    end else if (v.rd_count != 3'd0 && !step_now) begin
      n.rd_count = v.rd_count + 3'd1;
    end

    // step to the next pulse
    next_banks = crossing ? v.bn ^ v.cm_groups : v.bn;
    next_index = index_wrap_q ? 6'd0 : index_next_q;
    if (crossing && v.cm_groups[0]) next_index = '0;
    next_time  = crossing ? next_cross : next_plain;
    cm_done = 1'b0;
    if (step_now) begin
      n.rd_count = '0;
      n.t_ok     = 1'b1;
      n.bn       = next_banks;
      if (crossing) begin
        cm_done    = 1'b1;
        n.cm_state = C_IDLE;
      end
    end

    // start and stop
    // The start is decided here and carried out in the next tick, with the epoch
    // as it was at the decision. No allocation may be under way then.
    start_ok = v.mode == M_IDLE && sched_run && v.config_ok && !v.rd_pend && v.rd_count == 3'd0
            && !alloc_go_q && {1'b0, epoch_index} < prm_pri_len[v.bn[0]];
    start_go = sched_start && start_ok;
    if (sched_start && !start_ok) n.start_err = 1'b1;
    if (start_go_q) begin
      n.mode     = M_CATCH;
      n.t_ok     = 1'b1;
    end

    // pulse and epoch loads
    // A step and a start load the same values, so one selection serves both.
    load_time  = start_go_q ? {epoch_time_q[63:1], 1'b0} : next_time;
    load_count = start_go_q ? epoch_count_q : v.kn + 32'd1;
    load_index = start_go_q ? epoch_index_q : next_index;
    tn_wr      = step_now || start_go_q;
    if (tn_wr) begin
      n.tn = load_time;
      n.kn = load_count;
      n.in = load_index;
    end
    if ((step_now && crossing) || start_go_q) begin
      n.ep_time  = load_time;
      n.ep_count = load_count;
      n.ep_index = load_index;
    end
    if (!sched_run) n.mode = M_IDLE;

    // commit request, taken on its rising edge
    n.req_seen = cm_req;
    if (cm_req && !v.req_seen && v.cm_state == C_IDLE) begin
      cc_start       = 1'b1;
      n.cm_state     = C_CHECK;
      n.cm_last      = cm_last_in;
      n.cm_trans     = cm_transition;
      n.cm_groups    = cm_groups[6:0];
      n.cm_offset    = '0;
      n.cm_unchecked = 1'b0;
    end

    // commit check result
    // The engine runs again until two successive passes give the same result.
    check_end = checking_q && cc_done;
    final_end = check_end && second_q && cc_result == result_q;
    refuse    = cc_fail && !check_off;
    late      = late_q;
    cm_ack    = final_end;
    cm_accept = !refuse && !late;
    cm_entry  = refuse ? {2'b0, cc_entry} : 8'd0;
    cm_reason = refuse ? cc_reason : late ? R_LATE : 4'd0;
    if (check_end && !final_end) begin
      cc_start    = 1'b1;
      n.cm_state  = C_CHECK2;
      n.cm_result = cc_result;
    end
    if (final_end) begin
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
    if (!tx_here) begin
      if (tx_pending)     n.txp = v.txp + 3'd1;
      else if (alloc_now) n.txp = new_slot;
    end else if (tx_done) begin
      n.txp = v.txp + 3'd1;
      tx_finished_n[v.txp] = 1'b1;
    end
    for (int c = 0; c < 4; c++) begin
      if (!rx_here[c]) begin
        if (rx_pending[c])  rxp_n[c] = rxp[c] + 3'd1;
        else if (alloc_now) rxp_n[c] = new_slot;
      end else if (rx_done[c]) begin
        rxp_n[c] = rxp[c] + 3'd1;
        rx_finished_n[{2'(c), rxp[c]}] = 1'b1;
      end
      if (rx_ok[c]) atten_n[c] = rxd_atten[c];
    end
    // A slot whose line is taken counts as free. The framer holds the slot until the
    // trailer has left, and the pointer can come round to it before then.
    if (!ln_here) begin
      if (ln_pending)     n.lnp = v.lnp + 3'd1;
      else if (alloc_now) n.lnp = new_slot;
    end else if (ln_take) begin
      n.lnp = v.lnp + 3'd1;
      taken_n[v.lnp] = 1'b1;
    end

    // interlock and table errors
    if (|rx_win && tx_gate) n.interlock = 1'b1;
    if (req_pipe[3] && pri_single) n.ecc_single = 1'b1;
    if (req_pipe[3] && pri_double) n.ecc_double = 1'b1;
    if (slot_single) n.ecc_single = 1'b1;
    if (slot_double) n.ecc_double = 1'b1;

    n.sv    = sv_n;
    n.sg    = sg_n;
    n.sw    = sw_n;
    n.sb    = sb_n;
    n.taken = taken_n;
    n.rxp   = rxp_n;
    n.atten = atten_n;
    n.tx_finished = tx_finished_n;
    n.rx_finished = rx_finished_n;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) q <= '0;
    else        q <= n;
  end

  // DECISIONS FOR THE NEXT TICK
  // Allocation, step and start write hundreds of state bits. They are decided a tick
  // ahead into registers of this copy, so the wide writes hang off a flip-flop.
  // The step comes in the tick after its table data, when the step strobe and
  // the crossing test are already known: kn and cm_last cannot change in between.
  // The index after the step is taken from the index and banks of the tick before, which
  // no step or start has changed. Only a commit applied while stopped can change the banks
  // there, and an index stepped while stopped is replaced by the epoch at the next start.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      alloc_go_q   <= 1'b0;
      alloc_free_q <= 1'b0;
      alloc_we_q   <= '0;
      next_slot_q  <= 8'd1;
      step_q       <= 1'b0;
      cross_q      <= 1'b0;
      index_wrap_q <= 1'b0;
      index_next_q <= 6'd1;
      start_go_q   <= 1'b0;
      epoch_time_q  <= '0;
      epoch_count_q <= '0;
      epoch_index_q <= '0;
    end else begin
      alloc_go_q   <= alloc_go;
      alloc_free_q <= slot_free;
      alloc_we_q   <= alloc_go ? next_slot_q & ~sv : 8'd0;
      next_slot_q  <= 8'(1) << n.kn[2:0];
      step_q       <= v.rd_count == 3'd4;
      cross_q      <= n.cm_state == C_PEND && v.kn == v.cm_last;
      index_wrap_q <= {1'b0, v.in} + 7'd1 >= prm_pri_len[v.bn[0]];
      index_next_q <= v.in + 6'd1;
      start_go_q   <= start_go;
      epoch_time_q  <= epoch_time;
      epoch_count_q <= epoch_count;
      epoch_index_q <= epoch_index;
    end
  end

  // COMMIT ANSWER
  // Loaded from this copy's next state, so the answer leaves one LUT after registers and in
  // the same tick as the vote of the state would give it. The late test takes the next pulse
  // count (kn - t_ok) against K - 1 for each way kn and t_ok can move. It reads the present
  // cm_last, which differs from the next one only in the tick of a request, when no answer
  // can follow.
  assign late_same  = v.kn - v.cm_last;
  assign late_less  = v.kn + ~v.cm_last;
  assign late_start = epoch_count_q + ~v.cm_last;

  always_comb begin
    if (start_go_q)               late_next = !late_start[31];
    else if (step_now || !n.t_ok) late_next = !late_same[31];
    else                          late_next = !late_less[31];
    late_next = late_next && n.mode != M_IDLE;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      checking_q <= 1'b0;
      second_q   <= 1'b0;
      result_q   <= '0;
      late_q     <= 1'b0;
    end else begin
      checking_q <= n.cm_state == C_CHECK || n.cm_state == C_CHECK2;
      second_q   <= n.cm_state == C_CHECK2;
      result_q   <= n.cm_result;
      late_q     <= late_next;
    end
  end

  // SLOT TABLE WRITE
  // The entry is written at allocation with a zero PRI value, and again at the step with
  // the PRI value, while tn, kn and in still hold the allocated pulse. The table takes the
  // vote of the three registered requests one edge later, when the slot state reaches the
  // pipelines. The request is formed from this copy's own state to keep the vote out of
  // the encoder path, and the vote of the requests outvotes an upset copy.
  logic [31:0] slot_data_time;
  logic [29:0] slot_data_rest;
  logic [38:0] slot_code_time;
  logic [36:0] slot_code_rest;
  logic        slot_alloc, slot_step;

  assign slot_alloc     = |alloc_we_q;
  assign slot_step      = step_q && q.alloc_flag;
  assign slot_data_time = q.tn[32:1];
  assign slot_data_rest = {q.kn[7:0], q.in, slot_alloc ? 16'd0 : pri_hold};

  secded_enc #(.DW(32)) u_slot_enc_time (.data (slot_data_time), .code (slot_code_time));
  secded_enc #(.DW(30)) u_slot_enc_rest (.data (slot_data_rest), .code (slot_code_rest));

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      slot_we   <= 1'b0;
      slot_addr <= '0;
      slot_time <= '0;
      slot_rest <= '0;
    end else begin
      slot_we   <= slot_alloc || slot_step;
      slot_addr <= slot_alloc ? q.kn[2:0] : q.alloc_slot;
      slot_time <= slot_code_time;
      slot_rest <= slot_code_rest;
    end
  end

`ifdef BF_SIM
  // UPSET HOOK
  task automatic upset(input int index);
    if (index < CORE_W) q[index] = ~q[index];
    else                u_time.upset(index - CORE_W);
  endtask
`endif

  // TABLE READ AND CHECK ENGINE
  assign sched_rd    = sched_issue;
  assign sched_addr  = {v.bn[0], v.in};
  assign cc_boundary = v.config_ok && v.mode != M_IDLE;
  assign cc_bank_old = v.bn;
  assign cc_bank_new = v.bn ^ v.cm_groups;
  assign cc_trans    = v.cm_trans;
  assign cc_slot     = v.ram_phase;

  // VOTED STATE FOR THE PIPELINES
  assign vs_valid   = sv;
  assign vs_gen     = sg;
  assign vs_written = sw;
  assign vs_banks   = sb;
  assign vs_txp     = v.txp;
  assign vs_rxp     = rxp;
  assign vs_lnp     = v.lnp;
  assign vs_ln_pend = v.alloc_flag && !v.t_ok && v.alloc_slot == v.lnp;
  assign vs_kn      = v.kn;

  // OUTPUT REGISTERS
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

  assign tx_valid_next = tx_ok && !tx_done;

  for (genvar c = 0; c < 4; c++) begin : g_rx_valid
    assign rx_valid_next[c] = rx_ok[c] && rxd_en[c] && !rx_done[c];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      tx_valid     <= 1'b0;
      rx_valid     <= '0;
      ln_valid     <= 1'b0;
      slot_valid   <= '0;
      bank_used0   <= '0;
      bank_used1   <= '0;
      trm_tx_gate  <= '0;
      trm_rx_gate  <= '0;
      trm_cal_en   <= '0;
      trm_atten    <= '0;
    end else begin
      tx_valid <= tx_valid_next;
      rx_valid <= rx_valid_next;

      // ln_valid drops for the tick after a take, so one line is never taken twice.
      ln_valid <= ln_ok && !ln_take;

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
  assign kn              = v.kn;
  assign t_ok            = v.t_ok;
  assign epoch_time_rec  = v.ep_time;
  assign epoch_count_rec = v.ep_count;
  assign epoch_index_rec = v.ep_index;
  assign status = {v.cm_unchecked, v.cm_offset,
                   v.cm_state == C_CHECK || v.cm_state == C_CHECK2,
                   v.config_ok, mark_slip, pps_miss, time_known,
                   v.ecc_double, v.ecc_single, v.interlock, v.start_err, v.overrun, 1'b0};

  // Only the sign bits of the differences are used.
  logic unused;
  assign unused = ^{epoch_time_q[0], cm_groups[7], late_same[30:0], late_less[30:0], late_start[30:0],
                    gap_lo[LEAD_LOG-1:0], ahead_a[32:EW+1], ahead_b[32:EW+1], ahead_sum[0], tx_q.banks,
                    tx_q.start[31:EW], rx_q, ln_q.ustart, ln_q.len,
                    ln_q.banks, ln_q.count, ln_q.index, ln_q.pri};

endmodule

`default_nettype wire
