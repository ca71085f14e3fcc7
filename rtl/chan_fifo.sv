// Channel FIFO from adc_sclk to core_clk, started on the reference mark for a fixed latency.
`default_nettype none

module chan_fifo #(
  parameter int READ_WAIT = 11,  // core cycles from the starting mark to the first read
  parameter int FILL_LOW  = 6,   // accepted fill at each mark while running
  parameter int FILL_HIGH = 9
) (
  // ADC SIDE (adc_sclk)
  input  wire         adc_sclk,
  input  wire         adc_rst,
  input  wire         adc_trained,
  input  wire  [11:0] adc_word,
  input  wire         adc_word_ok,
  input  wire         adc_word_fco,

  // CORE SIDE (core_clk)
  input  wire         core_clk,
  input  wire         core_clk_q,     // core_clk at 270 degrees, phase monitor only
  input  wire         core_rst,
  input  wire         core_mark,      // tick mod 12 == 0
  input  wire   [2:0] mark_edge,      // MARK_EDGE register, taken at the next start after a write
  input  wire         hold,           // channel lost or clocks unsettled
  input  wire         retrain_req,    // host request, restarts on MARK_EDGE
  output logic        retrain,
  output logic [11:0] x,
  output logic        x_ok,
  output logic        x_fco,
  output logic        running,
  output logic        fill_error,
  output logic  [4:0] fill,
  output logic  [1:0] phase,
  output logic        phase_warn,
  output logic  [2:0] next_edge,      // MARK_EDGE value of the next start
  output logic        edge_wait       // no setting left for a restart, waits for the host
);

  // ---------------------------------------------------------------------------------------
  // MARK
  // ---------------------------------------------------------------------------------------

  logic mark_toggle;
  logic mark_toggle_q;
  logic [2:0] edge_step;   // 2 x word delay + rising path for the next start

  // Launched again on the 270 degree clock so the ADC side can place the transition to a
  // quarter period. Path from core_clk has 6.25 ns.
  tmr_reg #(.W(1), .INIT('0)) mark_q_reg (
    .clk(core_clk_q), .rst(core_rst), .en(1'b1), .d(mark_toggle), .q(mark_toggle_q));

  // ---------------------------------------------------------------------------------------
  // ADC SIDE
  // ---------------------------------------------------------------------------------------

  // MARK SAMPLES
  // The mark is sampled on both adc_sclk edges and the falling sample is retimed to the rising
  // edge. Every stage is three copies and voted, because one wrong sample is a mark at the wrong
  // word and fails the channel.
  logic rise_2, fall_2, rise_q_2, fall_q_2;
  logic rise_3, fall_3, rise_q_3;
  logic [2:0][1:0] fall_1_copy;

  tmr_sync #(.W(2), .STAGES(2), .INIT('0)) rise_sync (
    .clk(adc_sclk), .rst(1'b0), .d({mark_toggle, mark_toggle_q}), .q({rise_2, rise_q_2}));

  // Falling edge capture. Each copy is retimed in its own chain and voted after it, so the half
  // period to the retiming stage holds one route and no logic.
  for (genvar k = 0; k < 3; k++) begin : fall_copy
    (* async_reg = "true", keep *) logic [1:0] sample;

    (* keep *) always_ff @(negedge adc_sclk)
      sample <= {mark_toggle, mark_toggle_q};

    assign fall_1_copy[k] = sample;
  end

  tmr_sync_copies #(.W(2), .STAGES(2), .INIT('0)) fall_sync (
    .clk(adc_sclk), .rst(1'b0), .d_a(fall_1_copy[0]), .d_b(fall_1_copy[1]), .d_c(fall_1_copy[2]),
    .q({fall_2, fall_q_2}));

  tmr_reg #(.W(3), .INIT('0)) mark_3_reg (
    .clk(adc_sclk), .rst(1'b0), .en(1'b1), .d({rise_2, fall_2, rise_q_2}), .q({rise_3, fall_3, rise_q_3}));

  // A transition in the first half of the sclk period reaches both paths on the same edge.
  // Triplicated because the follower acts on them, and a wrong switch can end in a restart on
  // the wrong word.
  logic half_a, half_b;

  tmr_reg #(.W(1), .INIT('0)) half_a_reg (
    .clk(adc_sclk), .rst(1'b0), .en(rise_2 != rise_3), .d(fall_2 == rise_3), .q(half_a));

  tmr_reg #(.W(1), .INIT('0)) half_b_reg (
    .clk(adc_sclk), .rst(1'b0), .en(rise_q_2 != rise_q_3), .d(fall_q_2 == rise_q_3), .q(half_b));

  typedef enum logic [1:0] {W_IDLE, W_ARMED, W_RUN, W_FAIL} write_state_t;

  localparam logic [3:0] FOLLOW_AT = 4'd4;   // word count of a switch, the quarter is settled one earlier

  logic [2:0]  edge_sync_2;
  logic        use_fall;
  logic [1:0]  word_delay;
  logic        mark_seen;
  logic [13:0] entry [3];
  logic [13:0] entry_in;
  logic [4:0]  wptr, wptr_gray;
  logic [3:0]  mark_count;
  logic        armed;
  logic [1:0]  wstate_q;
  write_state_t wstate, wstate_next;
  logic [16:0] memory [16];   // lap bit three times, ok, fco, word
  logic [4:0]  step, step_next;     // 2 x word delay + rising path, signed, moved by the follower
  logic [4:0]  step_gray;
  logic [1:0]  quarter;
  logic        unsafe;
  logic        follow_due;
  logic        first_period;
  logic        start_warn;

  // edge setting of the next start from the core side, static while the channel trains
  tmr_sync #(.W(3), .STAGES(2), .INIT('0)) edge_sync (
    .clk(adc_sclk), .rst(1'b0), .d(edge_step), .q(edge_sync_2));

  assign use_fall  = !step[0];
  assign mark_seen = use_fall ? (fall_2 != fall_3) : (rise_2 != rise_3);

  // quarter of the last mark transition, and whether it lies within T/4 of the edge in use
  assign quarter = {half_a, half_a ~^ half_b};
  assign unsafe  = use_fall ? (quarter == 2'd1 || quarter == 2'd2) : (quarter == 2'd0 || quarter == 2'd3);

  // word pipeline for the per-channel delay of zero to two words
  always_ff @(posedge adc_sclk) begin
    entry[0] <= {adc_word_ok, adc_word_fco, adc_word};
    entry[1] <= entry[0];
    entry[2] <= entry[1];
  end

  assign entry_in = word_delay == 2'd0 ? {adc_word_ok, adc_word_fco, adc_word}
                  : (word_delay == 2'd1 ? entry[0] : entry[1]);

  // Write state and pointer are triplicated, an upset would slip every later sample
  tmr_reg #(.W(2), .INIT('0)) wstate_reg (
    .clk(adc_sclk), .rst(adc_rst), .en(1'b1), .d(2'(wstate_next)), .q(wstate_q));
  assign wstate = write_state_t'(wstate_q);

  logic [4:0] wptr_next;
  logic [3:0] mark_count_next;

  tmr_reg #(.W(5), .INIT('0)) wptr_reg (
    .clk(adc_sclk), .rst(adc_rst), .en(1'b1), .d(wptr_next), .q(wptr));

  tmr_reg #(.W(4), .INIT('0)) mark_count_reg (
    .clk(adc_sclk), .rst(adc_rst), .en(1'b1), .d(mark_count_next), .q(mark_count));

  // The step is not reset with the write side. It keeps the followed setting through a stop
  // until the core side has taken it, and it is loaded again once training ends.
  tmr_reg #(.W(5), .INIT('0)) step_reg (
    .clk(adc_sclk), .rst(1'b0), .en(1'b1), .d(step_next), .q(step));

  always_comb begin
    wstate_next     = wstate;
    wptr_next       = wptr;
    mark_count_next = mark_count;
    step_next       = step;
    case (wstate)
      W_IDLE:
        if (adc_trained) begin
          wstate_next = W_ARMED;
          step_next   = {2'b00, edge_sync_2};
        end
      W_ARMED: begin
        step_next = {2'b00, edge_sync_2};
        if (mark_seen) begin
          wstate_next     = W_RUN;
          wptr_next       = 5'd1;
          mark_count_next = 4'd1;
        end
      end
      W_RUN: begin
        wptr_next       = wptr + 5'd1;
        mark_count_next = mark_count == 4'd11 ? 4'd0 : mark_count + 4'd1;
        if (mark_seen && mark_count != 4'd0)
          wstate_next = W_FAIL;

        // Follow the drift by moving to the other edge before the mark reaches the one in use.
        // In the second half of the period the falling path sees the mark one word after the
        // rising path, so the count moves with the switch and the stream itself stays put.
        if (follow_due) begin
          if (!half_a)
            step_next = use_fall ? step + 5'd1 : step - 5'd1;
          else if (use_fall) begin
            step_next       = step - 5'd1;
            mark_count_next = FOLLOW_AT + 4'd2;
          end else begin
            step_next       = step + 5'd1;
            mark_count_next = FOLLOW_AT;
          end
        end
      end
      default: ;
    endcase
  end

  // registered a word ahead to keep the quarter test off the count path
  tmr_reg #(.W(6), .INIT('0)) follow_reg (
    .clk(adc_sclk), .rst(1'b0), .en(1'b1),
    .d({wstate == W_RUN && mark_count == FOLLOW_AT - 4'd1 && unsafe, step ^ (step >> 1)}),
    .q({follow_due, step_gray}));

  // The Gray pointer is voted before its crossing. The vote of three copies that change on the
  // same edge is glitch-free, so it changes one bit at a time like a single register.
  tmr_reg #(.W(8), .INIT('0)) write_reg (
    .clk(adc_sclk), .rst(adc_rst), .en(1'b1),
    .d({(wstate == W_IDLE || wstate == W_ARMED) ? edge_sync_2[2:1] : word_delay,
        wstate_next == W_ARMED || wstate_next == W_RUN,
        wptr_next ^ (wptr_next >> 1)}),
    .q({word_delay, armed, wptr_gray}));

  always_ff @(posedge adc_sclk or posedge adc_rst)
    if (adc_rst) begin
      first_period <= 1'b0;
      start_warn   <= 1'b0;
    end else begin
      // a start on an edge outside its safe quarters may have taken the wrong word
      if (wstate == W_ARMED && mark_seen)
        first_period <= 1'b1;
      if (wstate == W_RUN && mark_count == FOLLOW_AT) begin
        first_period <= 1'b0;
        if (first_period && follow_due)
          start_warn <= 1'b1;
      end
    end

  // The write address is the pointer before the increment, the lap bit marks the pass. The lap
  // bit is stored three times, because one wrong lap stops the channel as stale.
  always_ff @(posedge adc_sclk)
    if ((wstate == W_ARMED && mark_seen) || wstate == W_RUN)
      memory[wstate == W_RUN ? wptr[3:0] : 4'd0] <= {{3{wstate == W_RUN ? wptr[4] : 1'b0}}, entry_in};

  // ---------------------------------------------------------------------------------------
  // CORE SIDE
  // ---------------------------------------------------------------------------------------

  (* async_reg = "true" *) logic [1:0] half_sync_1, half_sync_2;
  (* async_reg = "true" *) logic [1:0] warn_sync;
  logic       armed_core;
  logic [4:0] wgray_2, step_gray_2, step_gray_3;
  logic [4:0] wbin;
  logic [2:0] step_core;

  // SYNCHRONIZERS
  // Each copy of a synchronizer samples the voted source. The Gray values move by one bit, and
  // copies that resolve the moving bit a cycle apart vote to the old or the new value, never to a
  // value between them.
  tmr_sync #(.W(1), .STAGES(2), .INIT('0)) armed_sync (
    .clk(core_clk), .rst(core_rst), .d(armed), .q(armed_core));

  tmr_sync #(.W(5), .STAGES(2), .INIT('0)) wgray_sync (
    .clk(core_clk), .rst(1'b0), .d(wptr_gray), .q(wgray_2));

  tmr_sync #(.W(5), .STAGES(2), .INIT('0)) step_gray_sync (
    .clk(core_clk), .rst(1'b0), .d(step_gray), .q(step_gray_2));

  tmr_reg #(.W(5), .INIT('0)) step_gray_reg (
    .clk(core_clk), .rst(1'b0), .en(1'b1), .d(step_gray_2), .q(step_gray_3));

  // phase monitor only
  always_ff @(posedge core_clk) begin
    half_sync_1 <= {half_a, half_b};
    half_sync_2 <= half_sync_1;
    warn_sync   <= {warn_sync[0], start_warn};
  end

  always_comb begin
    for (int i = 4; i >= 0; i--)
      wbin[i] = ^(wgray_2 >> i);
    for (int i = 2; i >= 0; i--)
      step_core[i] = ^(step_gray_2 >> i);
  end

  typedef enum logic [2:0] {C_IDLE, C_ARM, C_WAIT, C_RUN, C_DRAIN} core_state_t;

  core_state_t cstate;
  logic [4:0]  rptr;
  logic [4:0]  wait_count;
  logic        reading;
  logic        need_drop;
  logic [13:0] ahead_entry;
  logic [14:0] read_entry;
  logic        ahead_entry_lap;
  logic        ahead_lap, read_lap;
  logic        ahead_valid, read_valid;
  logic        next_written;
  logic [4:0]  fill_now;
  logic        fill_bad;
  logic        check_fill;  // from the second mark of a run, when the pipelined fill is current
  logic        stale;   // the writer stopped, so older passes of the memory would read as current
  logic [2:0]  edge_seen, edge_seen_next;
  logic [2:0]  edge_step_next;
  logic        edge_valid, edge_valid_next;
  logic        host_pending, host_pending_next;
  logic [4:0]  follow_seen;   // Gray
  logic        following;
  logic [2:0]  host_step;
  logic [2:0]  follow_step;
  logic        step_fits;

  // fill pipelined twice, both pointers move once a cycle so the difference holds
  tmr_reg #(.W(6), .INIT('0)) fill_reg (
    .clk(core_clk), .rst(1'b0), .en(1'b1),
    .d({wbin - rptr, fill_now < 5'(FILL_LOW) || fill_now > 5'(FILL_HIGH)}),
    .q({fill_now, fill_bad}));

  // CORE STATE
  core_state_t cstate_next;
  logic [4:0]  rptr_next, wait_count_next, fill_next;
  logic        mark_toggle_next, reading_next, need_drop_next, retrain_next, fill_error_next;
  logic        check_fill_next;
  logic [2:0]  cstate_q;

  tmr_reg #(.W(19), .INIT('0)) core_reg (
    .clk(core_clk), .rst(core_rst), .en(1'b1),
    .d({3'(cstate_next), rptr_next, wait_count_next, mark_toggle_next, reading_next, need_drop_next,
        retrain_next, fill_error_next, check_fill_next}),
    .q({cstate_q, rptr, wait_count, mark_toggle, reading, need_drop, retrain, fill_error, check_fill}));

  assign cstate = core_state_t'(cstate_q);

  always_comb begin
    cstate_next      = cstate;
    rptr_next        = rptr;
    wait_count_next  = wait_count;
    mark_toggle_next = mark_toggle;
    reading_next     = reading;
    need_drop_next   = need_drop;
    check_fill_next  = check_fill;
    fill_next        = fill;
    retrain_next     = 1'b0;
    fill_error_next  = 1'b0;
    if (!armed_core)
      need_drop_next = 1'b0;

    if (core_mark && cstate != C_IDLE && !(cstate == C_ARM && (hold || !armed_core)))
      mark_toggle_next = ~mark_toggle;

    if (reading)
      rptr_next = rptr + 5'd1;

    case (cstate)
      C_IDLE: begin
        rptr_next       = '0;
        reading_next    = 1'b0;
        check_fill_next = 1'b0;
        if (armed_core && !need_drop && !hold && edge_valid)
          cstate_next = C_ARM;
      end
      C_ARM:
        if (hold || !armed_core)
          cstate_next = C_IDLE;
        else if (core_mark) begin
          wait_count_next = '0;
          cstate_next     = C_WAIT;
        end
      C_WAIT: begin
        wait_count_next = wait_count + 5'd1;
        if (wait_count == 5'(READ_WAIT - 1)) begin
          reading_next = 1'b1;
          cstate_next  = C_RUN;
        end
      end
      C_DRAIN: begin
        wait_count_next = wait_count + 5'd1;
        if (wait_count == 5'd15) begin
          reading_next = 1'b0;
          cstate_next  = C_IDLE;
        end
      end
      default:
        if (core_mark) begin
          fill_next       = fill_now;
          check_fill_next = 1'b1;
          if (fill_bad && check_fill)
            fill_error_next = 1'b1;
        end
    endcase

    // Any stop restarts the channel from training. Reading goes on for one FIFO depth so
    // the words written before the stop, an FCO-flagged one among them, still come out.
    if (cstate != C_IDLE && cstate != C_DRAIN && (hold || (!armed_core && cstate != C_ARM) || (cstate == C_RUN && stale) ||
        (cstate == C_RUN && core_mark && fill_bad && check_fill))) begin
      retrain_next    = 1'b1;
      need_drop_next  = 1'b1;
      wait_count_next = '0;
      if (reading)
        cstate_next = C_DRAIN;
      else
        cstate_next = C_IDLE;
    end
  end

  // status only
  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst)
      fill <= '0;
    else
      fill <= fill_next;

  // READ PATH
  logic word_good, word_flagged, fco_gap;

  assign word_good    = read_valid && read_entry[14] == read_lap && read_entry[13] && next_written && !stale;
  assign word_flagged = read_valid && read_entry[14] == read_lap && read_entry[12];

  // The entry was written at least FILL_LOW sclk cycles earlier, so the word is stable here.
  // The read runs one entry ahead, and a word counts as good only if the writer also wrote
  // the next one. The last word before a stopped ADC clock can be torn, so it is dropped.
  // After an FCO-flagged word every sample stays flagged until the channel gives good words.
  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      ahead_entry  <= '0;
      read_entry   <= '0;
      read_lap     <= 1'b0;
      read_valid   <= 1'b0;
      next_written <= 1'b0;
      x          <= '0;
      x_ok       <= 1'b0;
      x_fco      <= 1'b0;
      fco_gap    <= 1'b0;
    end else begin
      ahead_entry  <= memory[rptr[3:0]][13:0];
      read_entry   <= {ahead_entry_lap, ahead_entry};
      read_lap     <= ahead_lap;
      read_valid   <= ahead_valid;
      next_written <= ahead_valid && ahead_entry_lap == ahead_lap;
      x_ok       <= word_good;
      x_fco      <= word_flagged || (fco_gap && !word_good);
      fco_gap    <= word_flagged || (fco_gap && !word_good);
      x          <= word_good ? read_entry[11:0] : '0;
    end

  // STALE TEST
  // The lap copies are read into three registers and voted, the pointer's lap and the read
  // flag are voted, so no single upset makes the stale test stop the channel.
  logic [2:0] ahead_laps;

  for (genvar k = 0; k < 3; k++) begin : lap_copy
    (* keep *) logic lap;

    (* keep *) always_ff @(posedge core_clk or posedge core_rst)
      if (core_rst) lap <= 1'b0;
      else          lap <= memory[rptr[3:0]][14 + k];

    assign ahead_laps[k] = lap;
  end

  tmr_vote #(.W(1)) lap_vote (.a(ahead_laps[0]), .b(ahead_laps[1]), .c(ahead_laps[2]), .y(ahead_entry_lap));

  tmr_reg #(.W(2), .INIT('0)) ahead_reg (
    .clk(core_clk), .rst(core_rst), .en(1'b1), .d({rptr[4], reading}), .q({ahead_lap, ahead_valid}));

  tmr_reg #(.W(1), .INIT('0)) stale_reg (
    .clk(core_clk), .rst(core_rst), .en(1'b1),
    .d(cstate != C_ARM && (stale || (ahead_valid && ahead_entry_lap != ahead_lap))), .q(stale));

  // EDGE OF THE NEXT START
  // A host write of MARK_EDGE, a host retrain and a hold take the register for the next start,
  // the hold because a lost ADC clock or a PLL input switch can move the phase by a whole
  // period. Any other restart uses the edge and word delay the channel has followed to, so it
  // keeps the sample index. A step outside the six settings of the word pipeline leaves the
  // channel stopped until the host writes MARK_EDGE or asks for a retrain.
  tmr_reg #(.W(8), .INIT(8'b000_001_1_1)) edge_reg (
    .clk(core_clk), .rst(core_rst), .en(1'b1),
    .d({edge_seen_next, edge_step_next, edge_valid_next, host_pending_next}),
    .q({edge_seen, edge_step, edge_valid, host_pending}));

  assign following = cstate == C_WAIT || cstate == C_RUN || cstate == C_DRAIN;
  assign host_step = {mark_edge[2:1] == 2'd3 ? 2'd2 : mark_edge[2:1], !mark_edge[0]};
  assign follow_step = step_core[2:0];
  // Step 0 to 5, taken from the Gray code to keep the voted crossing off a carry chain
  assign step_fits   = !step_gray_2[4] && !step_gray_2[3] && !(step_gray_2[2] && !step_gray_2[1]);

  always_comb begin
    edge_seen_next    = mark_edge;
    edge_step_next    = edge_step;
    edge_valid_next   = edge_valid;
    host_pending_next = host_pending && !(cstate == C_ARM && core_mark);
    if (mark_edge != edge_seen || hold || retrain_req) begin
      edge_step_next    = host_step;
      edge_valid_next   = 1'b1;
      host_pending_next = 1'b1;
    end else if (following && !host_pending && step_gray_2 == step_gray_3 && step_gray_2 != follow_seen) begin
      edge_step_next  = follow_step;
      edge_valid_next = step_fits;
    end
  end

  tmr_reg #(.W(5), .INIT('0)) follow_seen_reg (
    .clk(core_clk), .rst(1'b0), .en(step_gray_2 == step_gray_3), .d(step_gray_2), .q(follow_seen));

  assign next_edge = {edge_step[2:1], !edge_step[0]};
  assign edge_wait = !edge_valid;

  // PHASE MONITOR
  // half_a and half_b place the mark transition and its 270 degree copy in the first or
  // second half of the sclk period, which gives the quarter in Gray order.
  assign phase      = {half_sync_2[1], half_sync_2[1] ~^ half_sync_2[0]};
  assign running    = cstate == C_RUN;
  assign phase_warn = running && warn_sync[1];

endmodule

`default_nettype wire
