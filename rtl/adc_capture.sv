// One ADC channel: lane delay training, 4:1 gearing, word alignment and the FCO check.
`default_nettype none

module adc_capture #(
  parameter int HALF_BIT_TAPS = 42,  // 1.04 ns at 25 ps a tap
  parameter int LOST_CYCLES   = 32   // core_clk cycles without a toggle before the clock is lost
) (
  // PINS
  input  wire             fco_pin,
  input  wire       [2:0] data_pin,

  // EDGE CLOCKING
  input  wire             adc_eclk,
  input  wire             adc_sclk,
  output logic            eclk_stop,
  output logic            cdiv_rst,
  output logic            cdiv_align,

  // CORE CONTROL (core_clk)
  input  wire             core_clk,
  input  wire             core_rst,
  input  wire             retrain,
  input  wire  [2:0][7:0] lane_trim,     // LANE_TRIM, signed taps per data lane, static while trained
  output logic            lost,
  output logic            fco_error,     // one pulse per failed FCO check or training

  // SAMPLES (adc_sclk)
  output logic            adc_rst,
  output logic     [11:0] word,
  output logic            word_ok,
  output logic            word_fco,
  output logic            trained,
  output logic      [6:0] tap_centre,
  output logic      [1:0] slip
);

  localparam logic [3:0] FRAME = 4'b1100;

  // ---------------------------------------------------------------------------------------
  // CORE SIDE: CLOCK WATCH AND RESTART SEQUENCE
  // ---------------------------------------------------------------------------------------

  // alive toggle, free running so it needs no reset
  /* verilator lint_off PROCASSINIT */
  logic [2:0] alive_count = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge adc_sclk)
    alive_count <= alive_count + 3'd1;

  (* async_reg = "true" *) logic [2:0] alive_sync;
  logic       fail_sync;
  logic       fail_seen;
  logic       adc_fail;
  logic       gear_rst;

  typedef enum logic [2:0] {C_LOST, C_STOP, C_RESET, C_RELEASE, C_START, C_RUN} core_state_t;

  typedef struct packed {
    core_state_t state;
    logic [5:0]  step;
    logic [5:0]  quiet;
    logic [6:0]  seen_alive;
    logic        full_restart;
    logic        eclk_stop;
    logic        cdiv_rst;
    logic        gear_rst;
  } core_t;

  localparam core_t CORE_INIT = {C_LOST, 6'd0, 6'd0, 7'd0, 1'b1, 1'b0, 1'b1, 1'b1};

  core_t       core, core_next;
  core_state_t core_state;

  // The restart sequence and the pins it drives are triplicated with voted feedback, because an
  // upset of any of them restarts the channel or drops samples. The alive samples stay single: an
  // upset adds or hides one toggle, and the quiet count stays far below LOST_CYCLES. An upset of
  // fail_seen or fco_error changes only the FCO error count.
  tmr_reg #(.W($bits(core_t)), .INIT(CORE_INIT)) u_core (
    .clk (core_clk), .rst (core_rst), .en (1'b1), .d (core_next), .q (core)
  );

  tmr_sync #(.W(1)) u_fail_sync (.clk (core_clk), .rst (core_rst), .d (adc_fail), .q (fail_sync));

  assign core_state = core.state;
  assign eclk_stop  = core.eclk_stop;
  assign cdiv_rst   = core.cdiv_rst;
  assign gear_rst   = core.gear_rst;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      alive_sync <= '0;
      fail_seen  <= 1'b0;
      fco_error  <= 1'b0;
    end else begin
      alive_sync <= {alive_sync[1:0], alive_count[2]};
      fail_seen  <= fail_sync;
      fco_error  <= fail_sync && !fail_seen;
    end

  // After a clock loss the ECLK is stopped while the CLKDIVF and the gearboxes are reset, so
  // the divider restarts cleanly, and the loss watch is masked because SCLK stops too. A
  // retrain resets only the gearboxes, because this adc_sclk may be feeding the holdover
  // divider and must not stop.
  always_comb begin
    core_next = core;

    if (alive_sync[2] != alive_sync[1] || (core.full_restart && core.state != C_RUN && core.state != C_LOST))
      core_next.quiet = '0;
    else if (core.quiet != 6'(LOST_CYCLES))
      core_next.quiet = core.quiet + 6'd1;

    // The step count is read only from C_STOP to C_START, so it rests at zero in C_LOST and C_RUN.
    // That keeps the loss and failure tests out of its logic.
    core_next.step = core.step + 6'd1;

    case (core.state)
      C_LOST: begin
        core_next.step      = '0;
        core_next.eclk_stop = 1'b0;
        core_next.cdiv_rst  = 1'b0;
        core_next.gear_rst  = 1'b0;
        if (core.quiet == 6'(LOST_CYCLES))
          core_next.seen_alive = '0;
        else if (core.seen_alive != '1)
          core_next.seen_alive = core.seen_alive + 7'd1;
        if (core.seen_alive == '1) begin
          core_next.full_restart = 1'b1;
          core_next.state        = C_STOP;
        end
      end
      C_STOP: begin
        core_next.eclk_stop = core.full_restart;
        if (core.step == 6'd8) begin
          core_next.step  = '0;
          core_next.state = C_RESET;
        end
      end
      C_RESET: begin
        core_next.cdiv_rst = core.full_restart;
        core_next.gear_rst = 1'b1;
        if (core.step == 6'd8) begin
          core_next.step  = '0;
          core_next.state = C_RELEASE;
        end
      end
      C_RELEASE: begin
        core_next.cdiv_rst = 1'b0;
        core_next.gear_rst = 1'b0;
        if (core.step == 6'd8) begin
          core_next.step  = '0;
          core_next.state = C_START;
        end
      end
      C_START: begin
        core_next.eclk_stop = 1'b0;
        if (core.step == 6'd16)
          core_next.state = C_RUN;
      end
      default: begin
        core_next.step = '0;
        if (core.quiet == 6'(LOST_CYCLES)) begin
          core_next.seen_alive = '0;
          core_next.state      = C_LOST;
        end else if (retrain || fail_sync) begin
          core_next.full_restart = 1'b0;
          core_next.state        = C_STOP;
        end
      end
    endcase
  end

  assign lost = core_state == C_LOST;

  logic adc_arst;
  assign adc_arst = core_state != C_RUN;

  // Two stages keep the six flip-flops of this asynchronous clear in one logic tile. With nine,
  // the placer put the ninth across the die, and its clear arrived after a core_clk period.
  reset_sync #(.STAGES(2)) adc_reset (.clk(adc_sclk), .arst(adc_arst), .rst(adc_rst));

  // ---------------------------------------------------------------------------------------
  // LANES
  // ---------------------------------------------------------------------------------------

  logic       delay_loadn;
  logic [3:0] delay_move;
  logic [3:0] delay_dir;
  logic       iddr_align;
  logic [3:0] lane_in;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] delay_limit;  // the tap count is kept here instead
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0] lane_delayed;
  logic [3:0][3:0] lane_bits;

  assign lane_in = {fco_pin, data_pin};

  for (genvar l = 0; l < 4; l++) begin : lane
    logic q0, q1, q2, q3;

    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
      .A         (lane_in[l]),
      .LOADN     (delay_loadn),
      .MOVE      (delay_move[l]),
      .DIRECTION (delay_dir[l]),
      .Z         (lane_delayed[l]),
      .CFLAG     (delay_limit[l])
    );

    IDDRX2F gearbox (
      .D       (lane_delayed[l]),
      .SCLK    (adc_sclk),
      .ECLK    (adc_eclk),
      .RST     (gear_rst),
      .ALIGNWD (iddr_align),
      .Q0      (q0),
      .Q1      (q1),
      .Q2      (q2),
      .Q3      (q3)
    );

    // Q0 is the first bit in time
    always_ff @(posedge adc_sclk)
      lane_bits[l] <= {q0, q1, q2, q3};
  end

  logic [3:0] frame;
  assign frame = lane_bits[3];

  // ---------------------------------------------------------------------------------------
  // TRAINING (adc_sclk)
  // ---------------------------------------------------------------------------------------

  typedef enum logic [2:0] {T_LOAD, T_SWEEP, T_MOVE, T_ALIGN, T_DONE, T_FAIL} train_state_t;

  train_state_t state, state_next;
  logic [6:0]   centre, centre_next;
  logic         centre_load;
  logic [1:0]   slip_next;
  logic         slip_load;

  // Alignment state outlasts the samples in flight, so it is triplicated
  logic [2:0] state_q;
  tmr_reg #(.W(3), .INIT(3'(T_LOAD))) state_reg (
    .clk(adc_sclk), .rst(adc_rst), .en(1'b1), .d(3'(state_next)), .q(state_q));
  assign state = train_state_t'(state_q);

  tmr_reg #(.W(7), .INIT('0)) centre_reg (
    .clk(adc_sclk), .rst(adc_rst), .en(centre_load), .d(centre_next), .q(centre));

  tmr_reg #(.W(2), .INIT('0)) slip_reg (
    .clk(adc_sclk), .rst(adc_rst), .en(slip_load), .d(slip_next), .q(slip));

  logic [4:0] timer;
  logic [6:0] sweep_tap;
  logic [3:0] reference;
  logic       differs;
  logic [3:0][6:0] tap_now;
  logic [3:0][6:0] tap_goal;
  logic [3:0][6:0] tap_sum;
  logic            at_goal;
  logic [3:0] attempts;
  logic [1:0] pulse;

  // lane targets: the centre plus the register trim, clamped to the line
  // The trims come from the register file in the core domain. They are sampled while the delay
  // lines load, at the start of every training, so they hold still through the moves, and the goal
  // arithmetic reads only local registers and can stay near the pins.
  logic [2:0][7:0] trim_q;

  always_ff @(posedge adc_sclk or posedge adc_rst) begin
    if (adc_rst)              trim_q <= '0;
    else if (state == T_LOAD) trim_q <= lane_trim;
  end

  for (genvar l = 0; l < 4; l++) begin : goal
    logic signed [8:0] sum;
    if (l == 3) begin : fco_lane
      assign sum = $signed({2'b0, centre});
    end else begin : data_lane
      assign sum = $signed({2'b0, centre}) + $signed({trim_q[l][7], trim_q[l]});
    end
    assign tap_sum[l] = sum < 0 ? 7'd0 : (sum > 9'sd127 ? 7'd127 : sum[6:0]);
  end

  // goals and the compare are registered, the move steps below wait for them
  always_ff @(posedge adc_sclk) begin
    tap_goal <= tap_sum;
    at_goal  <= tap_now == tap_goal;
  end

  assign differs = timer >= 5'd8 && sweep_tap != '0 && frame != reference;

  always_comb begin
    state_next  = state;
    centre_next = centre;
    centre_load = 1'b0;
    slip_next   = slip + 2'd1;
    slip_load   = 1'b0;
    case (state)
      T_LOAD:
        if (timer == 5'd31)
          state_next = T_SWEEP;
      T_SWEEP:
        if (differs || (timer >= 5'd8 && sweep_tap == '0 && timer != 5'd8 && frame != reference)) begin
          // the sampling edge sits on an FCO transition at this tap, so centre half a bit away
          centre_next = sweep_tap >= 7'(HALF_BIT_TAPS) ? sweep_tap - 7'(HALF_BIT_TAPS)
                                                       : sweep_tap + 7'(HALF_BIT_TAPS);
          centre_load = 1'b1;
          state_next  = T_MOVE;
        end else if (timer == 5'd15 && sweep_tap == '1)
          state_next = T_FAIL;
      T_MOVE:
        if (at_goal && timer == 5'd31)
          state_next = T_ALIGN;
      T_ALIGN:
        if (attempts == 4'd12)
          state_next = T_FAIL;
        else if (timer == 5'd16 && frame == FRAME && !slip[1])
          state_next = T_DONE;
        else if (timer == 5'd16 && frame != FRAME)
          slip_load = 1'b1;
      T_DONE:
        if (frame != FRAME)
          state_next = T_FAIL;
      default: ;
    endcase
  end

  // ALIGNMENT PINS
  // The delay load and both word-align pulses are voted, because an upset of them while trained
  // reloads the lane delays or slips the word, and the channel must retrain. An upset of a move
  // pulse shifts one lane by a single tap, well inside the half-bit margin.
  logic delay_loadn_next, iddr_align_next, cdiv_align_next;

  always_comb begin
    delay_loadn_next = state == T_LOAD ? timer >= 5'd4 : delay_loadn;
    iddr_align_next  = pulse[0] && state == T_ALIGN && !cdiv_align;
    cdiv_align_next  = pulse == '0 ? 1'b0 : cdiv_align;
    if (state == T_ALIGN && timer == 5'd16 && frame == FRAME && slip[1])
      cdiv_align_next = 1'b1;
  end

  tmr_reg #(.W(3)) align_reg (
    .clk(adc_sclk), .rst(adc_rst), .en(1'b1),
    .d({delay_loadn_next, iddr_align_next, cdiv_align_next}), .q({delay_loadn, iddr_align, cdiv_align}));

  always_ff @(posedge adc_sclk or posedge adc_rst)
    if (adc_rst) begin
      timer       <= '0;
      sweep_tap   <= '0;
      reference   <= '0;
      tap_now     <= '0;
      attempts    <= '0;
      pulse       <= '0;
      delay_move  <= '0;
      delay_dir   <= '0;
    end else begin
      timer      <= timer + 5'd1;
      delay_move <= '0;
      pulse      <= pulse >> 1;

      case (state)
        T_LOAD: begin
          tap_now <= '0;
          if (timer == 5'd31)
            timer <= '0;
        end

        // sweep all lanes together until the captured FCO word changes
        T_SWEEP: begin
          if (timer == 5'd8 && sweep_tap == '0)
            reference <= frame;
          if (timer == 5'd15) begin
            timer       <= '0;
            sweep_tap   <= sweep_tap + 7'd1;
            delay_move  <= '1;
            delay_dir   <= '0;
            for (int l = 0; l < 4; l++)
              tap_now[l] <= tap_now[l] + 7'd1;
          end
          if (state_next == T_MOVE)
            timer <= '0;
        end

        // one tap every four cycles per lane towards its goal
        T_MOVE: begin
          if (timer[1:0] == 2'd2)
            for (int l = 0; l < 4; l++)
              if (tap_now[l] != tap_goal[l]) begin
                delay_move[l] <= 1'b1;
                delay_dir[l]  <= tap_now[l] > tap_goal[l];
              end
          if (timer[1:0] == 2'd3)
            for (int l = 0; l < 4; l++)
              if (tap_now[l] != tap_goal[l])
                tap_now[l] <= tap_now[l] > tap_goal[l] ? tap_now[l] - 7'd1 : tap_now[l] + 7'd1;
          if (!at_goal)
            timer[4:2] <= '0;
          if (state_next == T_ALIGN)
            timer <= '0;
        end

        // slip the gearboxes one bit until the FCO reads 1100, then keep the CLKDIVF in the
        // half where the slip count is 0 or 1
        T_ALIGN:
          if (timer == 5'd16) begin
            timer    <= '0;
            attempts <= attempts + 4'd1;
            if (frame != FRAME || slip[1])
              pulse <= 2'b11;
          end

        default:
          timer <= '0;
      endcase
    end

  // SAMPLE WORD
  // The failure flag is voted, because a raised flag restarts the channel. The others are loaded
  // every cycle, and the FIFO reads trained only before it arms.
  always_ff @(posedge adc_sclk or posedge adc_rst)
    if (adc_rst) begin
      word     <= '0;
      word_ok  <= 1'b0;
      word_fco <= 1'b0;
      trained  <= 1'b0;
    end else begin
      word     <= {lane_bits[0], lane_bits[1], lane_bits[2]};
      word_ok  <= state == T_DONE && frame == FRAME;
      word_fco <= state == T_DONE && frame != FRAME;
      trained  <= state == T_DONE && frame == FRAME;
    end

  tmr_reg #(.W(1)) fail_reg (
    .clk(adc_sclk), .rst(adc_rst), .en(state == T_FAIL), .d(1'b1), .q(adc_fail));

  assign tap_centre = centre;

endmodule

`default_nettype wire
