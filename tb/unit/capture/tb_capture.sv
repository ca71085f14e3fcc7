// Four-channel capture testbench: phase sweep, restarts, lost clocks and reference holdover.
`timescale 1ps / 1ps
`default_nettype none

module tb_capture;

  import bf_pkg::*;

  localparam real TICK_PS = 100000.0 / 12.0;

  // K: pin-to-sampling offset of this build, see the capture specification
  localparam real K_NS = 1.0417;

  // STIMULUS
  logic        ref_clk = 1'b0;
  logic        ref_on  = 1'b1;
  logic        rst_n   = 1'b1;
  logic [3:0]  kick    = '0;
  logic [3:0]  dco, fco;
  logic [11:0] data;

  always begin
    #50000;
    if (ref_on)
      ref_clk = ~ref_clk;
    else
      ref_clk = 1'b0;
  end

  adc_lvds_source #(.SEED(0), .HEX_FILE(""))  source0 (.dco(dco[0]), .fco(fco[0]), .data(data[2:0]));
  adc_lvds_source #(.SEED(1))  source1 (.dco(dco[1]), .fco(fco[1]), .data(data[5:3]));
  adc_lvds_source #(.SEED(2))  source2 (.dco(dco[2]), .fco(fco[2]), .data(data[8:6]));
  adc_lvds_source #(.SEED(3))  source3 (.dco(dco[3]), .fco(fco[3]), .data(data[11:9]));

  // DESIGN
  wire [3:0] adc_eclk, adc_sclk, eclk_stop, cdiv_rst, cdiv_align;
  wire       core_clk, core_clk_q, core_rst, ctrl_clk, ctrl_rst;
  wire       holdover, clk_unsettled, pll_lock;
  wire       link_pll_clk;
  wire       hold_lost;

  // The clocking of either earlier RTL has no hold channel loss input or realignment state
`ifdef OLD_RTL
  `define OLD_CLOCKING
`elsif OLD_FIFO
  `define OLD_CLOCKING
`endif

  bf_clocking clocks (
    .ref_clk, .rst_n,
    .adc_dco (dco), .adc_eclk_stop (eclk_stop), .adc_cdiv_rst (cdiv_rst),
    .adc_cdiv_align (cdiv_align), .adc_eclk, .adc_sclk,
    .link_pll_clk,
    .core_clk, .core_clk_q, .core_rst, .ctrl_clk, .ctrl_rst,
`ifndef OLD_CLOCKING
    .hold_lost,
`endif
    .holdover, .clk_unsettled, .pll_lock
  );

  logic [63:0] tick = '0;
  logic        core_mark;

  // time counter: set from the reference time at the first lock, then one per core_clk edge
  bit tick_set = 1'b0;

  always @(posedge core_clk)
    if (!tick_set && pll_lock) begin
      tick     <= 64'($rtoi($realtime / TICK_PS + 0.5));
      tick_set <= 1'b1;
    end else
      tick <= tick + 64'd1;

  assign core_mark = tick % 12 == 0;

  logic [3:0][2:0] mark_edge;
  logic [3:0]      lost, fco_error, retrain, running, fill_error, phase_warn, x_ok, x_fco, trained;
  logic [3:0][11:0] x;
  logic [3:0][4:0]  fill;
  logic [3:0][1:0]  phase;
  logic [3:0][6:0]  tap_centre;

  assign hold_lost = lost[2];
  logic [3:0][1:0]  slip;

  for (genvar c = 0; c < 4; c++) begin : chan
    wire        adc_rst, word_ok, word_fco;
    wire [11:0] word;

    adc_capture capture (
      .fco_pin (fco[c]), .data_pin (data[3*c +: 3]),
      .adc_eclk (adc_eclk[c]), .adc_sclk (adc_sclk[c]),
      .eclk_stop (eclk_stop[c]), .cdiv_rst (cdiv_rst[c]), .cdiv_align (cdiv_align[c]),
      .core_clk, .core_rst, .retrain (retrain[c] || kick[c]), .lane_trim ('0),
      .lost (lost[c]), .fco_error (fco_error[c]),
      .adc_rst, .word, .word_ok, .word_fco, .trained (trained[c]), .tap_centre (tap_centre[c]), .slip (slip[c])
    );

    chan_fifo fifo (
      .adc_sclk (adc_sclk[c]), .adc_rst, .adc_trained (trained[c]),
      .adc_word (word), .adc_word_ok (word_ok), .adc_word_fco (word_fco),
      .core_clk, .core_clk_q, .core_rst, .core_mark, .mark_edge (mark_edge[c]),
      .hold (lost[c] || clk_unsettled), .retrain (retrain[c]),
`ifndef OLD_RTL
      .retrain_req (kick[c]), .next_edge (), .edge_wait (),
`endif
      .x (x[c]), .x_ok (x_ok[c]), .x_fco (x_fco[c]), .running (running[c]),
      .fill_error (fill_error[c]), .fill (fill[c]), .phase (phase[c]), .phase_warn (phase_warn[c])
    );
  end

  // EXPECTED SAMPLES
  function automatic logic [11:0] pattern(input longint n, input int seed);
    longint unsigned v;
    v = longint'(n) * 64'd2654435761 + longint'(seed) * 64'd40503 + 64'd12345;
    return v[18:7];
  endfunction

  // MARK_EDGE rule: quarter Q = floor((phi + K) / (T/4))
  // +skew_rule=<quarters> moves the rule by whole quarter periods, which the checks must catch
  real rule_skew_ns = 0.0;

  function automatic logic [2:0] mark_edge_rule(input real phi_ns);
    int quarter;
    quarter = $rtoi((phi_ns + K_NS + rule_skew_ns) / (TICK_PS / 4000.0));
    case (quarter)
      0:       return 3'd5;
      1, 2:    return 3'd2;
      3, 4:    return 3'd3;
      5, 6:    return 3'd0;
      default: return 3'd1;
    endcase
  endfunction

  task automatic set_phase(input int c, input real phi_ns);
    case (c)
      0: source0.phase_ns = phi_ns;
      1: source1.phase_ns = phi_ns;
      2: source2.phase_ns = phi_ns;
      default: source3.phase_ns = phi_ns;
    endcase
    mark_edge[c] = mark_edge_rule(phi_ns);
  endtask

  // CHECKER
  int errors = 0;
  int checked [4] = '{0, 0, 0, 0};
  int flagged [4] = '{0, 0, 0, 0};
  int wrong [4]   = '{0, 0, 0, 0};
  bit measure_latency = 1'b0;
  bit check_on = 1'b1;

  task automatic fail(input string message);
    errors = errors + 1;
    $display("%t ERROR %s", $realtime, message);
  endtask

  always @(posedge core_clk)
    for (int c = 0; c < 4; c++) begin
      if (x_fco[c])
        flagged[c] = flagged[c] + 1;
      if (x_ok[c]) begin
        checked[c] = checked[c] + 1;
        if (measure_latency) begin
          for (int d = 0; d < 64; d++)
            if (pattern(longint'(tick) - d, c) == x[c] && checked[c] % 4096 == 1)
              $display("%t chan %0d x matches sample tick-%0d", $realtime, c, d);
        end else if (check_on && x[c] != pattern(longint'(tick) - LAT_CAPTURE, c)) begin
          errors = errors + 1;
          wrong[c] = wrong[c] + 1;
          if (errors < 20)
            $display("%t ERROR chan %0d tick %0d x %03h expected %03h", $realtime, c, tick, x[c],
                     pattern(longint'(tick) - LAT_CAPTURE, c));
        end
      end
    end

  // core_clk period, from the first lock on
  real core_last = 0.0;
  real core_min = 1.0e9;
  real core_max = 0.0;
  bit  core_watch = 1'b0;

  always @(posedge core_clk) begin
    if (core_watch) begin
      if ($realtime - core_last < core_min) core_min = $realtime - core_last;
      if ($realtime - core_last > core_max) core_max = $realtime - core_last;
    end
    core_last = $realtime;
  end

  // training end residues of channel 1
  bit [11:0] residues = '0;

  always @(posedge trained[1])
    residues[tick % 12] = 1'b1;

  // SCENARIO STEPS
  task automatic wait_ticks(input int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic wait_running(input logic [3:0] mask, input int limit_us, input string what);
    int waited;
    waited = 0;
    while ((running & mask) != mask && waited < limit_us * 120) begin
      @(posedge core_clk);
      waited = waited + 1;
    end
    if ((running & mask) != mask)
      fail($sformatf("%s: channels %b not running after %0d us", what, mask & ~running, limit_us));
  endtask

  task automatic count_span(input logic [3:0] mask, input string what);
    int earlier [4];
    for (int c = 0; c < 4; c++)
      earlier[c] = checked[c];
    wait_ticks(1200);
    for (int c = 0; c < 4; c++)
      if (mask[c] && checked[c] - earlier[c] < 1190)
        fail($sformatf("%s: chan %0d gave %0d of 1200 samples", what, c, checked[c] - earlier[c]));
  endtask

  task automatic check_span_of(input logic [3:0] mask, input string what);
    count_span(mask, what);
    for (int c = 0; c < 4; c++)
      if (mask[c] && phase_warn[c])
        fail($sformatf("%s: chan %0d phase warning, bin %0d", what, c, phase[c]));
  endtask

  task automatic check_span(input string what);
    check_span_of(4'b1111, what);
  endtask

  task automatic sweep_step(input int index);
    string what;
    for (int c = 0; c < 4; c++)
      set_phase(c, 0.25 * ((index + 9 * c) % 34));
    what = $sformatf("phase step %0d (%.2f %.2f %.2f %.2f ns)", index, source0.phase_ns,
                     source1.phase_ns, source2.phase_ns, source3.phase_ns);
    @(posedge core_clk) kick = '1;
    @(posedge core_clk) kick = '0;
    wait_ticks(200);
    wait_running(4'b1111, 60, what);
    check_span(what);
    $display("%t %s fill %0d %0d %0d %0d", $realtime, what, fill[0], fill[1], fill[2], fill[3]);
  endtask

  task automatic residue_sweep();
    for (int r = 0; r < 12; r++) begin
      while (tick % 12 != 64'(r))
        @(posedge core_clk);
      kick[1] = 1'b1;
      @(posedge core_clk) kick[1] = 1'b0;
      wait_ticks(200);
      if (running != 4'b1101)
        fail($sformatf("restart at residue %0d: running %b", r, running));
      wait_running(4'b0010, 60, $sformatf("restart at residue %0d", r));
      check_span($sformatf("restart at residue %0d", r));
    end
    if (residues != '1)
      fail($sformatf("training end residues seen %b", residues));
  endtask

  task automatic lost_clock();
    real now;
    now = $realtime;
    source2.stop_from_ps[0] = now + 1.0e6;
    source2.stop_to_ps[0]   = now + 5.0e6;
    #2000000;
    if (!lost[2] || x_ok[2])
      fail("lost clock: channel 2 not declared lost");
    if (running != 4'b1011)
      fail($sformatf("lost clock: running %b", running));
    wait_running(4'b0100, 80, "clock return");
    check_span("clock return");
  endtask

  task automatic fco_fault();
    int earlier;
    earlier = flagged[3];
    source3.fco_error_at = longint'(tick) + 500;
    wait_ticks(600);
    if (flagged[3] == earlier)
      fail("FCO error: no flagged sample on channel 3");
    wait_running(4'b1000, 80, "FCO error recovery");
    check_span("FCO error recovery");
  endtask

  // DRIFT
  // Each source drifts from its present phase without a jump: the phase is taken back by the
  // offset the new rate gives at this instant.
  real drift_ppm [4] = '{0.0, 0.0, 0.0, 0.0};

  function automatic real phase_now(input int c);
    real base;
    case (c)
      0: base = source0.phase_ns;
      1: base = source1.phase_ns;
      2: base = source2.phase_ns;
      default: base = source3.phase_ns;
    endcase
    return base + drift_ppm[c] * $realtime / 1.0e9;
  endfunction

  task automatic set_drift(input int c, input real ppm);
    real phi;
    phi = phase_now(c) - ppm * $realtime / 1.0e9;
    drift_ppm[c] = ppm;
    case (c)
      0: begin source0.phase_ns = phi; source0.drift_ps_per_us = ppm; end
      1: begin source1.phase_ns = phi; source1.drift_ps_per_us = ppm; end
      2: begin source2.phase_ns = phi; source2.drift_ps_per_us = ppm; end
      default: begin source3.phase_ns = phi; source3.drift_ps_per_us = ppm; end
    endcase
  endtask

  // edge steps the followers take, and channel stops
  int steps_taken [4] = '{0, 0, 0, 0};
  int stops [4] = '{0, 0, 0, 0};

`ifndef OLD_RTL
  always @(chan[0].fifo.step) steps_taken[0]++;
  always @(chan[1].fifo.step) steps_taken[1]++;
  always @(chan[2].fifo.step) steps_taken[2]++;
  always @(chan[3].fifo.step) steps_taken[3]++;
`endif

  always @(negedge running[0]) stops[0]++;
  always @(negedge running[1]) stops[1]++;
  always @(negedge running[2]) stops[2]++;
  always @(negedge running[3]) stops[3]++;

  // Every channel moves by shift_ns[c] at the given rate while every sample is checked, and none
  // may stop. Two of the moves below leave the phase window, so those channels follow past the
  // end of the MARK_EDGE table.
  real shift_ns [4];

  task automatic drift_span(input real ppm, input string what);
    int  earlier [4], stops_before [4], steps_before [4], length [4];
    int  span;
    real start [4];
    span = 0;
    for (int c = 0; c < 4; c++) begin
      earlier[c]      = checked[c];
      stops_before[c] = stops[c];
      steps_before[c] = steps_taken[c];
      start[c]        = phase_now(c);
      length[c]       = $rtoi((shift_ns[c] < 0.0 ? -shift_ns[c] : shift_ns[c]) * 1.0e3 / ppm * 120.0);
      if (length[c] > span)
        span = length[c];
      set_drift(c, shift_ns[c] < 0.0 ? -ppm : ppm);
    end
    for (int t = 1; t <= span; t++) begin
      @(posedge core_clk);
      for (int c = 0; c < 4; c++)
        if (t == length[c])
          set_drift(c, 0.0);
    end
    wait_ticks(120);
    for (int c = 0; c < 4; c++) begin
      if (stops[c] != stops_before[c] || !running[c])
        fail($sformatf("%s: chan %0d stopped while following", what, c));
      if (checked[c] - earlier[c] < span + 120 - 2)
        fail($sformatf("%s: chan %0d gave %0d of %0d samples", what, c, checked[c] - earlier[c], span + 120));
      if (steps_taken[c] == steps_before[c])
        fail($sformatf("%s: chan %0d moved %.2f ns without an edge step", what, c, shift_ns[c]));
    end
    $display("%t %s: phases %.2f %.2f %.2f %.2f ns to %.2f %.2f %.2f %.2f ns, edge steps %0d %0d %0d %0d, fill %0d %0d %0d %0d",
             $realtime, what, start[0], start[1], start[2], start[3], phase_now(0), phase_now(1),
             phase_now(2), phase_now(3), steps_taken[0] - steps_before[0], steps_taken[1] - steps_before[1],
             steps_taken[2] - steps_before[2], steps_taken[3] - steps_before[3], fill[0], fill[1], fill[2], fill[3]);
  endtask

  // A restart of the channel's own, here after an FCO error, must come back on the followed
  // edge and the same index.
  task automatic restart_followed(input string what);
    source0.fco_error_at = longint'(tick) + 100;
    source1.fco_error_at = longint'(tick) + 100;
    source2.fco_error_at = longint'(tick) + 100;
    source3.fco_error_at = longint'(tick) + 100;
    wait_ticks(300);
    if (running != '0)
      fail($sformatf("%s: running %b after the FCO errors", what, running));
    wait_running(4'b1111, 60, what);
    check_span(what);
  endtask

  task automatic drift_follow();
    real start [4];
    for (int c = 0; c < 4; c++)
      start[c] = phase_now(c);
    shift_ns[0] = -8.0;
    shift_ns[1] = 8.0;
    shift_ns[2] = -7.0;
    shift_ns[3] = 4.0;
    drift_span(400.0, "slow drift");
    restart_followed("restart after the drift");
    for (int c = 0; c < 4; c++)
      shift_ns[c] = -shift_ns[c];
    drift_span(10000.0, "fast drift back");
    restart_followed("restart after the drift back");
    for (int c = 0; c < 4; c++)
      set_phase(c, start[c]);
  endtask

  // +follow_range: from each start phase, drift one way at 1,000 ppm until the channel stops.
  // The stop must come within 0.2 ns (two marks) past the end of the followed range, where the
  // fill leaves 6 to 9: 0 < phi + K + d T <= 4 T for a start with word delay d.
  task automatic follow_range();
    real from_ns [4];
    real stop_ns [4];
    real limit_ns;
    int  delay;
    bit  [3:0] done;
    for (int pass = 0; pass < 4; pass++)
      for (int dir = -1; dir <= 1; dir += 2) begin
        for (int c = 0; c < 4; c++) begin
          from_ns[c] = 0.25 + 2.0 * c + 0.5 * pass;
          set_phase(c, from_ns[c]);
          done[c] = 1'b0;
        end
        @(posedge core_clk) kick = '1;
        @(posedge core_clk) kick = '0;
        wait_ticks(200);
        wait_running(4'b1111, 60, "follow range start");
        wait_ticks(240);
        for (int c = 0; c < 4; c++)
          set_drift(c, 1000.0 * dir);
        for (int t = 0; t < 120 * 40 && done != 4'hf; t++) begin
          @(posedge core_clk);
          for (int c = 0; c < 4; c++)
            if (!done[c] && !running[c]) begin
              done[c]    = 1'b1;
              stop_ns[c] = phase_now(c);
              set_drift(c, 0.0);
            end
        end
        for (int c = 0; c < 4; c++) begin
          set_drift(c, 0.0);
          delay    = int'(mark_edge[c] >> 1) == 3 ? 2 : int'(mark_edge[c] >> 1);
          limit_ns = (dir < 0 ? -delay : 4 - delay) * TICK_PS / 1000.0 - K_NS;
          if (!done[c])
            fail($sformatf("follow range: chan %0d from %.2f ns still running", c, from_ns[c]));
          else if (dir * (stop_ns[c] - limit_ns) < 0.0 || dir * (stop_ns[c] - limit_ns) > 0.2)
            fail($sformatf("follow range: chan %0d from %.2f ns stopped at %.2f ns, range ends at %.2f ns",
                           c, from_ns[c], stop_ns[c], limit_ns));
          else
            $display("follow range: phase %.2f ns, MARK_EDGE %0d, drift %s, stopped at %.2f ns (moved %.2f ns)",
                     from_ns[c], mark_edge[c], dir < 0 ? "earlier" : "later", stop_ns[c], stop_ns[c] - from_ns[c]);
        end
      end
  endtask

  // The core moves by up to one ADC period in holdover, so the index is not checked there
  task automatic reference_loss(input real off_us);
    check_on = 1'b0;
    ref_on   = 1'b0;
    #(off_us * 1.0e6);
    if (!holdover)
      fail("reference loss: no holdover");
    ref_on = 1'b1;
    wait (!holdover);
    wait (!clk_unsettled);
    wait_ticks(200);
    check_on = 1'b1;
    wait_running(4'b1111, 80, "reference return");
    check_span("reference return");
  endtask

  // HOLD CHANNEL LOSS
  // The PLL input is sampled halfway between reference edges, where a select left on a stopped
  // holdover clock shows as a level that differs from ref_clk.
  bit select_watch = 1'b0;
  int select_wrong = 0;

  initial begin
    #25000;
    forever begin
      if (select_watch && clocks.pll_in_mux !== ref_clk)
        select_wrong++;
      #50000;
    end
  end

  // core_clk phase against the reference time
  real core_offset_ps = 0.0;

  always @(posedge core_clk)
    core_offset_ps = $realtime - real'(tick) * TICK_PS;

  // The reference returns in phase with its edges before the loss, or half a period later
  task automatic reference_back(input bit shifted);
    longint now_ps;
    do begin
      #1000;
      now_ps = longint'($realtime);
    end while ((now_ps / 50000) % 2 != longint'(shifted) || now_ps % 50000 > 49000);
    ref_on = 1'b1;
  endtask

  task automatic hold_clock_stop(input string what);
    int waited;
    source2.stop_from_ps[1] = $realtime;
    source2.stop_to_ps[1]   = 1.0e15;
    waited = 0;
    while (!lost[2] && waited < 240) begin
      wait_ticks(1);
      waited++;
    end
    if (!lost[2])
      fail($sformatf("%s: channel 2 not declared lost 2 us after its clock stopped", what));
  endtask

  task automatic hold_clock_start();
    source2.stop_to_ps[1] = $realtime;
  endtask

  // Index checks stop with the reference, and every channel restarts on the holdover clock
  task automatic enter_holdover(input string what);
    int waited;
    check_on = 1'b0;
    ref_on   = 1'b0;
    waited = 0;
    while (!clk_unsettled && waited < 600) begin
      wait_ticks(1);
      waited++;
    end
    if (!holdover || !clk_unsettled)
      fail($sformatf("%s: no holdover 5 us after the reference stopped", what));
    wait (!clk_unsettled);
    wait_ticks(200);
    wait_running(4'b1111, 80, what);
  endtask

  task automatic wait_lock(input int limit_us, input string what);
    int waited;
    waited = 0;
    while (!pll_lock && waited < limit_us * 120) begin
      wait_ticks(1);
      waited++;
    end
    if (!pll_lock)
      fail($sformatf("%s: PLL A not locked %0d us after the reference returned", what, limit_us));
  endtask

  // Holdover status and PLL input once channel 2 is declared lost, until the reference is back
  task automatic check_select_start(input string what);
    wait_ticks(120);
    if (holdover)
      fail($sformatf("%s: holdover still asserted 1 us after channel 2 was declared lost", what));
    select_wrong = 0;
    select_watch = 1'b1;
  endtask

  task automatic check_select_end(input string what);
    select_watch = 1'b0;
    if (select_wrong != 0)
      fail($sformatf("%s: PLL input differed from ref_clk at %0d of its samples", what, select_wrong));
    if (holdover || clk_unsettled)
      fail($sformatf("%s: holdover %b and clk_unsettled %b with the reference back", what, holdover,
                     clk_unsettled));
  endtask

  // ADC 2 back and every channel retrained with index checks on. With retime the tick is first
  // taken again from the reference time, as the time counter takes it from a 1PPS.
  task automatic restart_all(input bit retime, input string what);
    check_on = 1'b0;
    ref_on   = 1'b1;
    hold_clock_start();
    wait_running(4'b0100, 100, what);
    wait (!holdover);
    wait (!clk_unsettled);
    if (retime)
      tick_set = 1'b0;
    @(posedge core_clk) kick = '1;
    @(posedge core_clk) kick = '0;
    wait_ticks(200);
    check_on = 1'b1;
    wait_running(4'b1111, 60, what);
    check_span(what);
  endtask

  // ADC 2 stops in holdover, and the reference returns before it. Only status, lock and sample
  // counts are checked here, the index of channels 0, 1 and 3 in unit-capture-realign.
  task automatic hold_lost_in_holdover();
    enter_holdover("hold loss in holdover");
    hold_clock_stop("hold loss in holdover");
    check_select_start("hold loss in holdover");
    wait_ticks(600);

    reference_back(1'b0);
    wait_lock(20, "hold loss in holdover");
    wait_running(4'b1011, 80, "hold loss in holdover, reference back");
    count_span(4'b1011, "hold loss in holdover, reference back");
    check_select_end("hold loss in holdover");

    hold_clock_start();
    wait_running(4'b0100, 100, "hold loss in holdover, channel 2 back");
    count_span(4'b1111, "hold loss in holdover, channel 2 back");
    restart_all(1'b0, "hold loss in holdover, restart");
  endtask

  // HOLD CHANNEL CLOCK STARTING LATE
  // +hold_late: ADC 2 gives no clock from power-up. When it starts, channels 0, 1 and 3 must not
  // stop or lose a sample, and clk_unsettled must stay low.
  int unsettled_ticks = 0;
  bit unsettled_watch = 1'b0;

  always @(posedge core_clk)
    if (unsettled_watch && clk_unsettled)
      unsettled_ticks++;

  task automatic hold_clock_late();
    int     earlier [4];
    int     stops_before [4];
    longint from_tick;
    if (!lost[2] || holdover || clk_unsettled || running[2])
      fail($sformatf("late hold clock: before its start lost %b holdover %b clk_unsettled %b running %b",
                     lost, holdover, clk_unsettled, running));
    for (int c = 0; c < 4; c++) begin
      earlier[c]      = checked[c];
      stops_before[c] = stops[c];
    end
    from_tick       = tick;
    unsettled_ticks = 0;
    unsettled_watch = 1'b1;

    hold_clock_start();
    wait_running(4'b0100, 100, "late hold clock");
    wait_ticks(1200);
    unsettled_watch = 1'b0;
    $display("%t late hold clock: channel 2 running after %0d ticks", $realtime, tick - from_tick - 1200);
    if (unsettled_ticks != 0)
      fail($sformatf("late hold clock: clk_unsettled high for %0d ticks", unsettled_ticks));
    for (int c = 0; c < 4; c++)
      if (c != 2) begin
        if (stops[c] != stops_before[c])
          fail($sformatf("late hold clock: chan %0d stopped %0d times", c, stops[c] - stops_before[c]));
        if (longint'(checked[c] - earlier[c]) != tick - from_tick)
          fail($sformatf("late hold clock: chan %0d gave %0d of %0d samples", c, checked[c] - earlier[c],
                         tick - from_tick));
      end
    check_span("late hold clock");
    reference_loss(20.0);
  endtask

  // REALIGNMENT WITHOUT THE HOLD CHANNEL
  // +hold_realign. After ADC 2 has stopped in holdover, channels 0, 1 and 3 must come back by
  // themselves within 20 us of the PLL lock on the returned reference, with no phase warning. A
  // reference back half a period late moves core_clk by six ticks, which the time counter corrects
  // only at the next 1PPS, so the index is checked only with the reference back in phase.
  task automatic hold_lost_then_return(input bit shifted, input string what);
    enter_holdover(what);
    hold_clock_stop(what);
    wait_ticks(600);
    reference_back(shifted);
    wait_lock(40, what);
    wait_ticks(2400);
    check_on = !shifted;
    wait_running(4'b1011, 60, what);
    check_span_of(4'b1011, what);
  endtask

  // ADC 2 returns while the reference is still missing, and the holdover clock starts again. Its
  // step at the PLL input must stay within one ADC period of the phase that the PLL has held, and
  // the channels must run again and keep running.
  task automatic hold_back_in_holdover(input string what);
    real held_ps;
    real moved_ps;
    int  stops_before [4];
    enter_holdover(what);
    hold_clock_stop(what);
    wait_ticks(600);
    held_ps = core_offset_ps;
    hold_clock_start();
    wait (!lost[2]);
    wait_ticks(1200);
    wait (!clk_unsettled);
    wait_ticks(200);
    wait_running(4'b1111, 80, what);
    for (int c = 0; c < 4; c++)
      stops_before[c] = stops[c];
    wait_ticks(2400);
    moved_ps = core_offset_ps - held_ps;
    $display("%t %s: core_clk moved %.2f ns against its held phase", $realtime, what, moved_ps / 1000.0);
    if (moved_ps > 8400.0 || moved_ps < -8400.0)
      fail($sformatf("%s: core_clk moved %.2f ns, more than one ADC period", what, moved_ps / 1000.0));
    for (int c = 0; c < 4; c++)
      if (stops[c] != stops_before[c])
        fail($sformatf("%s: chan %0d stopped %0d times in holdover", what, c, stops[c] - stops_before[c]));
  endtask

  // ADC 2 stops as the divider starts its walk toward a reference that came back half a period
  // late. The reset of the holdover domain then switches the PLL input to the running reference.
  task automatic hold_lost_in_walk(input string what);
    enter_holdover(what);
    wait_ticks(600);
    reference_back(1'b1);
    wait (clocks.hold_state == 2'd2);
    hold_clock_stop(what);
    check_select_start(what);
    wait_lock(20, what);
    wait_ticks(2400);
    wait_running(4'b1011, 60, what);
    count_span(4'b1011, what);
    check_select_end(what);
  endtask

  task automatic hold_realign();
    string names [4] = '{"reference back in phase", "reference back half a period late",
                         "hold clock back in holdover", "hold loss in the walk"};
    int    errors_before;
    for (int k = 0; k < 4; k++) begin
      errors_before = errors;
      case (k)
        0:       hold_lost_then_return(1'b0, names[k]);
        1:       hold_lost_then_return(1'b1, names[k]);
        2:       hold_back_in_holdover(names[k]);
        default: hold_lost_in_walk(names[k]);
      endcase
      $display("%t realign, %s: %0d errors", $realtime, names[k], errors - errors_before);
      restart_all(1'b1, {names[k], ", restart"});
    end
  endtask

  // UPSETS OF THE CHANNEL CONTROL
  // Every copy of every bit of the control that can stop a channel or reset a domain is upset in
  // turn while all four channels run: the clock-status synchronizers, the core, holdover and
  // control reset chains and lock flags, and of one channel at a time the restart state, failure synchronizer, alignment
  // pins, failure flag and ADC reset chain. Each upset falls in the tick after an alive toggle,
  // where an upset quiet count would reach LOST_CYCLES, and ADC-side upsets on a falling adc_sclk
  // edge. No channel may stop or lose a sample, and the control reset must stay low. With +define+OLD_RTL the single flip-flops of the
  // earlier RTL are inverted instead, and the copy number is ignored.
  int run_drops = 0;
  bit run_watch = 1'b0;

  always @(posedge core_clk)
    if (run_watch && (running != 4'b1111 || lost != 4'b0000 || ctrl_rst))
      run_drops = run_drops + 1;

  // groups of one channel: 0 restart state, 1 failure synchronizer, 2 alignment pins {delay load,
  // gearbox align, divider align} and failure flag, 3 ADC reset chain
  function automatic int chan_bits(input int group);
    case (group)
      0:       return 26;
      1:       return 2;
      2:       return 4;
`ifndef OLD_RTL
      default: return 2;
`else
      default: return 3;
`endif
    endcase
  endfunction

  `define FLIP(r) r = ~r

`ifndef OLD_RTL
  `define CHAN_UPSET(c, copy, group, index) \
    case (group) \
      0:       chan[c].capture.u_core.upset(copy, index); \
      1:       chan[c].capture.u_fail_sync.upset(copy, index, 0); \
      2:       if (index < 3) chan[c].capture.align_reg.upset(copy, index); \
               else           chan[c].capture.fail_reg.upset(copy, 0); \
      default: chan[c].capture.adc_reset.upset(copy, index); \
    endcase
  `define CHAN_QUIET(c) chan[c].capture.core.quiet
`else
  `define CHAN_UPSET(c, copy, group, index) \
    if (group == 3) `FLIP(chan[c].capture.adc_reset.chain[index]); \
    else if (group == 2) begin \
      if (index == 0)      `FLIP(chan[c].capture.cdiv_align); \
      else if (index == 1) `FLIP(chan[c].capture.iddr_align); \
      else if (index == 2) `FLIP(chan[c].capture.delay_loadn); \
      else                 `FLIP(chan[c].capture.adc_fail_flag); \
    end \
    else if (group == 1) `FLIP(chan[c].capture.fail_sync[index]); \
    else if (index >= 23) chan[c].capture.core_state = chan[c].capture.core_state ^ (3'd1 << (index - 23)); \
    else if (index >= 17) `FLIP(chan[c].capture.step[index - 17]); \
    else if (index >= 11) `FLIP(chan[c].capture.quiet[index - 11]); \
    else if (index >= 4)  `FLIP(chan[c].capture.seen_alive[index - 4]); \
    else if (index == 3)  `FLIP(chan[c].capture.full_restart); \
    else if (index == 2)  `FLIP(chan[c].capture.eclk_stop); \
    else if (index == 1)  `FLIP(chan[c].capture.cdiv_rst); \
    else                  `FLIP(chan[c].capture.gear_rst);
  `define CHAN_QUIET(c) chan[c].capture.quiet
`endif

  task automatic upset_channel(input int c, input int group, input int copy, input int index);
    case (c)
      0: begin `CHAN_UPSET(0, copy, group, index) end
      1: begin `CHAN_UPSET(1, copy, group, index) end
      2: begin `CHAN_UPSET(2, copy, group, index) end
      default: begin `CHAN_UPSET(3, copy, group, index) end
    endcase
  endtask

  // shared control: 0 to 5 status synchronizers (stage * 3 + {holdover, unsettled, lock} bit),
  // 6 to 8 core reset chain, 9 and 10 holdover reset chain, 11 hold channel loss flag (third
  // holdover reset stage of the earlier RTL), 12 core lock flag, 13 to 15 control reset chain,
  // 16 control lock flag, 17 to 27 realignment state {free flag, lock count}, 28 and 29 the core
  // reference synchronizer, 30 to 35 the core phase state {wave, phase, last reference sample}
`ifndef OLD_CLOCKING
  localparam int SHARED_BITS = 36;
`else
  localparam int SHARED_BITS = 17;
`endif

  task automatic upset_shared(input int copy, input int index);
`ifndef OLD_RTL
    if (index < 6)       clocks.core_status.upset(copy, index / 3, index % 3);
    else if (index < 9)  clocks.core_reset.upset(copy, index - 6);
`ifndef OLD_CLOCKING
    else if (index < 11) clocks.hold_reset.upset(copy, index - 9);
    else if (index < 12) clocks.hold_gone_reg.upset(copy, 0);
`else
    else if (index < 12) clocks.hold_reset.upset(copy, index - 9);
`endif
    else if (index < 13)
      case (copy)
        0:       `FLIP(clocks.lock_copy[0].core_seen);
        1:       `FLIP(clocks.lock_copy[1].core_seen);
        default: `FLIP(clocks.lock_copy[2].core_seen);
      endcase
    else if (index < 16) clocks.ctrl_reset.upset(copy, index - 13);
    else if (index < 17)
      case (copy)
        0:       `FLIP(clocks.lock_copy[0].ctrl_seen);
        1:       `FLIP(clocks.lock_copy[1].ctrl_seen);
        default: `FLIP(clocks.lock_copy[2].ctrl_seen);
      endcase
`ifndef OLD_CLOCKING
    else if (index < 28) clocks.realign_reg.upset(copy, index - 17);
    else if (index < 30) clocks.ref_core_sync.upset(copy, index - 28, 0);
    else                 clocks.phase_reg.upset(copy, index - 30);
`endif
`else
    if (index < 6)
      case (index % 3)
        0:       `FLIP(clocks.lock_sync[index / 3]);
        1:       `FLIP(clocks.unsettled_sync[index / 3]);
        default: `FLIP(clocks.holdover_sync[index / 3]);
      endcase
    else if (index < 9)  `FLIP(clocks.core_reset.chain[index - 6]);
    else if (index < 12) `FLIP(clocks.hold_reset.chain[index - 9]);
    else if (index < 13) `FLIP(clocks.core_lock_seen);
    else if (index < 16) `FLIP(clocks.ctrl_reset.chain[index - 13]);
    else if (index < 17) `FLIP(clocks.ctrl_lock_seen);
`endif
  endtask

  function automatic int quiet_of(input int c);
    case (c)
      0:       return int'(`CHAN_QUIET(0));
      1:       return int'(`CHAN_QUIET(1));
      2:       return int'(`CHAN_QUIET(2));
      default: return int'(`CHAN_QUIET(3));
    endcase
  endfunction

  task automatic wait_adc_fall(input int c);
    case (c)
      0:       @(negedge adc_sclk[0]);
      1:       @(negedge adc_sclk[1]);
      2:       @(negedge adc_sclk[2]);
      default: @(negedge adc_sclk[3]);
    endcase
  endtask

  // group -1 is the shared control, groups 0 to 3 those of channel c
  int control_disturbed = 0;

  task automatic upset_one(input int c, input int group, input int copy, input int index);
    int    earlier [4];
    int    errors_before;
    string what;
    what = group < 0 ? $sformatf("upset of shared control copy %0d bit %0d", copy, index)
                     : $sformatf("upset of chan %0d group %0d copy %0d bit %0d", c, group, copy, index);
    errors_before = errors;
    for (int d = 0; d < 4; d++)
      earlier[d] = checked[d];
    run_drops = 0;
    run_watch = 1'b1;
    do @(negedge core_clk);
    while (quiet_of(c) != 0);
    if (group >= 2)
      wait_adc_fall(c);
    if (group < 0)
      upset_shared(copy, index);
    else
      upset_channel(c, group, copy, index);
    wait_ticks(600);
    run_watch = 1'b0;
    for (int d = 0; d < 4; d++)
      if (checked[d] - earlier[d] < 598)
        fail($sformatf("%s: chan %0d gave %0d of 600 samples", what, d, checked[d] - earlier[d]));
    if (run_drops != 0)
      fail($sformatf("%s: a channel stopped for %0d ticks", what, run_drops));
    if (errors != errors_before)
      control_disturbed++;
    wait_running(4'b1111, 100, what);
  endtask

  task automatic control_upsets();
    int copies;
    int upsets;
    int errors_before;
`ifndef OLD_RTL
    copies = 3;
`else
    copies = 1;
`endif
    upsets = 0;
    errors_before = errors;
    for (int k = 0; k < copies; k++) begin
      for (int i = 0; i < SHARED_BITS; i++) begin
        upset_one(upsets % 4, -1, k, i);
        upsets++;
      end
      for (int g = 0; g < 4; g++)
        for (int i = 0; i < chan_bits(g); i++) begin
          upset_one(upsets % 4, g, k, i);
          upsets++;
        end
    end
    $display("%t control upsets: %0d applied, %0d stopped a channel or reset a domain, %0d errors",
             $realtime, upsets, control_disturbed, errors - errors_before);
  endtask

  // UPSETS OF THE FIFO AND HOLDOVER CONTROL
  // Every copy of every bit of the FIFO's voted control and of the holdover state is upset in turn
  // while all four channels run, and each output stage of the edge synchronizer during a restart.
  // Core-side upsets fall at the cycle that leads the bit's effect into a mark, where the fill test
  // acts, and ADC-side upsets a quarter period after a falling adc_sclk edge. No channel may stop,
  // lose or move a sample or raise FILL_ERROR. With +define+OLD_FIFO the single flip-flops of the
  // earlier RTL are inverted instead, and the copy number is ignored. The build with +define+OLD_RTL
  // leaves these upsets out, because the FIFO of that RTL has no drift follower.
`ifndef OLD_RTL
  bit fifo_flag_watch = 1'b0;
  int fifo_flags = 0;

  always @(posedge core_clk)
    if (fifo_flag_watch && fill_error != 4'b0000)
      fifo_flags = fifo_flags + 1;

  // groups: 0 core state, 1 fill test and stale test (the stored lap copy of the next entry, its
  // register and the read flags from index 7), 2 armed and pointer synchronizers, 3 mark
  // samples, 4 write side, step crossing and edge follow, 5 edge synchronizer during a start
  function automatic int fifo_bits(input int group);
    case (group)
      0:       return 19;
      1:       return 11;
      2:       return 12;
      3:       return 14;
      4:       return 40;
      default: return 3;
    endcase
  endfunction

  // core-side cycles from the upset to the mark that the bit reaches
  function automatic int fifo_lead(input int group, input int index);
    if (group == 1) return index >= 1 && index <= 5 ? 1 : 0;
    if (group == 2) return index < 2 ? 0 : (index < 7 ? 3 : 2);
    return 0;
  endfunction

`ifndef OLD_FIFO
  `define FIFO_UPSET(c, copy, group, index) \
    case (group) \
      0:       chan[c].fifo.core_reg.upset(copy, index); \
      1:       if (index < 6)       chan[c].fifo.fill_reg.upset(copy, index); \
               else if (index == 6) chan[c].fifo.stale_reg.upset(copy, 0); \
               else if (index == 7) `FLIP(chan[c].fifo.memory[chan[c].fifo.rptr[3:0]][14 + copy]); \
               else if (index == 8) begin \
                 if (copy == 0)      `FLIP(chan[c].fifo.lap_copy[0].lap); \
                 else if (copy == 1) `FLIP(chan[c].fifo.lap_copy[1].lap); \
                 else                `FLIP(chan[c].fifo.lap_copy[2].lap); \
               end \
               else                 chan[c].fifo.ahead_reg.upset(copy, index - 9); \
      2:       if (index < 2) chan[c].fifo.armed_sync.upset(copy, index, 0); \
               else           chan[c].fifo.wgray_sync.upset(copy, (index - 2) / 5, (index - 2) % 5); \
      3:       if (index < 4)       chan[c].fifo.rise_sync.upset(copy, index / 2, index % 2); \
               else if (index < 6) begin \
                 if (copy == 0)      `FLIP(chan[c].fifo.fall_copy[0].sample[index - 4]); \
                 else if (copy == 1) `FLIP(chan[c].fifo.fall_copy[1].sample[index - 4]); \
                 else                `FLIP(chan[c].fifo.fall_copy[2].sample[index - 4]); \
               end \
               else if (index < 10) chan[c].fifo.fall_sync.upset(copy, (index - 6) / 2, index % 2); \
               else if (index < 13) chan[c].fifo.mark_3_reg.upset(copy, index - 10); \
               else                 chan[c].fifo.mark_q_reg.upset(copy, 0); \
      4:       if (index < 8)       chan[c].fifo.write_reg.upset(copy, index); \
               else if (index < 14) chan[c].fifo.follow_reg.upset(copy, index - 8); \
               else if (index < 24) chan[c].fifo.step_gray_sync.upset(copy, (index - 14) / 5, (index - 14) % 5); \
               else if (index < 29) chan[c].fifo.step_gray_reg.upset(copy, index - 24); \
               else if (index < 34) chan[c].fifo.follow_seen_reg.upset(copy, index - 29); \
               else                 chan[c].fifo.edge_sync.upset(copy, (index - 34) / 3, (index - 34) % 3); \
      default: chan[c].fifo.edge_sync.upset(copy, 1, index); \
    endcase
`else
  `define FIFO_UPSET(c, copy, group, index) \
    case (group) \
      0:       if (index == 0)       `FLIP(chan[c].fifo.check_fill); \
               else if (index == 1)  `FLIP(chan[c].fifo.fill_error); \
               else if (index == 2)  `FLIP(chan[c].fifo.retrain); \
               else if (index == 3)  `FLIP(chan[c].fifo.need_drop); \
               else if (index == 4)  `FLIP(chan[c].fifo.reading); \
               else if (index == 5)  `FLIP(chan[c].fifo.mark_toggle); \
               else if (index < 11)  `FLIP(chan[c].fifo.wait_count[index - 6]); \
               else if (index < 16)  `FLIP(chan[c].fifo.rptr[index - 11]); \
               else chan[c].fifo.cstate = chan[c].fifo.cstate ^ (3'd1 << (index - 16)); \
      1:       if (index == 0)       `FLIP(chan[c].fifo.fill_bad); \
               else if (index < 6)   `FLIP(chan[c].fifo.fill_now[index - 1]); \
               else if (index == 6)  `FLIP(chan[c].fifo.stale); \
               else if (index == 7)  `FLIP(chan[c].fifo.memory[chan[c].fifo.rptr[3:0]][14]); \
               else if (index == 8)  `FLIP(chan[c].fifo.ahead_entry[14]); \
               else if (index == 9)  `FLIP(chan[c].fifo.ahead_valid); \
               else                  `FLIP(chan[c].fifo.ahead_lap); \
      2:       if (index < 2)        `FLIP(chan[c].fifo.armed_sync[index]); \
               else if (index < 7)   `FLIP(chan[c].fifo.wgray_1[index - 2]); \
               else                  `FLIP(chan[c].fifo.wgray_2[index - 7]); \
      3:       if (index == 0)       `FLIP(chan[c].fifo.rise_q_1); \
               else if (index == 1)  `FLIP(chan[c].fifo.rise_1); \
               else if (index == 2)  `FLIP(chan[c].fifo.rise_q_2); \
               else if (index == 3)  `FLIP(chan[c].fifo.rise_2); \
               else if (index == 4)  `FLIP(chan[c].fifo.fall_q_1); \
               else if (index == 5)  `FLIP(chan[c].fifo.fall_1); \
               else if (index == 6)  `FLIP(chan[c].fifo.fall_q_1r); \
               else if (index == 7)  `FLIP(chan[c].fifo.fall_1r); \
               else if (index == 8)  `FLIP(chan[c].fifo.fall_q_2); \
               else if (index == 9)  `FLIP(chan[c].fifo.fall_2); \
               else if (index == 10) `FLIP(chan[c].fifo.rise_q_3); \
               else if (index == 11) `FLIP(chan[c].fifo.fall_3); \
               else if (index == 12) `FLIP(chan[c].fifo.rise_3); \
               else                  `FLIP(chan[c].fifo.mark_toggle_q); \
      4:       if (index < 5)        `FLIP(chan[c].fifo.wptr_gray[index]); \
               else if (index == 5)  `FLIP(chan[c].fifo.armed); \
               else if (index < 8)   `FLIP(chan[c].fifo.word_delay[index - 6]); \
               else if (index < 13)  `FLIP(chan[c].fifo.step_gray[index - 8]); \
               else if (index == 13) `FLIP(chan[c].fifo.follow_due); \
               else if (index < 19)  `FLIP(chan[c].fifo.step_gray_1[index - 14]); \
               else if (index < 24)  `FLIP(chan[c].fifo.step_gray_2[index - 19]); \
               else if (index < 29)  `FLIP(chan[c].fifo.step_gray_3[index - 24]); \
               else if (index < 34)  `FLIP(chan[c].fifo.follow_seen[index - 29]); \
               else if (index < 37)  `FLIP(chan[c].fifo.edge_sync_1[index - 34]); \
               else                  `FLIP(chan[c].fifo.edge_sync_2[index - 37]); \
      default: `FLIP(chan[c].fifo.edge_sync_2[index]); \
    endcase
`endif

  task automatic upset_fifo(input int c, input int group, input int copy, input int index);
    case (c)
      0: begin `FIFO_UPSET(0, copy, group, index) end
      1: begin `FIFO_UPSET(1, copy, group, index) end
      2: begin `FIFO_UPSET(2, copy, group, index) end
      default: begin `FIFO_UPSET(3, copy, group, index) end
    endcase
  endtask

  // holdover: 0 to 33 the state register (hold_state, unsettled, use_hold, step_earlier, step_later,
  // aligned_count, wait_count, good_count, ref_present, since_edge, hold_out, divide from bit 0 up),
  // 34 and 35 the reference synchronizer, 36 its last sample, 37 the flag of a reset without the
  // reference, 38 and 39 the core phase synchronizer, 40 its last sample
`ifndef OLD_CLOCKING
  localparam int HOLD_BITS = 41;
`else
  localparam int HOLD_BITS = 37;
`endif

  task automatic upset_hold(input int copy, input int index);
`ifndef OLD_FIFO
    if (index < 34)      clocks.hold_reg.upset(copy, index);
    else if (index < 36) clocks.ref_sync.upset(copy, index - 34, 0);
    else if (index < 37) clocks.ref_last_reg.upset(copy, 0);
`ifndef OLD_CLOCKING
    else if (index < 38) clocks.blind_reg.upset(copy, 0);
    else if (index < 40) clocks.wave_sync.upset(copy, index - 38, 0);
    else                 clocks.wave_last_reg.upset(copy, 0);
`endif
`else
    if (index < 2)       clocks.hold_state = clocks.hold_state ^ (2'd1 << index);
    else if (index == 2) `FLIP(clocks.unsettled_adc);
    else if (index == 3) `FLIP(clocks.use_hold);
    else if (index == 4) `FLIP(clocks.step_earlier);
    else if (index == 5) `FLIP(clocks.step_later);
    else if (index < 8)  `FLIP(clocks.aligned_count[index - 6]);
    else if (index < 18) `FLIP(clocks.wait_count[index - 8]);
    else if (index < 23) `FLIP(clocks.good_count[index - 18]);
    else if (index == 23) `FLIP(clocks.ref_present);
    else if (index < 29) `FLIP(clocks.since_edge[index - 24]);
    else if (index == 29) `FLIP(clocks.hold_out);
    else if (index < 34) `FLIP(clocks.divide[index - 30]);
    else                 `FLIP(clocks.ref_sample[index - 34]);
`endif
  endtask

  function automatic bit fifo_armed_mark(input int c);
    case (c)
      0:       return chan[0].fifo.wstate == 2'd1 && chan[0].fifo.mark_seen;
      1:       return chan[1].fifo.wstate == 2'd1 && chan[1].fifo.mark_seen;
      2:       return chan[2].fifo.wstate == 2'd1 && chan[2].fifo.mark_seen;
      default: return chan[3].fifo.wstate == 2'd1 && chan[3].fifo.mark_seen;
    endcase
  endfunction

  // group -1 is the holdover state, groups 0 to 5 those of channel c
  int fifo_disturbed = 0;

  task automatic fifo_upset_one(input int c, input int group, input int copy, input int index);
    int    earlier [4];
    int    wrong_early [4];
    int    errors_before;
    int    waited;
    string what;
    what = group < 0 ? $sformatf("upset of holdover copy %0d bit %0d", copy, index)
                     : $sformatf("upset of chan %0d FIFO group %0d copy %0d bit %0d", c, group, copy, index);
    errors_before = errors;

    // a start: the edge setting is upset in the cycle the write side sees the starting mark
    if (group == 5) begin
      kick[c] = 1'b1;
      @(posedge core_clk) kick[c] = 1'b0;
      waited = 0;
      do begin
        wait_adc_fall(c);
        waited++;
      end while (!fifo_armed_mark(c) && waited < 100000);
      if (waited >= 100000)
        fail($sformatf("%s: no start seen", what));
      upset_fifo(c, group, copy, index);
      wait_running(4'b1111, 100, what);
      wait_ticks(100);
    end

    for (int d = 0; d < 4; d++) begin
      earlier[d]     = checked[d];
      wrong_early[d] = wrong[d];
    end
    fifo_flags      = 0;
    fifo_flag_watch = 1'b1;
    run_drops = 0;
    run_watch = 1'b1;
    if (group < 0) begin
      wait_adc_fall(clocks.HOLD_CHAN);
      #2000;
      upset_hold(copy, index);
    end else if (group == 3 || (group == 4 && (index < 14 || index >= 34))) begin
      wait_adc_fall(c);
      #2000;
      upset_fifo(c, group, copy, index);
    end else if (group != 5) begin
      do @(negedge core_clk);
      while ((tick + 64'(fifo_lead(group, index))) % 12 != 0);
      upset_fifo(c, group, copy, index);
    end
    wait_ticks(600);
    run_watch = 1'b0;
    fifo_flag_watch = 1'b0;
    for (int d = 0; d < 4; d++)
      if (checked[d] - earlier[d] < 598)
        fail($sformatf("%s: chan %0d gave %0d of 600 samples", what, d, checked[d] - earlier[d]));
    if (run_drops != 0)
      fail($sformatf("%s: a channel stopped for %0d ticks", what, run_drops));
    if (fifo_flags != 0)
      fail($sformatf("%s: FILL_ERROR raised in %0d ticks", what, fifo_flags));
    wait_running(4'b1111, 100, what);

    // A disturbed channel can keep a moved index, so all four restart before the next upset.
    if (errors != errors_before) begin
      fifo_disturbed++;
      $display("%t %s disturbed a channel, samples off their index %0d %0d %0d %0d", $realtime, what,
               wrong[0] - wrong_early[0], wrong[1] - wrong_early[1], wrong[2] - wrong_early[2],
               wrong[3] - wrong_early[3]);
      @(posedge core_clk) kick = '1;
      @(posedge core_clk) kick = '0;
      wait_ticks(200);
      wait_running(4'b1111, 60, what);
      wait_ticks(100);
    end
  endtask

  task automatic fifo_upsets();
    int copies;
    int upsets;
    int errors_before;
`ifndef OLD_FIFO
    copies = 3;
`else
    copies = 1;
`endif
    upsets = 0;
    fifo_disturbed = 0;
    errors_before = errors;
    // The holdover goes last, because on single flip-flops an upset select can leave core_clk
    // moved against the ADCs, and every later restart would then take another word.
    for (int k = 0; k < copies; k++) begin
      for (int g = 0; g < 6; g++)
        for (int i = 0; i < fifo_bits(g); i++) begin
          fifo_upset_one(upsets % 4, g, k, i);
          upsets++;
        end
      for (int i = 0; i < HOLD_BITS; i++) begin
        fifo_upset_one(0, -1, k, i);
        upsets++;
      end
    end
    $display("%t FIFO and holdover upsets: %0d applied, %0d disturbed a channel, %0d errors", $realtime,
             upsets, fifo_disturbed, errors - errors_before);
  endtask
`endif

  // SCENARIO
  initial begin
    int steps [$];
    int skew_quarters;
    if ($test$plusargs("measure"))
      measure_latency = 1'b1;
    if ($value$plusargs("skew_rule=%d", skew_quarters))
      rule_skew_ns = skew_quarters * TICK_PS / 4000.0;
    set_phase(0, 0.0);
    set_phase(1, 2.25);
    set_phase(2, 5.5);
    set_phase(3, 7.75);
    if ($test$plusargs("hold_late")) begin
      source2.stop_from_ps[1] = 0.0;
      source2.stop_to_ps[1]   = 1.0e15;
    end
    // reset given as an edge, so four-state simulators see the asynchronous assertion
    #1000 rst_n = 1'b0;
    #200000 rst_n = 1'b1;

    wait (pll_lock);
    @(posedge core_clk) core_watch = 1'b1;
    if ($test$plusargs("hold_late")) begin
      wait_running(4'b1011, 100, "start without ADC 2");
      check_span_of(4'b1011, "start without ADC 2");
      hold_clock_late();
      if (errors != 0) $display("FAIL unit-capture: %0d errors", errors);
      else             $display("PASS unit-capture");
      $finish;
    end
    wait_running(4'b1111, 100, "start");
    check_span("start");

`ifndef OLD_RTL
    if ($test$plusargs("fifo_upsets_only")) begin
      fifo_upsets();
      if (errors != 0) $display("FAIL unit-capture: %0d errors", errors);
      else             $display("PASS unit-capture");
      $finish;
    end
`endif

    if ($test$plusargs("hold_realign")) begin
      hold_realign();
      if (errors != 0) $display("FAIL unit-capture: %0d errors", errors);
      else             $display("PASS unit-capture");
      $finish;
    end

    control_upsets();
    if ($test$plusargs("upsets_only")) begin
      if (errors != 0) $display("FAIL unit-capture: %0d errors", errors);
      else             $display("PASS unit-capture");
      $finish;
    end

    if ($test$plusargs("full"))
      for (int i = 0; i < 34; i++) steps.push_back(i);
    else
      steps = '{1, 4, 5, 12, 21, 33};
    foreach (steps[i])
      sweep_step(steps[i]);

    if ($test$plusargs("follow_range")) begin
      follow_range();
      if (errors != 0)
        $fatal(1, "FAIL follow range: %0d errors", errors);
      $display("follow range: done, 0 errors");
      $finish;
    end
    drift_follow();
    residue_sweep();
    lost_clock();
    fco_fault();
    reference_loss(20.0);
    hold_lost_in_holdover();

    $display("core_clk period %.1f to %.1f ps", core_min, core_max);
    if (core_min < TICK_PS * 0.995 - 2.0)
      fail("core_clk period below its bound");
    for (int c = 0; c < 4; c++)
      $display("chan %0d checked %0d flagged %0d", c, checked[c], flagged[c]);
    if (errors != 0)
      $fatal(1, "FAIL unit-capture: %0d errors", errors);
    $display("PASS unit-capture");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(($test$plusargs("full") ? 3600.0 : ($test$plusargs("fifo_upsets_only") ? 3000.0 : 2000.0)) * 1.0e6);
    $fatal(1, "FAIL unit-capture: time-out");
  end

endmodule

`default_nettype wire
