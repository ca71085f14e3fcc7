// One copy of the sequential commit check over every start position of the dither table.
`default_nettype none

module commit_check #(
  parameter int SW        = 71,
  parameter int SLOT_LIFE = 2816           // samples from a transmit to the earliest reuse of its slot
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [SW-1:0]         vote,
  output logic [SW-1:0]         state,

  input  logic                  start,
  input  logic                  boundary,  // old pulses are in flight, check the change-over too
  input  logic [6:0]            bank_old,
  input  logic [6:0]            bank_new,
  input  logic [16:0]           trans,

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
  input  logic [16:0]           rd_data,   // decoded entry, four ticks after the request

  output logic                  busy,
  output logic                  done,
  output logic                  fail,
  output logic [3:0]            reason,
  output logic [5:0]            entry,
  output logic [3:0]            offset
);

  localparam logic [26:0] GUARD      = 27'd16;
  localparam logic [26:0] GAP        = 27'd32;
  localparam logic [26:0] DESC_LEAD  = 27'd256;
  localparam logic [26:0] LIFE       = 27'(SLOT_LIFE);

  localparam logic [3:0] R_LENGTH  = 4'd1;
  localparam logic [3:0] R_NOCHAN  = 4'd2;
  localparam logic [3:0] R_LINELEN = 4'd3;
  localparam logic [3:0] R_GUARD   = 4'd4;
  localparam logic [3:0] R_DEPTH   = 4'd5;
  localparam logic [3:0] R_LEAD    = 4'd6;
  localparam logic [3:0] R_GAP     = 4'd7;
  localparam logic [3:0] R_SLOTS   = 4'd8;

  localparam logic [1:0] P_IDLE = 2'd0;
  localparam logic [1:0] P_PREP = 2'd1;
  localparam logic [1:0] P_RUN  = 2'd2;

  typedef struct packed {
    logic [1:0]  phase;
    logic        prep;
    logic        boundary;
    logic [3:0]  m;            // pulses of the old set ahead of the change, 0 for the new table alone
    logic [5:0]  s;            // start position
    logic [2:0]  i;            // step inside the sequence
    logic [5:0]  idx;          // table entry of step i
    logic        waiting;
    logic [1:0]  wait_count;
    logic [25:0] o;            // offset of pulse i from pulse 0, samples
    logic        done;
    logic        fail;
    logic [3:0]  reason;
    logic [5:0]  entry;
    logic [3:0]  offset;
  } cc_t;

  if ($bits(cc_t) != SW) begin : g_width_check
    $error("commit_check state width");
  end

  // CONFIGURATION SUMMARY
  typedef struct packed {
    logic [6:0]       len;
    logic [15:0]      tx;
    logic [3:0]       en;
    logic [3:0][20:0] a;       // window start after the transmit
    logic [3:0][21:0] b;       // window end after the transmit
    logic [22:0]      us;      // line start after the transmit
    logic [22:0]      ue;      // line end after the transmit
  } sum_t;

  // RANGE_DELAY is common to every channel, so the line span adds it once
  // after the minimum and maximum.
  function automatic sum_t summarize(input logic sched, input logic window, input logic align);
    sum_t r;
    logic [3:0][20:0] a;
    logic [3:0][21:0] b;
    logic [17:0] lo, hi, lo_min, hi_max;
    logic [19:0] rd;
    logic [3:0][15:0] wd, wl;
    logic [3:0][10:0] id;
    logic [3:0] en;
    rd = prm_range_delay[sched];
    wd = prm_win_delay[window];
    wl = prm_win_len[window];
    id = prm_int_delay[align];
    en = prm_chan_en[window];
    lo_min = '1;
    hi_max = '0;
    for (int ch = 0; ch < 4; ch++) begin
      a[ch] = {1'b0, rd} + {5'b0, wd[ch]};
      b[ch] = {1'b0, a[ch]} + {6'b0, wl[ch]};
      lo = {2'b0, wd[ch]} + {7'b0, id[ch]};
      hi = lo + {2'b0, wl[ch]};
      if (en[ch] && lo < lo_min) lo_min = lo;
      if (en[ch] && hi > hi_max) hi_max = hi;
    end
    r.len = prm_pri_len[sched];
    r.tx  = prm_tx_len[sched];
    r.en  = en;
    r.a   = a;
    r.b   = b;
    r.us  = (en != 4'd0) ? {3'b0, rd} + {5'b0, lo_min} : '1;
    r.ue  = (en != 4'd0) ? {3'b0, rd} + {5'b0, hi_max} : '0;
    return r;
  endfunction

  cc_t v, n, q;
  assign v     = vote;
  assign state = q;

  // Only two summaries are formed, for pulse 0 and for pulse j, each from the
  // banks that the step will need. m and i change at a step and the next step
  // comes four ticks later, so a selection one tick old is always in time.
  // Outside a run both take the new banks for the shape test.
  sum_t       c0, cj;
  logic [6:0] len_old, len_new;
  logic       new_0, new_j;
  logic [6:0] bank_0, bank_j;

  assign new_0  = v.phase != P_RUN || v.m == 4'd0;
  assign new_j  = new_0 || {1'b0, v.i} + 4'd1 >= v.m;
  assign bank_0 = new_0 ? bank_new : bank_old;
  assign bank_j = new_j ? bank_new : bank_old;

  always_ff @(posedge clk) begin
    c0      <= summarize(bank_0[0], bank_0[1], bank_0[5]);
    cj      <= summarize(bank_j[0], bank_j[1], bank_j[5]);
    len_old <= prm_pri_len[bank_old[0]];
    len_new <= prm_pri_len[bank_new[0]];
  end

  // STEP EVALUATION
  logic        sched_toggled;
  logic [6:0]  seq_len;
  logic [26:0] o_new;
  logic [3:0]  j;
  logic        bad_guard, bad_depth, bad_lead, bad_gap, bad_slots;
  logic [3:0]  step_reason;
  logic [6:0]  next_len;
  logic        last_step, last_start, last_set;
  logic        data_ready;
  logic [26:0] ue_line, us_line;
  logic [3:0]  chan_guard, chan_depth, chan_lead, chan_shape;

  for (genvar c = 0; c < 4; c++) begin : g_chan
    assign chan_guard[c] =
        (c0.en[c] && j <= 4'd4 &&
         !(o_new >= {5'b0, c0.b[c]} + GUARD || o_new + {11'b0, cj.tx} + GUARD <= {6'b0, c0.a[c]})) ||
        (j == 4'd1 && cj.en[c] && o_new + {6'b0, cj.a[c]} < {11'b0, c0.tx} + GUARD);
    assign chan_depth[c] = c0.en[c] && j == 4'd5 && o_new < {5'b0, c0.b[c]} + GUARD;
    assign chan_lead[c]  = j == 4'd1 && c0.en[c] && cj.en[c] &&
                           o_new + {6'b0, cj.a[c]} < {5'b0, c0.b[c]} + DESC_LEAD;
    assign chan_shape[c] = c0.en[c] && {6'b0, c0.a[c]} < {11'b0, c0.tx} + GUARD;
  end

  assign sched_toggled = bank_old[0] != bank_new[0];

  always_comb begin
    seq_len   = (v.m == 4'd0) ? len_new : len_old;
    j         = {1'b0, v.i} + 4'd1;

    o_new = {1'b0, v.o} + {10'b0, rd_data};
    if (v.m != 4'd0 && {1'b0, v.i} == v.m - 4'd1) o_new = o_new + {10'b0, trans};

    us_line = {4'b0, cj.us};
    ue_line = {4'b0, c0.ue};

    bad_guard = |chan_guard;
    bad_depth = |chan_depth;
    bad_lead  = |chan_lead;
    if (j == 4'd1 && o_new < {11'b0, c0.tx} + DESC_LEAD) bad_lead = 1'b1;
    bad_gap   = j == 4'd1 && o_new + us_line < ue_line + GAP;
    bad_slots = j == 4'd8 && o_new < ue_line + LIFE;

    step_reason = bad_guard ? R_GUARD :
                  bad_depth ? R_DEPTH :
                  bad_lead  ? R_LEAD  :
                  bad_gap   ? R_GAP   :
                  bad_slots ? R_SLOTS : 4'd0;
  end

  // SEQUENCING
  logic        issue_new;
  logic [5:0]  issue_idx;
  logic        shape_bad;
  logic [3:0]  shape_reason;
  logic [22:0] line_len;

  always_comb begin
    line_len = c0.ue - cj.us;
    shape_bad = 1'b1;
    shape_reason = R_LENGTH;
    if (len_new == 7'd0 || len_new > 7'd64) begin
      shape_reason = R_LENGTH;
    end else if (c0.en == 4'd0) begin
      shape_reason = R_NOCHAN;
    end else if (line_len > 23'd65535) begin
      shape_reason = R_LINELEN;
    end else begin
      shape_bad    = |chan_shape;
      shape_reason = R_GUARD;
    end
  end

  always_comb begin
    n = v;
    n.done = 1'b0;
    rd_req = 1'b0;
    issue_new = 1'b0;
    issue_idx = v.idx;
    data_ready = v.waiting && v.wait_count == 2'd3;
    last_step  = v.i == 3'd7;
    last_start = {1'b0, v.s} + 7'd1 >= seq_len;
    last_set   = (v.m == 4'd8) || (v.m == 4'd0 && !v.boundary);
    next_len   = ((v.m != 4'd0) && ({1'b0, v.i} + 4'd1 < v.m || !sched_toggled)) ? len_old : len_new;

    if (start) begin
      n.phase    = P_PREP;
      n.prep     = 1'b0;
      n.boundary = boundary;
      n.fail     = 1'b0;
      n.reason   = '0;
      n.entry    = '0;
      n.offset   = '0;
    end else begin
      case (v.phase)
        P_PREP: begin
          n.prep = 1'b1;
          if (v.prep) begin
            if (shape_bad) begin
              n.phase  = P_IDLE;
              n.done   = 1'b1;
              n.fail   = 1'b1;
              n.reason = shape_reason;
            end else begin
              n.phase      = P_RUN;
              n.m          = '0;
              n.s          = '0;
              n.i          = '0;
              n.idx        = '0;
              n.o          = '0;
              n.waiting    = 1'b0;
              n.wait_count = '0;
            end
          end
        end

        P_RUN: begin
          if (v.waiting) n.wait_count = v.wait_count + 2'd1;

          if (data_ready) begin
            n.waiting = 1'b0;
            if (step_reason != 4'd0) begin
              n.phase  = P_IDLE;
              n.done   = 1'b1;
              n.fail   = 1'b1;
              n.reason = step_reason;
              n.entry  = v.s;
              n.offset = v.m;
            end else if (last_step && last_start && last_set) begin
              n.phase = P_IDLE;
              n.done  = 1'b1;
            end else if (last_step) begin
              n.i = '0;
              n.o = '0;
              if (last_start) begin
                n.m   = v.m + 4'd1;
                n.s   = '0;
                n.idx = '0;
              end else begin
                n.s   = v.s + 6'd1;
                n.idx = v.s + 6'd1;
              end
            end else begin
              n.i = v.i + 3'd1;
              n.o = o_new[25:0];
              if (v.m != 4'd0 && sched_toggled && {1'b0, v.i} + 4'd1 == v.m)
                n.idx = '0;
              else
                n.idx = ({1'b0, v.idx} + 7'd1 >= next_len) ? 6'd0 : v.idx + 6'd1;
            end
          end

          // Reads go out every fourth tick on the check slot, the next one in
          // the same tick as the data of the previous one.
          if ((!v.waiting || data_ready) && n.phase == P_RUN && rd_slot) begin
            rd_req       = 1'b1;
            n.waiting    = 1'b1;
            n.wait_count = '0;
          end
          issue_idx = n.idx;
          issue_new = (n.m == 4'd0) || ({1'b0, n.i} >= n.m);
        end

        default: n.phase = P_IDLE;
      endcase
    end

    rd_addr = {issue_new ? bank_new[0] : bank_old[0], issue_idx};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) q <= '0;
    else        q <= n;
  end

  // OUTPUTS
  assign busy   = v.phase != P_IDLE;
  assign done   = v.done;
  assign fail   = v.fail;
  assign reason = v.reason;
  assign entry  = v.entry;
  assign offset = v.offset;

  logic unused;
  assign unused = ^{c0.len, cj.len, cj.b, c0.us, cj.ue, bank_old[6:2], bank_new[6:2],
                    bank_0[6], bank_0[4:2], bank_j[6], bank_j[4:2]};

endmodule

`default_nettype wire
