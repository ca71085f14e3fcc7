// Side-by-side testbench of the time counter, the previous voted-feedback copies against the present ones.
`default_nettype none
`timescale 1ps / 1ps

module tb_time_counter #(
  parameter logic [31:0] TICKS_PER_PPS = 32'd600,
  parameter int          SW            = 213,
  parameter int          RW            = 195,      // repair registers of one copy
  parameter int          WIDE_LIMIT    = 6,        // edges to repair a counter or lag upset
  parameter int          NARROW_LIMIT  = 1
);

  localparam int PERIOD = 8334;
  localparam int OUT_W  = 264;

  logic   clk = 1'b0;
  logic   rst = 1'b1;
  logic   ref_pin = 1'b0;
  logic   pps_pin = 1'b0;
  longint cycle = -1;

  logic        load_arm = 1'b0;
  logic [63:0] load_time = '0;
  logic [63:0] load_next;

  assign load_next = load_time + 64'd12;

  initial forever begin
    #(PERIOD / 2) clk = 1'b1;
    #(PERIOD - PERIOD / 2) clk = 1'b0;
  end

  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    #(2 * PERIOD + PERIOD / 4);
    rst = 1'b0;
  end

  // COPIES
  // Three copies of each design, wired as the sequencer wires them: every copy gets the vote of
  // the three states, and the previous design also the next counts of its two peers.
  logic [2:0][SW-1:0]    old_state, new_state;
  logic [SW-1:0]         old_vote, new_vote;
  logic [2:0][63:0]      old_next, new_next;
  logic [2:0][OUT_W-1:0] old_out, new_out;
  logic [2:0]            old_mark, new_mark;

  tmr_vote #(.W(SW)) u_old_vote (.a (old_state[0]), .b (old_state[1]), .c (old_state[2]), .y (old_vote));
  tmr_vote #(.W(SW)) u_new_vote (.a (new_state[0]), .b (new_state[1]), .c (new_state[2]), .y (new_vote));

  for (genvar i = 0; i < 3; i++) begin : g_copy
    logic [63:0] old_tick, new_tick, old_latch, new_latch;
    logic [32:0] old_ahead_a, old_ahead_b, new_ahead_a, new_ahead_b;
    logic [5:0]  old_flags, new_flags;

    time_counter_old #(.SW (SW), .TICKS_PER_PPS (TICKS_PER_PPS)) u_old (
      .clk, .rst, .ref_pin, .pps_pin,
      .vote (old_vote), .state (old_state[i]),
      .load_arm, .load_value (load_time[32:0]), .load_next,
      .peer_next_a (old_next[(i + 1) % 3]), .peer_next_b (old_next[(i + 2) % 3]),
      .tick (old_tick), .tick_next (old_next[i]), .mark_next (old_mark[i]),
      .ahead_a (old_ahead_a), .ahead_b (old_ahead_b),
      .ref_lost (old_flags[0]), .time_known (old_flags[1]), .time_confirmed (old_flags[2]),
      .pps_latch (old_latch), .mark_slip (old_flags[3]), .pps_miss (old_flags[4])
    );

    time_counter #(.SW (SW), .TICKS_PER_PPS (TICKS_PER_PPS)) u_new (
      .clk, .rst, .ref_pin, .pps_pin,
      .vote (new_vote), .state (new_state[i]),
      .load_arm, .load_value (load_time[32:0]), .load_next,
      .tick (new_tick), .tick_next (new_next[i]), .mark_next (new_mark[i]),
      .ahead_a (new_ahead_a), .ahead_b (new_ahead_b),
      .ref_lost (new_flags[0]), .time_known (new_flags[1]), .time_confirmed (new_flags[2]),
      .pps_latch (new_latch), .mark_slip (new_flags[3]), .pps_miss (new_flags[4])
    );

    assign old_flags[5] = 1'b0;
    assign new_flags[5] = 1'b0;
    assign old_out[i] = {old_tick, old_next[i], old_mark[i], old_ahead_a, old_ahead_b, old_latch, old_flags};
    assign new_out[i] = {new_tick, new_next[i], new_mark[i], new_ahead_a, new_ahead_b, new_latch, new_flags};
  end

  // A consumer region registers each copy's next count and mark and votes the three.
  logic [2:0][64:0] old_region, new_region;
  logic [64:0]      old_region_vote, new_region_vote;

  always @(posedge clk or posedge rst) begin
    if (rst) begin
      old_region <= {3{1'b1, 64'd0}};
      new_region <= {3{1'b1, 64'd0}};
    end else begin
      for (int i = 0; i < 3; i++) begin
        old_region[i] <= {old_mark[i], old_next[i]};
        new_region[i] <= {new_mark[i], new_next[i]};
      end
    end
  end

  tmr_vote #(.W(65)) u_old_region (.a (old_region[0]), .b (old_region[1]), .c (old_region[2]), .y (old_region_vote));
  tmr_vote #(.W(65)) u_new_region (.a (new_region[0]), .b (new_region[1]), .c (new_region[2]), .y (new_region_vote));

  logic [OUT_W-1:0] old_out_vote, new_out_vote;
  tmr_vote #(.W(OUT_W)) u_old_out (.a (old_out[0]), .b (old_out[1]), .c (old_out[2]), .y (old_out_vote));
  tmr_vote #(.W(OUT_W)) u_new_out (.a (new_out[0]), .b (new_out[1]), .c (new_out[2]), .y (new_out_vote));

  // REPAIR SWITCH
  // +no_repair holds the repair of every copy off, the bad input the upset run must catch.
  initial begin
    if ($test$plusargs("no_repair")) begin
      force g_copy[0].u_new.reload_q = 1'b0;
      force g_copy[1].u_new.reload_q = 1'b0;
      force g_copy[2].u_new.reload_q = 1'b0;
    end
  end

  // STIMULUS
  // The reference runs on a 12-tick grid that can stop (holdover) or jump (mark slip). The 1PPS
  // follows every TICKS_PER_PPS ticks on that grid with a few picoseconds of skew, and is
  // sometimes missing, early or late, and wanders while the reference is lost. Host loads arm
  // the next 1PPS with random values, many of them just below a carry into bit 32 or bit 64.
  int     seed;
  longint cycles;
  int     ref_grid = 3;
  longint outage_end = -1;
  longint pps_next;
  int     pps_wander = 0;
  longint pps_fall_at = -1;
  int     loads = 0, slips = 0, outages = 0, pps_count = 0, pps_odd = 0;

  function automatic logic [63:0] random64();
    return {$urandom, $urandom};
  endfunction

  function automatic logic [63:0] load_pick();
    int unsigned kind = $urandom_range(0, 3);
    logic [63:0] value = random64();
    case (kind)
      0:       return value;
      1:       return {value[63:32], 32'hFFFF_FFFF - 32'($urandom_range(100, 500))};
      2:       return 64'hFFFF_FFFF_FFFF_FFFF - 64'($urandom_range(100, 500));
      default: return {32'd0, 32'hFFFF_FFFF - 32'($urandom_range(100, 500))};
    endcase
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 200_000;
    void'($urandom(seed));
    pps_next = 3 + 12 * 20;
  end

  always @(posedge clk) begin
    automatic longint n = cycle + 1;        // the tick this edge starts
    automatic int     skew;
    automatic int     roll;

    // reference
    if (n > 0 && n % 997 == 0 && $urandom_range(0, 99) < 3 && outage_end < n) begin
      outage_end = n + $urandom_range(30, 3 * TICKS_PER_PPS);
      outages++;
    end
    if (n > 0 && n % 1009 == 0 && $urandom_range(0, 99) < 4) begin
      ref_grid = $urandom_range(0, 11);
      slips++;
    end
    if (n < outage_end) ref_pin <= 1'b0;
    else                ref_pin <= ((n - ref_grid) % 12 + 12) % 12 < 6;

    // 1PPS
    // decided 16 ticks ahead, so every early edge and its skew still lie ahead
    if (n >= pps_next - 16) begin
      automatic longint at = pps_next;
      roll = $urandom_range(0, 99);
      if (n < outage_end) pps_wander += $urandom_range(0, 4) - 2;
      else                pps_wander = 0;
      at += pps_wander;
      if (roll < 6) begin
        at = -1;                            // missing
        pps_odd++;
      end else if (roll < 14) begin
        at += $urandom_range(0, 24) - 12;   // early or late, often outside the window
        pps_odd++;
      end
      if (at > n) begin
        skew = $urandom_range(0, 6000) - 3000;
        fork
          begin
            automatic longint when = at;
            automatic int     s = skew;
            #((when - n) * PERIOD + s);
            pps_pin = 1'b1;
            pps_count++;
          end
        join_none
        pps_fall_at = at + 60;
      end
      pps_next += TICKS_PER_PPS;
      pps_next -= (pps_next - ref_grid) % 12;
    end
    if (n == pps_fall_at) pps_pin <= 1'b0;

    // host load, never in the last 40 ticks before a 1PPS
    load_arm <= 1'b0;
    if (n > 0 && n % 53 == 0 && pps_next - n > 40 && $urandom_range(0, 99) < 4) begin
      load_arm  <= 1'b1;
      load_time <= load_pick();
      loads++;
    end
  end

  // CHECKS
  // Outputs and states are compared just before each rising edge, after any upset of the tick.
  int errors = 0;
  string mode;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) $display("FAIL cycle %0d: %s", cycle, text);
  endtask

  function automatic int copies_off(input logic [2:0][OUT_W-1:0] got, input logic [OUT_W-1:0] want);
    int count = 0;
    for (int i = 0; i < 3; i++) if (got[i] !== want) count++;
    return count;
  endfunction

  // state of each copy of the present design that differs from the previous design
  logic [2:0] state_off;
  always_comb
    for (int i = 0; i < 3; i++) state_off[i] = new_state[i] !== old_state[0];

  always @(negedge clk) begin
    #(PERIOD / 2 - 200);
    if (!rst && cycle >= 0) begin
      if (old_state[0] !== old_state[1] || old_state[0] !== old_state[2])
        fail("copies of the previous design differ");
      if (new_region_vote !== old_region_vote) fail("region tick or mark differs");
      if (new_out_vote !== old_out_vote) fail("voted outputs differ");
      if (mode == "compare") begin
        if (copies_off(new_out, old_out[0]) != 0) fail("a copy's outputs differ");
        if (state_off != 3'b000) fail($sformatf("state differs in copies %b", state_off));
      end else begin
        if (copies_off(new_out, old_out[0]) > 1) fail("two copies' outputs differ");
        if ($countones(state_off) > 1) fail($sformatf("state differs in copies %b", state_off));
      end
    end
  end

  // events of the previous design
  int takes = 0, corrections = 0, repairs = 0, misses = 0;

  always @(posedge clk)
    if (!rst) begin
      if (g_copy[0].u_old.take_q) takes++;
      if (g_copy[0].u_old.at11_q && g_copy[0].u_old.v.mark_act && !g_copy[0].u_old.v.act_load &&
          g_copy[0].u_old.v.known && !g_copy[0].u_old.v.ref_lost) corrections++;
      if (g_copy[0].u_old.at11_q && g_copy[0].u_old.v.fix_pending && !g_copy[0].u_old.v.mark_act) repairs++;
      if (g_copy[0].u_old.miss_now && !g_copy[0].u_old.act) misses++;
    end

  // UPSETS
  // Every bit of every copy's state and repair registers is hit once. Each hit waits for its
  // instant: a random tick, the tick that takes a host load, the tick of a 1PPS correction, a
  // tick whose increment carries through the low 16 bits, or one or two ticks before a missing
  // 1PPS moves the lag, so the reload meets the miss. The copy must equal the previous
  // design again after at most WIDE_LIMIT edges for the counter, the lag and the drift, and
  // NARROW_LIMIT edges for the other fields. An upset of a repair register must never make the
  // copy differ.
  localparam logic [31:0] HALF_PPS = TICKS_PER_PPS >> 1;

  int hits = 0, hit_kind[5] = '{0, 0, 0, 0, 0}, worst[2] = '{0, 0}, late = 0;
  int latency_count[16];

  function automatic bit wide_bit(input int index);
    // counter [212:149], lag [130:99], drift [34:3] (read by the holdover repair step), or
    // any repair register
    return index >= 149 || (index >= 99 && index <= 130) || (index >= 3 && index <= 34);
  endfunction

  task automatic wait_instant(input int kind, input int index);
    case (kind)
      0: repeat ($urandom_range(1, 12)) @(negedge clk);
      1: do @(negedge clk); while (!g_copy[0].u_old.take_q);
      2: do @(negedge clk);
         while (!(g_copy[0].u_old.at11_q && g_copy[0].u_old.v.mark_act && !g_copy[0].u_old.v.act_load &&
                  g_copy[0].u_old.v.known && !g_copy[0].u_old.v.ref_lost));
      3: do @(negedge clk); while (g_copy[0].u_old.v.tick[15:0] != 16'hFFFF);
      default: do @(negedge clk);
               while (!(g_copy[0].u_old.v.known && !g_copy[0].u_old.v.mark_act &&
                        g_copy[0].u_old.v.lag == HALF_PPS - 32'(index % 2)));
    endcase
  endtask

  task automatic hit(input int copy, input int index);
    #100;
    case (copy)
      0: if (index < SW) g_copy[0].u_new.upset(index); else g_copy[0].u_new.upset_repair(index - SW);
      1: if (index < SW) g_copy[1].u_new.upset(index); else g_copy[1].u_new.upset_repair(index - SW);
      default: if (index < SW) g_copy[2].u_new.upset(index); else g_copy[2].u_new.upset_repair(index - SW);
    endcase
  endtask

  initial begin
    if (!$value$plusargs("mode=%s", mode)) mode = "compare";
    @(negedge rst);
    if (mode == "compare") begin
      while (cycle < cycles) @(posedge clk);
    end else begin
      repeat (3 * TICKS_PER_PPS) @(posedge clk);
      for (int index = 0; index < SW + RW; index++) begin
        for (int copy = 0; copy < 3; copy++) begin
          automatic int kind = (index + copy) % 5;
          automatic int last_off = 0;     // edge after which the copy stays repaired
          automatic int limit;
          wait_instant(kind, index);
          hit(copy, index);
          hits++;
          hit_kind[kind]++;
          // the state after edge_count edges, looked at just before the next edge
          #(PERIOD / 2 - 400);
          for (int edge_count = 0; edge_count < 15; edge_count++) begin
            if (state_off[copy]) last_off = edge_count + 1;
            #(PERIOD);
          end
          limit = index >= SW ? 0 : wide_bit(index) ? WIDE_LIMIT : NARROW_LIMIT;
          latency_count[last_off]++;
          if (last_off > worst[wide_bit(index)]) worst[wide_bit(index)] = last_off;
          if (last_off > limit) begin
            late++;
            fail($sformatf("copy %0d bit %0d (instant %0d) not repaired within %0d edges (%0d)",
                           copy, index, kind, limit, last_off));
          end
        end
      end
    end
    $display("stimulus: %0d cycles, %0d 1PPS edges (%0d missing or off time), %0d loads, %0d outages, %0d slips",
             cycle, pps_count, pps_odd, loads, outages, slips);
    if (mode != "compare") begin
      $display("upsets: %0d (random %0d, load %0d, correction %0d, carry %0d, miss %0d), not repaired in time %0d",
               hits, hit_kind[0], hit_kind[1], hit_kind[2], hit_kind[3], hit_kind[4], late);
      $display("last edge with the copy off: narrow fields %0d, counter, lag, drift and repair registers %0d",
               worst[0], worst[1]);
      for (int k = 0; k < 16; k++)
        if (latency_count[k] != 0) $display("  %0d edges: %0d upsets", k, latency_count[k]);
    end
    $display("previous design: %0d loads taken, %0d 1PPS corrections, %0d holdover repairs, %0d misses",
             takes, corrections, repairs, misses);
    if (takes == 0 || corrections == 0 || repairs == 0 || misses == 0)
      fail("the stimulus misses a load, a correction, a holdover repair or a missing 1PPS");
    if (errors == 0) $display("PASS %s seed %0d", mode, seed);
    else             $display("FAIL %s seed %0d: %0d errors", mode, seed, errors);
    $finish;
  end

endmodule

`default_nettype wire
