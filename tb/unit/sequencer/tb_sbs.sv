// Side-by-side testbench of the sequencer: a reference revision and the working RTL on one random stimulus.
`default_nettype none
`timescale 1ps / 1ps

module tb_sbs #(
  parameter logic [31:0] TICKS_PER_PPS = 32'd12_000
);

  localparam int PERIOD = 8334;
  localparam int T0     = 10_000;
  localparam int DRIVE  = 1_000;      // inputs move this long after the rising edge

  logic   clk = 1'b0;
  logic   rst = 1'b1;
  longint cycle = -1;

  // INPUTS, SHARED
  logic                  ref_pin = 1'b0;
  logic                  pps_pin = 1'b0;
  logic                  time_load = 1'b0;
  logic [63:0]           time_value = '0;
  logic                  sched_run = 1'b0;
  logic                  sched_start = 1'b0;
  logic [63:0]           epoch_time = '0;
  logic [31:0]           epoch_count = '0;
  logic [5:0]            epoch_index = '0;
  logic                  check_off = 1'b0;
  logic                  cm_req = 1'b0;
  logic [31:0]           cm_count = '0;
  logic [16:0]           cm_transition = '0;
  logic [7:0]            cm_groups = '0;
  logic [1:0][6:0]       prm_pri_len = '0;
  logic [1:0][15:0]      prm_tx_len = '0;
  logic [1:0][19:0]      prm_range_delay = '0;
  logic [1:0][3:0][15:0] prm_win_delay = '0;
  logic [1:0][3:0][15:0] prm_win_len = '0;
  logic [1:0][3:0]       prm_chan_en = '0;
  logic [1:0][3:0][4:0]  prm_atten = '0;
  logic [1:0][3:0][10:0] prm_tone_len = '0;
  logic [1:0][3:0][10:0] prm_int_delay = '0;
  logic                  mp_req = 1'b0;
  logic                  mp_we = 1'b0;
  logic [6:0]            mp_addr = '0;
  logic [22:0]           mp_wcode = '0;
  logic                  ln_ready = 1'b1;
  logic                  rel_valid = 1'b0;
  logic [2:0]            rel_slot = '0;

  // OUTPUTS, ONE SET PER DESIGN
  `define SBS_OUTPUTS(p) \
    logic p``cm_ack, p``cm_accept, p``cm_done, p``mp_ack, p``ln_valid; \
    logic p``ref_lost, p``time_unconf, p``running; \
    logic [7:0] p``cm_entry, p``bank_used0, p``bank_used1, p``ln_banks, p``slot_valid, p``cur_banks; \
    logic [3:0] p``cm_reason, p``chan_mark, p``tx_valid, p``rx_valid; \
    logic [3:0] p``trm_tx_gate, p``trm_rx_gate, p``trm_cal_en; \
    logic [22:0] p``mp_rcode; \
    logic [63:0] p``tick, p``epoch_time_rec, p``pps_latch; \
    logic [3:0][32:0] p``chan_tick; \
    logic [3:0][31:0] p``tx_start, p``rx_start; \
    logic [3:0][15:0] p``tx_len, p``rx_len; \
    logic [3:0][2:0] p``tx_slot, p``rx_slot; \
    logic [3:0][7:0] p``tx_banks, p``rx_banks; \
    logic [2:0] p``ln_slot; \
    logic [31:0] p``ln_ustart, p``ln_count, p``pulse_count, p``epoch_count_rec; \
    logic [15:0] p``ln_len, p``ln_pri, p``status; \
    logic [5:0] p``ln_pri_index, p``epoch_index_rec; \
    logic [19:0] p``trm_atten;

  `SBS_OUTPUTS(o_)
  `SBS_OUTPUTS(n_)

  `define SBS_PORTS(p) \
    .clk, .rst, .ref_pin, .pps_pin, .time_load, .time_value, .sched_run, .sched_start, \
    .epoch_time, .epoch_count, .epoch_index, .check_off, .cm_req, .cm_count, .cm_transition, \
    .cm_groups, .prm_pri_len, .prm_tx_len, .prm_range_delay, .prm_win_delay, .prm_win_len, \
    .prm_chan_en, .prm_atten, .prm_tone_len, .prm_int_delay, .mp_req, .mp_we, .mp_addr, \
    .mp_wcode, .ln_ready, .rel_valid, .rel_slot, \
    .cm_ack (p``cm_ack), .cm_accept (p``cm_accept), .cm_entry (p``cm_entry), \
    .cm_reason (p``cm_reason), .cm_done (p``cm_done), .bank_used0 (p``bank_used0), \
    .bank_used1 (p``bank_used1), .mp_ack (p``mp_ack), .mp_rcode (p``mp_rcode), .tick (p``tick), \
    .chan_tick (p``chan_tick), .chan_mark (p``chan_mark), .tx_valid (p``tx_valid), \
    .tx_start (p``tx_start), .tx_len (p``tx_len), .tx_slot (p``tx_slot), .tx_banks (p``tx_banks), \
    .rx_valid (p``rx_valid), .rx_start (p``rx_start), .rx_len (p``rx_len), .rx_slot (p``rx_slot), \
    .rx_banks (p``rx_banks), .ln_valid (p``ln_valid), .ln_slot (p``ln_slot), \
    .ln_ustart (p``ln_ustart), .ln_len (p``ln_len), .ln_banks (p``ln_banks), \
    .ln_count (p``ln_count), .ln_pri_index (p``ln_pri_index), .ln_pri (p``ln_pri), \
    .slot_valid (p``slot_valid), .cur_banks (p``cur_banks), .trm_tx_gate (p``trm_tx_gate), \
    .trm_rx_gate (p``trm_rx_gate), .trm_cal_en (p``trm_cal_en), .trm_atten (p``trm_atten), \
    .ref_lost (p``ref_lost), .time_unconf (p``time_unconf), .running (p``running), \
    .pulse_count (p``pulse_count), .status (p``status), .epoch_time_rec (p``epoch_time_rec), \
    .epoch_count_rec (p``epoch_count_rec), .epoch_index_rec (p``epoch_index_rec), \
    .pps_latch (p``pps_latch)

  old_sequencer #(.TICKS_PER_PPS(TICKS_PER_PPS)) u_old (`SBS_PORTS(o_));
  sequencer     #(.TICKS_PER_PPS(TICKS_PER_PPS)) u_new (`SBS_PORTS(n_));

  // CLOCK
  initial begin
    #(T0);
    forever begin
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      #(PERIOD - PERIOD / 2);
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // RANDOM NUMBERS
  // xorshift64*, so a seed gives the same run on every simulator
  longint unsigned rng = 64'h9E37_79B9_7F4A_7C15;

  function automatic longint unsigned next_random();
    rng ^= rng >> 12;
    rng ^= rng << 25;
    rng ^= rng >> 27;
    return rng * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic int unsigned pick(input int unsigned low, input int unsigned high);
    return low + int'(next_random() % longint'(high - low + 1));
  endfunction

  function automatic bit chance(input int unsigned per_million);
    return (next_random() % 64'd1_000_000) < per_million;
  endfunction

  // COMPARISON
  // Every output of the two designs at every clock edge, shortly after it.
  longint mismatches = 0;
  longint compares = 0;

  `define SBS_CHECK(name) \
    if (o_``name !== n_``name) begin \
      mismatches++; \
      if (mismatches <= 20) \
        $display("MISMATCH cycle %0d %s %s: reference %h, working %h", cycle, \
                 clk ? "rise" : "fall", `"name`", o_``name, n_``name); \
    end

  task automatic compare_outputs();
    compares++;
    `SBS_CHECK(cm_ack)
    `SBS_CHECK(cm_accept)
    `SBS_CHECK(cm_entry)
    `SBS_CHECK(cm_reason)
    `SBS_CHECK(cm_done)
    `SBS_CHECK(bank_used0)
    `SBS_CHECK(bank_used1)
    `SBS_CHECK(mp_ack)
    `SBS_CHECK(mp_rcode)
    `SBS_CHECK(tick)
    `SBS_CHECK(chan_tick)
    `SBS_CHECK(chan_mark)
    `SBS_CHECK(tx_valid)
    `SBS_CHECK(tx_start)
    `SBS_CHECK(tx_len)
    `SBS_CHECK(tx_slot)
    `SBS_CHECK(tx_banks)
    `SBS_CHECK(rx_valid)
    `SBS_CHECK(rx_start)
    `SBS_CHECK(rx_len)
    `SBS_CHECK(rx_slot)
    `SBS_CHECK(rx_banks)
    `SBS_CHECK(ln_valid)
    `SBS_CHECK(ln_slot)
    `SBS_CHECK(ln_ustart)
    `SBS_CHECK(ln_len)
    `SBS_CHECK(ln_banks)
    `SBS_CHECK(ln_count)
    `SBS_CHECK(ln_pri_index)
    `SBS_CHECK(ln_pri)
    `SBS_CHECK(slot_valid)
    `SBS_CHECK(cur_banks)
    `SBS_CHECK(trm_tx_gate)
    `SBS_CHECK(trm_rx_gate)
    `SBS_CHECK(trm_cal_en)
    `SBS_CHECK(trm_atten)
    `SBS_CHECK(ref_lost)
    `SBS_CHECK(time_unconf)
    `SBS_CHECK(running)
    `SBS_CHECK(pulse_count)
    `SBS_CHECK(status)
    `SBS_CHECK(epoch_time_rec)
    `SBS_CHECK(epoch_count_rec)
    `SBS_CHECK(epoch_index_rec)
    `SBS_CHECK(pps_latch)
  endtask

  always @(posedge clk) begin
    #(DRIVE / 2);
    compare_outputs();
  end

  always @(negedge clk) begin
    #(DRIVE / 2);
    compare_outputs();
  end

  // COVERAGE
  // Counted on the reference design. Allocations and overrun skips are read from its first copy.
  longint n_tx = 0, n_rx = 0, n_lines = 0, n_releases = 0, n_alloc = 0, n_skip = 0, n_reuse = 0;
  longint n_ack = 0, n_accept = 0, n_unchecked = 0, n_late = 0, n_done = 0, n_starts = 0;
  longint n_stops = 0, n_loads = 0, n_pps = 0, n_outages = 0, n_resets = 0, n_cal = 0;
  longint n_interlock = 0, n_reads = 0;
  longint n_reason[16];
  longint released_at[8];
  logic   last_tx = 1'b0;
  logic [3:0] last_rx = '0, last_cal = '0;

  initial begin
    foreach (n_reason[i]) n_reason[i] = 0;
    foreach (released_at[i]) released_at[i] = -1000;
  end

  always @(posedge clk) begin
    if (!rst) begin
      if (o_tx_valid[0] && !last_tx) n_tx++;
      for (int c = 0; c < 4; c++) begin
        if (o_rx_valid[c] && !last_rx[c]) n_rx++;
        if (o_trm_cal_en[c] && !last_cal[c]) n_cal++;
      end
      if (|u_old.u_copy_a.rx_win && u_old.u_copy_a.tx_gate) n_interlock++;
      if (u_old.u_copy_a.alloc_go_q && !u_old.u_copy_a.alloc_free_q) n_skip++;
      for (int s = 0; s < 8; s++)
        if (u_old.u_copy_a.alloc_we_q[s]) begin
          n_alloc++;
          if (cycle - released_at[s] < 16) n_reuse++;
        end
      if (o_cm_ack) begin
        n_ack++;
        if (o_cm_accept) n_accept++;
        if (o_cm_accept && check_off) n_unchecked++;
        if (o_cm_reason == 4'd9) n_late++;
        n_reason[o_cm_reason]++;
      end
      if (o_cm_done) n_done++;
      if (o_mp_ack) n_reads++;
    end
    last_tx  <= o_tx_valid[0];
    last_rx  <= o_rx_valid;
    last_cal <= o_trm_cal_en;
  end

  // REFERENCE AND 1PPS
  // The reference has a period of 12 ticks. An outage holds it, and a slip moves its phase.
  // The 1PPS rises with a reference edge, a few ticks early or late at times, and is missed now
  // and then.
  int  ref_phase = 0;
  int  outage = 0;
  longint pps_count = 0;
  int  pps_skew = 0;
  int  pps_high = 0;

  always begin
    @(posedge clk);
    #(DRIVE);
    if (outage > 0) begin
      outage--;
    end else begin
      ref_phase = (ref_phase + 1) % 12;
      ref_pin = ref_phase < 6;
      if (chance(20)) begin
        outage = pick(30, 40_000);
        n_outages++;
      end
      if (chance(5)) ref_phase = pick(0, 11);
    end

    pps_count++;
    if (pps_high > 0) begin
      pps_high--;
      if (pps_high == 0) pps_pin = 1'b0;
    end
    if (pps_count == longint'(TICKS_PER_PPS) + pps_skew) begin
      pps_count = pps_skew;
      if (!chance(80_000)) begin
        pps_pin = 1'b1;
        pps_high = 100;
        n_pps++;
      end
      pps_skew = chance(100_000) ? int'(pick(0, 6)) - 3 : 0;
    end
  end

  // PARAMETERS
  // Random values for one group of one bank. They are written only into a bank that no slot uses
  // and only while no commit is under way, as the register file allows.
  localparam int G_SCHED  = 0;
  localparam int G_WINDOW = 1;
  localparam int G_TONE   = 3;
  localparam int G_ALIGN  = 5;

  logic [22:0] pri_code_next;
  logic [16:0] pri_value = '0;

  old_secded_enc #(.DW(17)) u_pri_enc (.data (pri_value), .code (pri_code_next));

  task automatic write_pri(input int bank, input int index, input int value);
    pri_value = 17'(value);
    #1;
    mp_req   = 1'b1;
    mp_we    = 1'b1;
    mp_addr  = 7'(bank * 64 + index);
    mp_wcode = pri_code_next;
    @(posedge clk);
    #(DRIVE);
    mp_req   = 1'b0;
    mp_we    = 1'b0;
  endtask

  task automatic write_group(input int group, input int bank);
    int base, length;
    case (group)
      G_SCHED: begin
        length = chance(100_000) ? int'(pick(9, 24)) : int'(pick(1, 6));
        prm_pri_len[bank]     = 7'(chance(5_000) ? 0 : length);
        prm_tx_len[bank]      = 16'(pick(4, 120));
        prm_range_delay[bank] = 20'(chance(50_000) ? pick(0, 3000) : pick(140, 500));
        base = chance(200_000) ? int'(pick(380, 700)) : int'(pick(700, 2600));
        for (int i = 0; i < length; i++) write_pri(bank, i, base + int'(pick(0, 60)));
      end
      G_WINDOW: begin
        prm_chan_en[bank] = 4'(chance(30_000) ? 0 : pick(1, 15));
        for (int c = 0; c < 4; c++) begin
          prm_win_delay[bank][c] = 16'(chance(50_000) ? pick(0, 4000) : pick(0, 150));
          prm_win_len[bank][c]   = 16'(chance(50_000) ? pick(0, 3000) : pick(16, 400));
          prm_atten[bank][c]     = 5'(pick(0, 31));
        end
      end
      G_TONE:
        for (int c = 0; c < 4; c++) prm_tone_len[bank][c] = 11'(pick(0, 420));
      G_ALIGN:
        for (int c = 0; c < 4; c++) prm_int_delay[bank][c] = 11'(chance(50_000) ? pick(0, 2047) : pick(0, 90));
      default: ;
    endcase
  endtask

  // HOST
  int     pending = 0;        // 1 request out, 2 accepted and waiting for its pulse
  longint pending_since = 0;
  int     stop_left = 0;
  longint last_load = 0;
  longint no_start_until = 0;
  bit     far_loads = 1'b0;   // random loads also while slots are in use

  task automatic commit(input int max_ahead);
    logic [7:0] groups;
    groups = 8'(pick(1, 127));
    if (chance(300_000)) groups = 8'h7F;
    for (int g = 0; g < 7; g++)
      if (groups[g]) begin
        if (o_cur_banks[g] ? o_bank_used0[g] : o_bank_used1[g]) groups[g] = 1'b0;
        else if (chance(800_000)) write_group(g, o_cur_banks[g] ? 0 : 1);
      end
    if (groups == 0) return;
    repeat (4) @(posedge clk);
    #(DRIVE);
    check_off     = chance(150_000);
    cm_groups     = groups;
    cm_transition = 17'(chance(400_000) ? 0 : pick(0, chance(100_000) ? 60_000 : 1_500));
    cm_count      = o_pulse_count + 32'(pick(0, max_ahead));
    cm_req        = 1'b1;
    pending       = 1;
    pending_since = cycle;
  endtask

  task automatic start_schedule();
    if (cycle < no_start_until && !far_loads) return;
    epoch_time  = o_tick + 64'(pick(0, 60_000)) - 64'd30_000;
    epoch_count = 32'(next_random());
    epoch_index = 6'(chance(30_000) ? pick(0, 63) : pick(0, 5));
    sched_start = 1'b1;
    n_starts++;
    @(posedge clk);
    #(DRIVE);
    sched_start = 1'b0;
  endtask

  task automatic load_time();
    longint ahead;
    int unsigned spread;
    ahead = longint'(TICKS_PER_PPS) - pps_count + 2;
    // A far load is made only while the schedule is stopped with every slot free, and no start
    // follows until it has acted, unless +far_loads is given. The designs differ after a step of
    // the counter of 2^21 samples or more with an event under way.
    if (chance(300_000) && (far_loads || (!o_running && o_slot_valid == '0))) begin
      time_value = next_random();
      no_start_until = cycle + 2 * longint'(TICKS_PER_PPS);
    end else begin
      // steps of up to 3,000,000 ticks, within the 2^21 samples of the event tests
      case (pick(0, 9))
        0, 1:    spread = 3_000_000;
        2, 3, 4: spread = 20_000;
        default: spread = 200;
      endcase
      time_value = o_tick + 64'(ahead) + 64'(pick(0, spread)) - 64'(spread / 2);
    end
    time_load = 1'b1;
    n_loads++;
    last_load = cycle;
    @(posedge clk);
    #(DRIVE);
    time_load = 1'b0;
  endtask

  task automatic host_step();
    if (pending == 1 && o_cm_ack) begin
      cm_req  = 1'b0;
      pending = o_cm_accept ? 2 : 0;
    end else if (pending == 2 && o_cm_done) begin
      pending = 0;
    end else if (pending == 2 && cycle - pending_since > 400_000) begin
      sched_run = 1'b0;
      stop_left = 50;
    end

    if (stop_left > 0) begin
      stop_left--;
      if (stop_left == 0) begin
        sched_run = 1'b1;
        @(posedge clk);
        #(DRIVE);
        start_schedule();
      end
    end else if (pending == 0 && chance(o_running ? 300 : 3_000)) begin
      commit(o_running ? int'(pick(0, 60)) : 4);
    end else if (o_running && chance(8)) begin
      sched_run = 1'b0;
      stop_left = pick(2, 20_000);
      n_stops++;
    end else if (!o_running && pending == 0 && o_status[9] && chance(2_000)) begin
      sched_run = 1'b1;
      start_schedule();
    end else if (chance(10)) begin
      start_schedule();
    end else if (cycle - last_load > 2 * longint'(TICKS_PER_PPS) && chance(15)) begin
      load_time();
    end else if (chance(100)) begin
      mp_req  = 1'b1;
      mp_addr = 7'(pick(0, 127));
      @(posedge clk);
      #(DRIVE);
      mp_req  = 1'b0;
    end
  endtask

  // FRAMER
  // Takes lines while ready and releases each slot after a random delay, one release a tick.
  // Long delays and ready held low give overrun skips.
  longint release_at[8] = '{default: -1};
  int     hold_ready = 0;

  bit reuse_mode = 1'b0;

  always begin : framer
    int chosen;
    logic [2:0] next_slot;
    @(posedge clk);
    #(DRIVE);
    if (rst) begin
      foreach (release_at[i]) release_at[i] = -1;
      hold_ready = 0;
    end
    if (rel_valid) released_at[rel_slot] = cycle;
    rel_valid = 1'b0;

    // At times a held slot is released a few ticks before the next pulse is allocated into it,
    // so the slot is taken again while its old descriptors are still in the pipelines.
    if (chance(20)) reuse_mode = !reuse_mode;
    next_slot = u_old.u_copy_a.v.kn[2:0];
    if (reuse_mode && release_at[next_slot] >= 0 && u_old.u_copy_a.v.t_ok && u_old.u_copy_a.v.mode == 2'd2
        && longint'(u_old.u_copy_a.v.tn - o_tick) <= 1021 + longint'(pick(2, 14)))
      release_at[next_slot] = cycle;

    chosen = -1;
    for (int s = 7; s >= 0; s--)
      if (release_at[s] >= 0 && release_at[s] <= cycle) chosen = s;
    if (chosen >= 0) begin
      rel_valid = 1'b1;
      rel_slot  = 3'(chosen);
      release_at[chosen] = -1;
      n_releases++;
    end

    if (hold_ready > 0) begin
      hold_ready--;
      ln_ready = hold_ready == 0;
    end else if (chance(300)) begin
      hold_ready = pick(1, 12_000);
      ln_ready = 1'b0;
    end else begin
      ln_ready = !chance(20_000);
    end
    if (o_ln_valid && ln_ready) begin
      release_at[o_ln_slot] = cycle + longint'(chance(100_000) ? pick(3_000, 40_000) : pick(2, 2_500));
      n_lines++;
    end
  end

  // RUN
  longint ticks;
  int     seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("ticks=%d", ticks)) ticks = 200_000;
    far_loads = $test$plusargs("far_loads");
    rng = rng ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    repeat (4) void'(next_random());
    #(T0 + PERIOD / 4);
    rst = 1'b0;

    // A first configuration in bank 1 of every group, committed while stopped.
    @(posedge clk);
    #(DRIVE);
    for (int g = 0; g < 7; g++) write_group(g, 1);
    repeat (4) @(posedge clk);
    #(DRIVE);
    cm_groups     = 8'h7F;
    cm_count      = '0;
    cm_transition = '0;
    cm_req        = 1'b1;
    pending       = 1;

    while (cycle < ticks) begin
      @(posedge clk);
      #(DRIVE);
      host_step();

      if (chance(3)) begin
        // Both designs, the host and the framer restart together.
        rst = 1'b1;
        @(posedge clk);
        #(DRIVE);
        rst = 1'b0;
        cm_req = 1'b0;
        sched_run = 1'b0;
        pending = 0;
        stop_left = 0;
        foreach (release_at[i]) release_at[i] = -1;
        n_resets++;
      end
    end

    $display("sbs seed %0d: %0d ticks, %0d compares, %0d mismatches", seed, cycle, compares, mismatches);
    $display("sbs seed %0d: transmits %0d, windows %0d, calibration gates %0d, lines %0d, releases %0d",
             seed, n_tx, n_rx, n_cal, n_lines, n_releases);
    $display("sbs seed %0d: allocations %0d, overrun skips %0d, slot reuses within 16 ticks of the release %0d, interlock ticks %0d",
             seed, n_alloc, n_skip, n_reuse, n_interlock);
    $display("sbs seed %0d: answers %0d, accepted %0d, unchecked %0d, late %0d, done %0d, refusals by reason %0d %0d %0d %0d %0d %0d %0d %0d",
             seed, n_ack, n_accept, n_unchecked, n_late, n_done, n_reason[1], n_reason[2], n_reason[3],
             n_reason[4], n_reason[5], n_reason[6], n_reason[7], n_reason[8]);
    $display("sbs seed %0d: starts %0d, stops %0d, loads %0d, 1PPS %0d, outages %0d, resets %0d, table reads %0d",
             seed, n_starts, n_stops, n_loads, n_pps, n_outages, n_resets, n_reads);
    if (mismatches != 0) $fatal(1, "sbs seed %0d: FAIL", seed);
    $display("sbs seed %0d: PASS", seed);
    $finish;
  end

endmodule

`default_nettype wire
