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
  input  wire   [2:0] mark_edge,      // MARK_EDGE register, taken at each start
  input  wire         hold,           // channel lost or clocks unsettled
  output logic        retrain,
  output logic [11:0] x,
  output logic        x_ok,
  output logic        x_fco,
  output logic        running,
  output logic        fill_error,
  output logic  [4:0] fill,
  output logic  [1:0] phase,
  output logic        phase_warn
);

  // ---------------------------------------------------------------------------------------
  // MARK
  // ---------------------------------------------------------------------------------------

  logic mark_toggle;
  logic mark_toggle_q;

  // Launched again on the 270 degree clock so the ADC side can place the transition to a
  // quarter period. Path from core_clk has 6.25 ns.
  always_ff @(posedge core_clk_q or posedge core_rst)
    if (core_rst)
      mark_toggle_q <= 1'b0;
    else
      mark_toggle_q <= mark_toggle;

  // ---------------------------------------------------------------------------------------
  // ADC SIDE
  // ---------------------------------------------------------------------------------------

  // mark sampled on both adc_sclk edges, the falling sample retimed to the rising edge
  (* async_reg = "true" *) logic rise_1, fall_1, rise_q_1, fall_q_1;
  logic fall_1r, fall_q_1r;
  logic rise_2, fall_2, rise_q_2, fall_q_2;
  logic rise_3, fall_3, rise_q_3;

  always_ff @(negedge adc_sclk) begin
    fall_1   <= mark_toggle;
    fall_q_1 <= mark_toggle_q;
  end

  always_ff @(posedge adc_sclk) begin
    rise_1    <= mark_toggle;
    rise_q_1  <= mark_toggle_q;
    fall_1r   <= fall_1;
    fall_q_1r <= fall_q_1;
    rise_2    <= rise_1;
    fall_2    <= fall_1r;
    rise_q_2  <= rise_q_1;
    fall_q_2  <= fall_q_1r;
    rise_3    <= rise_2;
    fall_3    <= fall_2;
    rise_q_3  <= rise_q_2;
  end

  // A transition in the first half of the sclk period reaches both paths on the same edge
  logic half_a, half_b;

  always_ff @(posedge adc_sclk) begin
    if (rise_2 != rise_3)
      half_a <= fall_2 == rise_3;
    if (rise_q_2 != rise_q_3)
      half_b <= fall_q_2 == rise_q_3;
  end

  typedef enum logic [1:0] {W_IDLE, W_ARMED, W_RUN, W_FAIL} write_state_t;

  logic [2:0]  edge_sync_1, edge_sync_2;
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
  logic [14:0] memory [16];

  always_ff @(posedge adc_sclk) begin
    edge_sync_1 <= mark_edge;
    edge_sync_2 <= edge_sync_1;
  end

  assign mark_seen = use_fall ? (fall_2 != fall_3) : (rise_2 != rise_3);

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

  always_comb begin
    wstate_next     = wstate;
    wptr_next       = wptr;
    mark_count_next = mark_count;
    case (wstate)
      W_IDLE:
        if (adc_trained)
          wstate_next = W_ARMED;
      W_ARMED:
        if (mark_seen) begin
          wstate_next     = W_RUN;
          wptr_next       = 5'd1;
          mark_count_next = 4'd1;
        end
      W_RUN: begin
        wptr_next       = wptr + 5'd1;
        mark_count_next = mark_count == 4'd11 ? 4'd0 : mark_count + 4'd1;
        if (mark_seen && mark_count != 4'd0)
          wstate_next = W_FAIL;
      end
      default: ;
    endcase
  end

  always_ff @(posedge adc_sclk or posedge adc_rst)
    if (adc_rst) begin
      use_fall   <= 1'b0;
      word_delay <= '0;
      armed      <= 1'b0;
      wptr_gray  <= '0;
    end else begin
      if (wstate == W_IDLE) begin
        use_fall   <= edge_sync_2[0];
        word_delay <= edge_sync_2[2:1] == 2'd3 ? 2'd2 : edge_sync_2[2:1];
      end
      armed     <= wstate_next == W_ARMED || wstate_next == W_RUN;
      wptr_gray <= wptr_next ^ (wptr_next >> 1);
    end

  // The write address is the pointer before the increment, the lap bit marks the pass
  always_ff @(posedge adc_sclk)
    if ((wstate == W_ARMED && mark_seen) || wstate == W_RUN)
      memory[wstate == W_RUN ? wptr[3:0] : 4'd0] <= {wstate == W_RUN ? wptr[4] : 1'b0, entry_in};

  // ---------------------------------------------------------------------------------------
  // CORE SIDE
  // ---------------------------------------------------------------------------------------

  (* async_reg = "true" *) logic [1:0] armed_sync;
  (* async_reg = "true" *) logic [4:0] wgray_1, wgray_2;
  (* async_reg = "true" *) logic [1:0] half_sync_1, half_sync_2;
  logic [4:0] wbin;

  always_ff @(posedge core_clk) begin
    wgray_1     <= wptr_gray;
    wgray_2     <= wgray_1;
    half_sync_1 <= {half_a, half_b};
    half_sync_2 <= half_sync_1;
  end

  always_comb
    for (int i = 4; i >= 0; i--)
      wbin[i] = ^(wgray_2 >> i);

  typedef enum logic [2:0] {C_IDLE, C_ARM, C_WAIT, C_RUN, C_DRAIN} core_state_t;

  core_state_t cstate;
  logic [4:0]  rptr;
  logic [4:0]  wait_count;
  logic        reading;
  logic        need_drop;
  logic        falling_edge;
  logic [14:0] ahead_entry, read_entry;
  logic        ahead_lap, read_lap;
  logic        ahead_valid, read_valid;
  logic        next_written;
  logic [4:0]  fill_now;
  logic        fill_bad;
  logic        check_fill;  // from the second mark of a run, when the pipelined fill is current
  logic        stale;   // the writer stopped, so older passes of the memory would read as current

  // fill pipelined twice, both pointers move once a cycle so the difference holds
  always_ff @(posedge core_clk) begin
    fill_now <= wbin - rptr;
    fill_bad <= fill_now < 5'(FILL_LOW) || fill_now > 5'(FILL_HIGH);
  end

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      armed_sync   <= '0;
      mark_toggle  <= 1'b0;
      rptr         <= '0;
      wait_count   <= '0;
      reading      <= 1'b0;
      need_drop    <= 1'b0;
      retrain      <= 1'b0;
      fill_error   <= 1'b0;
      fill         <= '0;
      falling_edge <= 1'b0;
      check_fill   <= 1'b0;
      cstate       <= C_IDLE;
    end else begin
      armed_sync <= {armed_sync[0], armed};
      retrain    <= 1'b0;
      fill_error <= 1'b0;
      if (!armed_sync[1])
        need_drop <= 1'b0;

      if (core_mark && cstate != C_IDLE && !(cstate == C_ARM && (hold || !armed_sync[1])))
        mark_toggle <= ~mark_toggle;

      if (reading)
        rptr <= rptr + 5'd1;

      case (cstate)
        C_IDLE: begin
          rptr       <= '0;
          reading    <= 1'b0;
          check_fill <= 1'b0;
          if (armed_sync[1] && !need_drop && !hold)
            cstate <= C_ARM;
        end
        C_ARM:
          if (hold || !armed_sync[1])
            cstate <= C_IDLE;
          else if (core_mark) begin
            wait_count   <= '0;
            falling_edge <= mark_edge[0];
            cstate       <= C_WAIT;
          end
        C_WAIT: begin
          wait_count <= wait_count + 5'd1;
          if (wait_count == 5'(READ_WAIT - 1)) begin
            reading <= 1'b1;
            cstate  <= C_RUN;
          end
        end
        C_DRAIN: begin
          wait_count <= wait_count + 5'd1;
          if (wait_count == 5'd15) begin
            reading <= 1'b0;
            cstate  <= C_IDLE;
          end
        end
        default:
          if (core_mark) begin
            fill       <= fill_now;
            check_fill <= 1'b1;
            if (fill_bad && check_fill)
              fill_error <= 1'b1;
          end
      endcase

      // Any stop restarts the channel from training. Reading goes on for one FIFO depth so
      // the words written before the stop, an FCO-flagged one among them, still come out.
      if (cstate != C_IDLE && cstate != C_DRAIN && (hold || (!armed_sync[1] && cstate != C_ARM) || (cstate == C_RUN && stale) ||
          (cstate == C_RUN && core_mark && fill_bad && check_fill))) begin
        retrain    <= 1'b1;
        need_drop  <= 1'b1;
        wait_count <= '0;
        if (reading)
          cstate <= C_DRAIN;
        else
          cstate <= C_IDLE;
      end
    end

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
      ahead_lap    <= 1'b0;
      ahead_valid  <= 1'b0;
      read_entry   <= '0;
      read_lap     <= 1'b0;
      read_valid   <= 1'b0;
      next_written <= 1'b0;
      stale        <= 1'b0;
      x          <= '0;
      x_ok       <= 1'b0;
      x_fco      <= 1'b0;
      fco_gap    <= 1'b0;
    end else begin
      ahead_entry  <= memory[rptr[3:0]];
      ahead_lap    <= rptr[4];
      ahead_valid  <= reading;
      read_entry   <= ahead_entry;
      read_lap     <= ahead_lap;
      read_valid   <= ahead_valid;
      next_written <= ahead_valid && ahead_entry[14] == ahead_lap;
      if (cstate == C_ARM)
        stale <= 1'b0;
      else if (ahead_valid && ahead_entry[14] != ahead_lap)
        stale <= 1'b1;
      x_ok       <= word_good;
      x_fco      <= word_flagged || (fco_gap && !word_good);
      fco_gap    <= word_flagged || (fco_gap && !word_good);
      x          <= word_good ? read_entry[11:0] : '0;
    end

  // PHASE MONITOR
  // half_a and half_b place the mark transition and its 270 degree copy in the first or
  // second half of the sclk period, which gives the quarter in Gray order.
  assign phase      = {half_sync_2[1], half_sync_2[1] ~^ half_sync_2[0]};
  assign running    = cstate == C_RUN;
  assign phase_warn = running && (falling_edge ? (phase == 2'd1 || phase == 2'd2)
                                               : (phase == 2'd0 || phase == 2'd3));

endmodule

`default_nettype wire
