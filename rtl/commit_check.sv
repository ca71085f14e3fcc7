// Commit check engine over every start position of the dither table, one pass per start.
`default_nettype none

module commit_check
  import seq_pkg::*;
#(
  parameter int SLOT_LIFE = 2816           // samples from a transmit to the earliest reuse of its slot
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  start,
  input  logic                  boundary,  // old pulses are in flight, check the change-over too
  input  logic [6:0]            bank_old_v,
  input  logic [6:0]            bank_new_v,
  input  logic [16:0]           trans_v,

  input  logic [1:0][6:0]       prm_pri_len,
  input  logic [1:0][15:0]      prm_tx_len,
  input  logic [1:0][19:0]      prm_range_delay,
  input  logic [1:0][3:0][15:0] prm_win_delay,
  input  logic [1:0][3:0][15:0] prm_win_len,
  input  logic [1:0][3:0]       prm_chan_en,
  input  logic [1:0][3:0][10:0] prm_int_delay,

  input  logic                  rd_slot,   // this cycle may issue a table read
  output logic                  rd_req,
  output logic [6:0]            rd_addr,
  input  logic [22:0]           rd_code,   // code word, three ticks after the request

  output logic                  busy,
  output logic                  done,
  output logic                  fail,
  output logic [3:0]            reason,
  output logic [5:0]            entry,
  output logic [3:0]            offset
);

  // A line start is all ones without a channel, so the gap threshold reaches -2^23.
  localparam int TW = 25;                  // signed width of offsets and thresholds

  localparam logic [TW-1:0] GUARD     = TW'(16);
  localparam logic [TW-1:0] GAP       = TW'(32);
  // Descriptors must be shown 256 samples ahead. The descriptor pipelines show one up
  // to four samples after the end of the previous event, and four more are kept as margin.
  localparam logic [TW-1:0] DESC_LEAD = TW'(256 + 8);
  localparam logic [TW-1:0] LIFE      = TW'(SLOT_LIFE);

  localparam logic [3:0] R_LENGTH  = 4'd1;
  localparam logic [3:0] R_NOCHAN  = 4'd2;
  localparam logic [3:0] R_LINELEN = 4'd3;
  localparam logic [3:0] R_GUARD   = 4'd4;
  localparam logic [3:0] R_DEPTH   = 4'd5;
  localparam logic [3:0] R_LEAD    = 4'd6;
  localparam logic [3:0] R_GAP     = 4'd7;
  localparam logic [3:0] R_SLOTS   = 4'd8;

  localparam logic [1:0] P_IDLE  = 2'd0;
  localparam logic [1:0] P_PREP  = 2'd1;
  localparam logic [1:0] P_RUN   = 2'd2;
  localparam logic [1:0] P_DRAIN = 2'd3;

  localparam logic [3:0] PREP_LAST = 4'd10;  // summaries and thresholds settle within ten ticks

  // TABLE DECODE
  logic [16:0] dec_data, rd_data;
  logic        dec_single, dec_double;

  secded_dec #(.DW(17)) u_dec (
    .code   (rd_code),
    .data   (dec_data),
    .single (dec_single),
    .double (dec_double)
  );

  always_ff @(posedge clk) rd_data <= dec_data;

  // START
  // The request and the banks come from the copies' vote and are registered first.
  // The banks and the transition interval hold still while a check runs.
  logic        start_q, boundary_q;
  logic [6:0]  bank_old, bank_new;
  logic [16:0] trans;

  always_ff @(posedge clk) begin
    bank_old <= bank_old_v;
    bank_new <= bank_new_v;
    trans    <= trans_v;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      start_q    <= 1'b0;
      boundary_q <= 1'b0;
    end else begin
      start_q    <= start;
      boundary_q <= boundary;
    end
  end

  // CONFIGURATION SUMMARIES
  cc_sum_t sum_old, sum_new;

  commit_summary u_sum (
    .clk, .rst, .bank_old, .bank_new, .prm_pri_len, .prm_tx_len, .prm_range_delay, .prm_win_delay,
    .prm_win_len, .prm_chan_en, .prm_int_delay, .sum_old, .sum_new
  );

  // ENGINE STATE
  // The engine is not triplicated. The sequencer runs it twice on every request and
  // takes the result only when both passes agree.
  logic [1:0]  phase;
  logic [3:0]  prep;
  logic        bnd;
  logic [3:0]  m;            // pulses of the old set ahead of the change, 0 for the new table alone
  logic [5:0]  s;            // start position
  logic [2:0]  i;            // step inside the sequence
  logic [5:0]  idx;          // table entry of step i
  logic        waiting;
  logic [1:0]  wait_count;
  logic [19:0] o;            // offset of pulse i from pulse 0, at most seven entries

  // STEP SELECTION
  // Pulse 0 and pulse j take the summary of the banks that the step needs. m and i
  // change at a step, and the next data comes four ticks later, when the thresholds
  // below are two ticks old.
  cc_sum_t c0, cj;
  logic new_0, new_j;

  assign new_0 = phase == P_PREP || phase == P_IDLE || m == 4'd0;
  assign new_j = new_0 || {1'b0, i} + 4'd1 >= m;

  always_ff @(posedge clk) begin
    c0 <= new_0 ? sum_new : sum_old;
    cj <= new_j ? sum_new : sum_old;
  end

  // THRESHOLDS
  // Every rule is brought to a compare of the offset o of pulse j with one threshold.
  logic [3:0][TW-1:0] th_b, th_a, th_tx, th_lead;
  logic [TW-1:0]      th_lead_tx, th_gap, th_slots;
  logic [3:0]         en_0, en_j, shape_chan;
  logic [22:0]        line_span;
  logic               line_long;
  logic [6:0]         len_sel;

  for (genvar c = 0; c < 4; c++) begin : g_th
    always_ff @(posedge clk) begin
      th_b[c]    <= TW'(c0.b[c]) + GUARD;                          // o >= th_b clears the window
      th_a[c]    <= TW'(c0.a[c]) - TW'(cj.tx) - GUARD + TW'(1);    // o < th_a ends the gate before it
      th_tx[c]   <= TW'(c0.tx) + GUARD - TW'(cj.a[c]);             // window of pulse 1 after the gate
      th_lead[c] <= TW'(c0.b[c]) + DESC_LEAD - TW'(cj.a[c]);
      shape_chan[c] <= c0.en[c] && c0.a[c] < {5'b0, c0.tx} + 21'(GUARD);
    end
  end

  always_ff @(posedge clk) begin
    th_lead_tx <= TW'(c0.tx) + DESC_LEAD;
    th_gap     <= TW'(c0.ue) + GAP - TW'(cj.us);
    th_slots   <= TW'(c0.ue) + LIFE;
    en_0       <= c0.en;
    en_j       <= cj.en;
    line_long  <= line_span > 23'd65535;
    len_sel    <= c0.len;
  end

  assign line_span = c0.ue - cj.us;

  // STEP EVALUATION
  // Data tick: o of pulse j. Next tick: the compares. Tick after: the reason.
  logic [20:0] o_pre;
  logic [20:0] o_new;
  logic        e1_valid, e2_valid;
  logic [20:0] e1_o;
  logic [3:0]  e1_j;
  logic [5:0]  e1_s, e2_s;
  logic [3:0]  e1_m, e2_m;
  logic        e2_guard, e2_depth, e2_lead, e2_gap, e2_slots;
  logic [3:0]  e2_reason;
  logic        data_ready;

  // The transition interval belongs to the step into pulse m.
  logic trans_step;
  assign trans_step = m != 4'd0 && {1'b0, i} == m - 4'd1;

  always_ff @(posedge clk)
    o_pre <= trans_step ? {1'b0, o} + {4'b0, trans} : {1'b0, o};

  assign o_new = o_pre + {4'b0, rd_data};

  function automatic logic below(input logic [20:0] x, input logic [TW-1:0] th);
    logic [TW-1:0] d;
    d = {4'b0, x} - th;
    return d[TW-1];
  endfunction

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      e1_valid <= 1'b0;
      e2_valid <= 1'b0;
    end else begin
      e1_valid <= data_ready && phase[1];
      e2_valid <= e1_valid && phase[1];
    end
  end

  always_ff @(posedge clk) begin
    e1_o <= o_new;
    e1_j <= {1'b0, i} + 4'd1;
    e1_s <= s;
    e1_m <= m;

    e2_guard <= 1'b0;
    e2_depth <= 1'b0;
    e2_lead  <= 1'b0;
    for (int c = 0; c < 4; c++) begin
      if (en_0[c] && e1_j <= 4'd4 && below(e1_o, th_b[c]) && !below(e1_o, th_a[c]))
        e2_guard <= 1'b1;
      if (e1_j == 4'd1 && en_j[c] && below(e1_o, th_tx[c]))
        e2_guard <= 1'b1;
      if (en_0[c] && e1_j == 4'd5 && below(e1_o, th_b[c]))
        e2_depth <= 1'b1;
      if (e1_j == 4'd1 && en_0[c] && en_j[c] && below(e1_o, th_lead[c]))
        e2_lead <= 1'b1;
    end
    if (e1_j == 4'd1 && below(e1_o, th_lead_tx)) e2_lead <= 1'b1;
    e2_gap   <= e1_j == 4'd1 && below(e1_o, th_gap);
    e2_slots <= e1_j == 4'd8 && below(e1_o, th_slots);
    e2_s     <= e1_s;
    e2_m     <= e1_m;
  end

  assign e2_reason = e2_guard ? R_GUARD :
                     e2_depth ? R_DEPTH :
                     e2_lead  ? R_LEAD  :
                     e2_gap   ? R_GAP   :
                     e2_slots ? R_SLOTS : 4'd0;

  // SEQUENCING
  logic        plan_drain, plan_restart, plan_new;
  logic [3:0]  plan_m, pm;
  logic [5:0]  plan_s, plan_idx, ps, pidx;
  logic [2:0]  plan_i, pi;
  logic        sched_toggled;
  logic [6:0]  len_old, len_new, seq_len, next_len;
  logic        last_step, last_start, last_set;
  logic        shape_bad;
  logic [3:0]  shape_reason;
  logic        issue_new;
  logic [5:0]  issue_idx;

  always_ff @(posedge clk) begin
    len_old <= prm_pri_len[bank_old[0]];
    len_new <= prm_pri_len[bank_new[0]];
  end

  assign sched_toggled = bank_old[0] != bank_new[0];

  always_comb begin
    shape_bad    = 1'b1;
    shape_reason = R_LENGTH;
    if (len_sel == 7'd0 || len_sel > 7'd64) begin
      shape_reason = R_LENGTH;
    end else if (en_0 == 4'd0) begin
      shape_reason = R_NOCHAN;
    end else if (line_long) begin
      shape_reason = R_LINELEN;
    end else begin
      shape_bad    = |shape_chan;
      shape_reason = R_GUARD;
    end
  end

  logic [1:0]  phase_n;
  logic [3:0]  prep_n;
  logic [3:0]  m_n;
  logic [5:0]  s_n, idx_n;
  logic [2:0]  i_n;
  logic        waiting_n;
  logic [1:0]  wait_count_n;
  logic [19:0] o_n;
  logic        done_n, fail_n;
  logic [3:0]  reason_n, offset_n;
  logic [5:0]  entry_n;

  always_comb begin
    phase_n      = phase;
    prep_n       = prep;
    m_n          = m;
    s_n          = s;
    i_n          = i;
    idx_n        = idx;
    waiting_n    = waiting;
    wait_count_n = wait_count;
    o_n          = o;
    done_n       = 1'b0;
    fail_n       = fail;
    reason_n     = reason;
    entry_n      = entry;
    offset_n     = offset;
    rd_req       = 1'b0;

    seq_len    = (m == 4'd0) ? len_new : len_old;
    data_ready = waiting && wait_count == 2'd3;
    last_step  = i == 3'd7;
    last_start = {1'b0, s} + 7'd1 >= seq_len;
    last_set   = (m == 4'd8) || (m == 4'd0 && !bnd);
    next_len   = ((m != 4'd0) && ({1'b0, i} + 4'd1 < m || !sched_toggled)) ? len_old : len_new;

    if (start_q) begin
      phase_n  = P_PREP;
      prep_n   = '0;
      fail_n   = 1'b0;
      reason_n = '0;
      entry_n  = '0;
      offset_n = '0;
    end else begin
      case (phase)
        P_PREP: begin
          prep_n = prep + 4'd1;
          if (prep == PREP_LAST) begin
            if (shape_bad) begin
              phase_n  = P_IDLE;
              done_n   = 1'b1;
              fail_n   = 1'b1;
              reason_n = shape_reason;
            end else begin
              phase_n      = P_RUN;
              m_n          = '0;
              s_n          = '0;
              i_n          = '0;
              idx_n        = '0;
              o_n          = '0;
              waiting_n    = 1'b0;
              wait_count_n = '0;
            end
          end
        end

        P_RUN, P_DRAIN: begin
          if (waiting) wait_count_n = wait_count + 2'd1;

          // The step advances at once. Its verdict follows two ticks later.
          if (data_ready) begin
            waiting_n = 1'b0;
            if (plan_drain) begin
              phase_n = P_DRAIN;
            end else begin
              m_n   = plan_m;
              s_n   = plan_s;
              i_n   = plan_i;
              idx_n = plan_idx;
              o_n   = plan_restart ? 20'd0 : o_new[19:0];
            end
          end

          // Reads go out every fourth tick on the check slot, the next one in
          // the same tick as the data of the previous one.
          if ((!waiting || data_ready) && phase_n == P_RUN && rd_slot) begin
            rd_req       = 1'b1;
            waiting_n    = 1'b1;
            wait_count_n = '0;
          end

          if (e2_valid && e2_reason != 4'd0) begin
            phase_n  = P_IDLE;
            done_n   = 1'b1;
            fail_n   = 1'b1;
            reason_n = e2_reason;
            entry_n  = e2_s;
            offset_n = e2_m;
          end else if (e2_valid && phase == P_DRAIN) begin
            phase_n = P_IDLE;
            done_n  = 1'b1;
          end
        end

        default: ;
      endcase
    end

    issue_idx = data_ready ? plan_idx : idx;
    issue_new = data_ready ? plan_new : (m == 4'd0) || ({1'b0, i} >= m);
    rd_addr   = {issue_new ? bank_new[0] : bank_old[0], issue_idx};
  end

  // NEXT STEP PLAN
  // m, s, i and idx of the next step are worked out in the ticks before the data
  // arrives, while they hold still, so the read address of the next step comes
  // from registers.

  always_comb begin
    pm   = m;
    ps   = s;
    pi   = i + 3'd1;
    pidx = ({1'b0, idx} + 7'd1 >= next_len) ? 6'd0 : idx + 6'd1;
    if (m != 4'd0 && sched_toggled && {1'b0, i} + 4'd1 == m) pidx = '0;
    if (last_step) begin
      pi = '0;
      if (last_start) begin
        pm   = m + 4'd1;
        ps   = '0;
        pidx = '0;
      end else begin
        ps   = s + 6'd1;
        pidx = s + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    plan_drain   <= last_step && last_start && last_set;
    plan_restart <= last_step;
    plan_m       <= pm;
    plan_s       <= ps;
    plan_i       <= pi;
    plan_idx     <= pidx;
    plan_new     <= (pm == 4'd0) || ({1'b0, pi} >= pm);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      phase      <= P_IDLE;
      prep       <= '0;
      bnd        <= 1'b0;
      m          <= '0;
      s          <= '0;
      i          <= '0;
      idx        <= '0;
      waiting    <= 1'b0;
      wait_count <= '0;
      o          <= '0;
      done       <= 1'b0;
      fail       <= 1'b0;
      reason     <= '0;
      entry      <= '0;
      offset     <= '0;
    end else begin
      phase      <= phase_n;
      prep       <= prep_n;
      bnd        <= start_q ? boundary_q : bnd;
      m          <= m_n;
      s          <= s_n;
      i          <= i_n;
      idx        <= idx_n;
      waiting    <= waiting_n;
      wait_count <= wait_count_n;
      o          <= o_n;
      done       <= done_n;
      fail       <= fail_n;
      reason     <= reason_n;
      entry      <= entry_n;
      offset     <= offset_n;
    end
  end

  assign busy = phase != P_IDLE;

  logic unused;
  assign unused = ^{bank_old[6:2],
                    bank_new[6:2], dec_single, dec_double, c0.us, cj.ue, cj.b, cj.len,
                    o_new[20]};

endmodule

`default_nettype wire
