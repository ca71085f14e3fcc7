// One copy of the tick counter with its reference mark, 1PPS latch, host load and holdover repair.
`default_nettype none

module time_counter #(
  parameter int          SW            = 213,
  parameter logic [31:0] TICKS_PER_PPS = 32'd120_000_000
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          ref_pin,
  input  logic          pps_pin,

  input  logic [SW-1:0] vote,
  output logic [SW-1:0] state,

  input  logic          load_arm,      // host load waits for the next 1PPS
  input  logic [32:0]   load_value,    // counter value at that 1PPS edge, low bits
  input  logic [63:0]   load_next,     // load_value + 12

  output logic [63:0]   tick,          // this copy's counter
  output logic [63:0]   tick_next,     // the count of the next tick
  output logic          mark_next,
  output logic [32:0]   ahead_a,       // (ahead_a + ahead_b) / 2 is (tick + 2) / 2 of the next tick
  output logic [32:0]   ahead_b,
  output logic          ref_lost,
  output logic          time_known,
  output logic          time_confirmed,
  output logic [63:0]   pps_latch,
  output logic          mark_slip,
  output logic          pps_miss
);

  // Detection lags the pin edge by SYNC_LAG ticks (falling-edge sample, two stages, edge detect).
  localparam logic [3:0]  SYNC_LAG  = 4'd2;
  localparam logic [4:0]  REF_LOSS  = 5'd23;
  localparam logic [31:0] HALF_PPS  = TICKS_PER_PPS >> 1;
  localparam logic [31:0] LAG_LOAD  = 32'd12 - TICKS_PER_PPS;  // lag after a host load

  typedef struct packed {
    logic [63:0] tick;
    logic [3:0]  phase;        // 0 on the mark
    logic [4:0]  ref_gap;      // ticks since the last reference edge
    logic [1:0]  ref_good;     // consecutive edges 12 ticks apart
    logic        ref_lost;
    logic        slip;
    logic        load_armed;
    logic        mark_act;     // 1PPS seen, act on the coming mark
    logic        act_load;
    logic        known;
    logic        confirmed;
    logic [31:0] lag;          // counter low word minus its value expected at the next 1PPS
    logic [63:0] latch;
    logic [31:0] drift;        // error of the last 1PPS seen in holdover
    logic        drift_ok;
    logic        fix_pending;
    logic        miss;
  } tc_t;

  if ($bits(tc_t) != SW) begin : g_width_check
    $error("time_counter state width");
  end

  tc_t v, n, q;
  assign v     = vote;
  assign state = q;

  // INPUT SAMPLING
  // Both inputs are taken on the falling edge so an edge aligned with the
  // reference lands half a tick away from the sampling instant.
  logic ref_fall, pps_fall;
  logic [2:0] ref_sync, pps_sync;

  always_ff @(negedge clk or posedge rst) begin
    if (rst) begin
      ref_fall <= 1'b0;
      pps_fall <= 1'b0;
    end else begin
      ref_fall <= ref_pin;
      pps_fall <= pps_pin;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      ref_sync <= '0;
      pps_sync <= '0;
    end else begin
      ref_sync <= {ref_sync[1:0], ref_fall};
      pps_sync <= {pps_sync[1:0], pps_fall};
    end
  end

  logic ref_edge, pps_edge;
  assign ref_edge = ref_sync[1] & ~ref_sync[2];
  assign pps_edge = pps_sync[1] & ~pps_sync[2];

  // NEXT STATE
  // Counting, the 1PPS correction and the holdover repair share one 64-bit
  // adder. Only the host load bypasses it. The step is taken on the tick before
  // the mark, and it is prepared one tick earlier from the next state (adv_q,
  // take_q), where the counter still counts by one and the expectation cannot move.
  // The expectation is kept as its distance from the counter (lag), so the miss test
  // reads a register and the step needs no subtraction of the counter. A host load
  // always meets a take, which sets the lag to 12 - TICKS_PER_PPS.
  //
  // The counter and the lag advance on this copy's own registers (q), because a vote
  // in their loop would add the route between the copies' regions to the carry chain.
  // Every other field is computed from the vote. The latch and the drift only hold
  // between loads, so their vote feeds a multiplexer and no adder.
  logic        act;
  logic        miss_now, advance;
  logic [31:0] lag_count, lag_advance;
  logic [32:0] adv_q, adv_n;
  logic [32:0] adv2_q, adv2_n;
  logic [31:0] step2;
  logic        take_q, take_n;
  logic        at11_q;        // phase 11 in this tick
  logic [32:0] value_q;
  logic [63:0] next_q;
  logic [31:0] step;
  logic        pre_mark, act_n, load_n, lost_n;
  logic        reload_q;      // repair from the vote in this tick
  logic [63:0] fix_tick;
  logic [31:0] fix_lag;

  // lag + adv - TICKS_PER_PPS, summed carry-save
  function automatic logic [31:0] lag_less_pps(input logic [31:0] lag, input logic [31:0] adv);
    logic [31:0] k, sum, carry;
    k        = -TICKS_PER_PPS;
    sum      = lag ^ adv ^ k;
    carry    = {(lag[30:0] & adv[30:0]) | (lag[30:0] & k[30:0]) | (adv[30:0] & k[30:0]), 1'b0};
    lag_less_pps = sum + carry;
  endfunction

  assign lag_count   = q.lag + adv_q[31:0];
  assign lag_advance = lag_less_pps(q.lag, adv_q[31:0]);

  always_comb begin
    n = v;
    advance = 1'b0;

    // mark phase
    // While the reference is declared lost (from a reset, or until it is back) its edges set the
    // mark up and set no slip.
    n.phase = (v.phase == 4'd11) ? 4'd0 : v.phase + 4'd1;
    if (ref_edge) begin
      if (v.phase != SYNC_LAG && !v.ref_lost) n.slip = 1'b1;
      n.phase = SYNC_LAG + 4'd1;
    end

    // reference monitor
    if (ref_edge) begin
      n.ref_gap  = '0;
      n.ref_good = (v.ref_gap == 5'd11) ? ((v.ref_good == 2'd3) ? 2'd3 : v.ref_good + 2'd1) : 2'd0;
      if (v.ref_gap == 5'd11 && v.ref_good == 2'd2) n.ref_lost = 1'b0;
    end else begin
      n.ref_gap = (v.ref_gap == 5'd31) ? 5'd31 : v.ref_gap + 5'd1;
      if (v.ref_gap == REF_LOSS) begin
        n.ref_lost = 1'b1;
        n.ref_good = '0;
      end
    end
    if (v.ref_lost && !n.ref_lost && v.drift_ok) n.fix_pending = 1'b1;
    if (n.ref_lost) n.confirmed = 1'b0;

    // host load request
    if (load_arm) n.load_armed = 1'b1;

    // 1PPS latch
    if (pps_edge) begin
      n.latch    = q.tick - {60'd0, SYNC_LAG};
      n.mark_act = 1'b1;
      n.act_load = v.load_armed | load_arm;
      n.load_armed = 1'b0;
    end

    // Act in the tick before the mark, so the new value is read on the mark.
    act = v.mark_act && at11_q;
    if (act) begin
      n.mark_act = 1'b0;
      if (v.act_load) begin
        n.known     = 1'b1;
        n.confirmed = !v.ref_lost;
        n.drift_ok  = 1'b0;
        n.fix_pending = 1'b0;
      end else if (v.known && !v.ref_lost) begin
        n.confirmed = 1'b1;
        advance     = 1'b1;
        n.drift_ok  = 1'b0;
        n.fix_pending = 1'b0;
      end else if (v.known) begin
        n.drift     = q.latch[31:0] - q.tick[31:0] + q.lag;
        n.drift_ok  = 1'b1;
        advance     = 1'b1;
      end
    end else if (v.fix_pending && at11_q) begin
      n.fix_pending = 1'b0;
      n.drift_ok    = 1'b0;
    end

    if (take_q)        n.tick = next_q;
    else if (reload_q) n.tick = fix_tick;
    else               n.tick = q.tick + {{31{adv_q[32]}}, adv_q};

    // missing 1PPS
    miss_now = v.known && !v.mark_act && !pps_edge && !q.lag[31] && q.lag > HALF_PPS;
    if (miss_now && !act) begin
      advance = 1'b1;
      n.miss  = 1'b1;
    end

    // lag of the next tick
    if (take_q)        n.lag = LAG_LOAD;
    else if (reload_q) n.lag = fix_lag;
    else if (advance)  n.lag = lag_advance;
    else               n.lag = lag_count;

    // step of the coming tick, and the same plus two
    // The next state is on phase 11 only from phase 10 without a reference edge. No
    // mark action, drift repair or reference recovery can happen on that tick, so the
    // conditions are taken from the present state instead of the next one.
    step      = 32'd11 - q.lag;
    step2     = 32'd13 - q.lag;
    pre_mark  = !ref_edge && v.phase == 4'd10;
    act_n     = pps_edge || v.mark_act;
    load_n    = pps_edge ? v.load_armed || load_arm : v.act_load;
    lost_n    = v.ref_lost || v.ref_gap == REF_LOSS;
    take_n = pre_mark && act_n && load_n;
    adv_n  = 33'd1;
    adv2_n = 33'd3;
    if (pre_mark && act_n && !load_n && v.known && !lost_n) begin
      adv_n  = {step[31], step};
      adv2_n = {step[31] & step2[31], step2};
    end else if (pre_mark && !act_n && v.fix_pending) begin
      adv_n  = 33'd1 - {q.drift[31], q.drift};
      adv2_n = 33'd3 - {q.drift[31], q.drift};
    end
  end

  // These registers are per copy and not fed back. An upset in one of them
  // corrupts the next state of its own copy only, which the repair below undoes.
  // The host value is taken a tick before the load, so it must hold from the arm on.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      adv_q   <= 33'd1;
      adv2_q  <= 33'd3;
      take_q  <= 1'b0;
      at11_q  <= 1'b0;
      value_q <= '0;
      next_q  <= '0;
    end else begin
      adv_q   <= adv_n;
      adv2_q  <= adv2_n;
      take_q  <= take_n;
      at11_q  <= n.phase == 4'd11;
      value_q <= load_value;
      next_q  <= load_next;
    end
  end

  // REPAIR FROM THE REGISTERED VOTE
  // The vote of the three counters and lags is registered next to this copy, so the
  // route from the other copies ends in a register. Its value is one tick old, and a
  // copy that held another value in that tick is reloaded with it advanced by two.
  // That is exact only while both ticks count by one, so the reload waits for a tick
  // that is neither the tick before a mark nor next to one (phases 1 to 9). The tick
  // after the reload must not prepare a step either, because the step is prepared
  // from the lag that is being replaced.
  typedef struct packed {
    logic [63:0] vote_tick;
    logic [31:0] vote_lag;
    logic [63:0] own_tick;     // this copy in the same tick
    logic [31:0] own_lag;
    logic        differ;       // the copy held another value two ticks ago
    logic        quiet;        // this tick and its neighbours count by one
    logic        may_miss;     // miss test enabled in the previous tick
  } repair_t;

  repair_t r;
  logic    miss_late, miss_soon;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      r <= '0;
    end else begin
      r.vote_tick <= v.tick;
      r.vote_lag  <= v.lag;
      r.own_tick  <= q.tick;
      r.own_lag   <= q.lag;
      r.differ    <= {r.vote_tick, r.vote_lag} != {r.own_tick, r.own_lag};
      r.quiet     <= !at11_q && n.phase != 4'd11 && n.phase != 4'd10;
      r.may_miss  <= v.known && !v.mark_act && !pps_edge;
    end
  end

  assign reload_q = r.differ && r.quiet;

  // A missing 1PPS moves the lag on in any phase. Both ticks are tested on the voted lag.
  assign miss_late = r.may_miss && !r.vote_lag[31] && r.vote_lag > HALF_PPS;
  assign miss_soon = v.known && !v.mark_act && !pps_edge && !r.vote_lag[31] && r.vote_lag >= HALF_PPS;
  assign fix_tick  = r.vote_tick + 64'd2;
  assign fix_lag   = (miss_late || miss_soon) ? r.vote_lag + 32'd2 - TICKS_PER_PPS : r.vote_lag + 32'd2;

  // The event distances and the allocation test read this copy's own counter. It equals
  // the vote in every tick without an upset, and an upset copy is outvoted downstream
  // until the repair.
  assign ahead_a = take_q ? value_q : q.tick[32:0];
  assign ahead_b = take_q ? 33'd14 : adv2_q;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      q          <= '0;
      q.ref_lost <= 1'b1;
    end else begin
      q <= n;
    end
  end

`ifdef BF_SIM
  // UPSET HOOKS
  task automatic upset(input int index);
    q[index] = ~q[index];
  endtask

  task automatic upset_repair(input int index);
    r[index] = ~r[index];
  endtask
`endif

  // OUTPUTS
  assign tick           = q.tick;
  assign tick_next      = n.tick;
  assign mark_next      = n.phase == 4'd0;
  assign ref_lost       = v.ref_lost;
  assign time_known     = v.known;
  assign time_confirmed = v.confirmed;
  assign pps_latch      = v.latch;
  assign mark_slip      = v.slip;
  assign pps_miss       = v.miss;

endmodule

`default_nettype wire
