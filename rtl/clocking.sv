// PLLs, reference holdover, edge clocks and domain resets of the slice.
`default_nettype none
/* verilator lint_off DECLFILENAME */

module bf_clocking #(
  parameter int HOLD_CHAN  = 2,
  parameter int WALK_WAIT  = 480,   // adc_sclk cycles between holdover divider steps (4 us)
  parameter int SETTLE     = 480    // adc_sclk cycles after a switch before clocks count as settled
) (
  input  wire        ref_clk,
  input  wire        rst_n,

  // ADC EDGE CLOCKS
  input  wire  [3:0] adc_dco,
  input  wire  [3:0] adc_eclk_stop,
  input  wire  [3:0] adc_cdiv_rst,
  input  wire  [3:0] adc_cdiv_align,
  output wire  [3:0] adc_eclk,
  output wire  [3:0] adc_sclk,

  // LINK EDGE CLOCK SOURCE (PLL A CLKOP, synced per bank in link_phy)
  output wire        link_pll_clk,

  // CORE AND CONTROL
  output wire        core_clk,
  output wire        core_clk_q,    // core_clk delayed by 270 degrees
  output wire        core_rst,
  output wire        ctrl_clk,
  output wire        ctrl_rst,

  // STATUS (core_clk)
  input  wire        hold_lost,     // capture of HOLD_CHAN has declared its clock lost
  output logic       holdover,
  output logic       clk_unsettled,
  output logic       pll_lock
);

  // EDGE CLOCKS PER ADC
  // CLKDIV0 of a side takes only ECLK0 and CLKDIV1 only ECLK1. nextpnr hands out a bank's ECLKs in
  // the name order of their users and ignores site attributes on the syncs and dividers, so the
  // pairing is forced: ADC 1 passes the left edge-clock bridge, whose sync nextpnr puts on ECLK1,
  // and the link gearing of each right bank is ordered around its ADC (see bf_top). The result is
  // ADC 0 on bank 7 ECLK0, ADC 1 on bank 6 ECLK1, ADC 2 on bank 2 ECLK1 and ADC 3 on bank 3 ECLK0.
  wire [3:0] sync_in;

  assign sync_in[0] = adc_dco[0];
  assign sync_in[2] = adc_dco[2];
  assign sync_in[3] = adc_dco[3];

  ECLKBRIDGECS bridge1 (.CLK0(adc_dco[1]), .CLK1(adc_dco[1]), .SEL(1'b0), .ECSOUT(sync_in[1]));

  for (genvar c = 0; c < 4; c++) begin : adc
    ECLKSYNCB eclksync (
      .ECLKI (sync_in[c]),
      .STOP  (adc_eclk_stop[c]),
      .ECLKO (adc_eclk[c])
    );

    CLKDIVF #(.DIV("2.0")) clkdiv (
      .CLKI    (adc_eclk[c]),
      .RST     (adc_cdiv_rst[c]),
      .ALIGNWD (adc_cdiv_align[c]),
      .CDIVX   (adc_sclk[c])
    );
  end

  // REFERENCE SELECT
  wire hold_clk_sclk = adc_sclk[HOLD_CHAN];
  wire pll_in;
  logic use_hold;
  logic hold_out;

  // A LUT selects the PLL input: nextpnr has no route from a DCSC output to a PLL CLKI. The select
  // changes only while both inputs are low, so the LUT gives no runt pulse, except at a reset of the
  // holdover domain, which comes after its clock has stopped.
  (* keep *)
  logic pll_in_mux;

  assign pll_in_mux = use_hold ? hold_out : ref_clk;
  assign pll_in     = pll_in_mux;

  /* verilator lint_off PINCONNECTEMPTY */

  // PLL A: 10 MHz x 72 = 720 MHz VCO, CLKOP /3 link edge clock, CLKOS /6 core_clk (feedback),
  // CLKOS2 /6 at 270 degrees for the mark phase monitor
  wire pll_a_op, pll_a_os, pll_a_os2, pll_a_lock;

  (* BEL = "X125/Y4/EHXPLL_UR" *)
  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (12),
    .FEEDBK_PATH   ("INT_OS"),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOP_DIV     (3),
    .CLKOP_CPHASE  (2),
    .CLKOP_FPHASE  (0),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS_DIV     (6),
    .CLKOS_CPHASE  (5),
    .CLKOS_FPHASE  (0),
    .CLKOS2_ENABLE ("ENABLED"),
    .CLKOS2_DIV    (6),
    .CLKOS2_CPHASE (9),
    .CLKOS2_FPHASE (4)
  ) pll_a (
    .CLKI (pll_in), .CLKFB (1'b0), .RST (1'b0), .STDBY (1'b0),
    .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0), .PHASESTEP (1'b0),
    .PHASELOADREG (1'b0), .PLLWAKESYNC (1'b0),
    .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
    .CLKOP (pll_a_op), .CLKOS (pll_a_os), .CLKOS2 (pll_a_os2), .CLKOS3 (),
    .LOCK (pll_a_lock), .INTLOCK (), .REFCLK (), .CLKINTFB ()
  );

  assign core_clk   = pll_a_os;
  assign core_clk_q = pll_a_os2;

  // PLL B: 10 MHz x 60 = 600 MHz VCO, CLKOP /12 ctrl_clk
  wire pll_b_op, pll_b_lock;

  EHXPLLL #(
    .CLKI_DIV     (1),
    .CLKFB_DIV    (5),
    .FEEDBK_PATH  ("INT_OP"),
    .CLKOP_ENABLE ("ENABLED"),
    .CLKOP_DIV    (12),
    .CLKOP_CPHASE (11),
    .CLKOP_FPHASE (0)
  ) pll_b (
    .CLKI (pll_in), .CLKFB (1'b0), .RST (1'b0), .STDBY (1'b0),
    .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0), .PHASESTEP (1'b0),
    .PHASELOADREG (1'b0), .PLLWAKESYNC (1'b0),
    .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
    .CLKOP (pll_b_op), .CLKOS (), .CLKOS2 (), .CLKOS3 (),
    .LOCK (pll_b_lock), .INTLOCK (), .REFCLK (), .CLKINTFB ()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  assign ctrl_clk = pll_b_op;

  assign link_pll_clk = pll_a_op;

  // DOMAIN RESETS
  // Each domain leaves reset once after its PLL first locks. A later loss of LOCK is only
  // reported, because resetting the triplicated core would lose the schedule. The lock flags are
  // kept three times, because an upset flag would reset its whole domain, and each copy is set
  // again on the next edge while its PLL stays locked.
  logic [2:0] core_lock_seen, ctrl_lock_seen;

  for (genvar k = 0; k < 3; k++) begin : lock_copy
    (* async_reg = "true", keep *) logic [1:0] core_sync;
    (* async_reg = "true", keep *) logic [1:0] ctrl_sync;
    (* keep *) logic core_seen;
    (* keep *) logic ctrl_seen;

    (* keep *) always_ff @(posedge core_clk or negedge rst_n)
      if (!rst_n) begin
        core_sync <= '0;
        core_seen <= 1'b0;
      end else begin
        core_sync <= {core_sync[0], pll_a_lock};
        if (core_sync[1])
          core_seen <= 1'b1;
      end

    (* keep *) always_ff @(posedge ctrl_clk or negedge rst_n)
      if (!rst_n) begin
        ctrl_sync <= '0;
        ctrl_seen <= 1'b0;
      end else begin
        ctrl_sync <= {ctrl_sync[0], pll_b_lock};
        if (ctrl_sync[1])
          ctrl_seen <= 1'b1;
      end

    assign core_lock_seen[k] = core_seen;
    assign ctrl_lock_seen[k] = ctrl_seen;
  end

  logic core_locked, ctrl_locked;

  tmr_vote #(.W(1)) core_lock_vote (
    .a(core_lock_seen[0]), .b(core_lock_seen[1]), .c(core_lock_seen[2]), .y(core_locked)
  );
  tmr_vote #(.W(1)) ctrl_lock_vote (
    .a(ctrl_lock_seen[0]), .b(ctrl_lock_seen[1]), .c(ctrl_lock_seen[2]), .y(ctrl_locked)
  );

  // The core reset reaches about 24,000 flip-flops, so it takes a global line instead of fabric
  // routing.
  wire core_rst_sync;

  reset_sync core_reset (.clk(core_clk), .arst(!core_locked), .rst(core_rst_sync));

  DCCA core_reset_buffer (.CLKI(core_rst_sync), .CE(1'b1), .CLKO(core_rst));
  reset_sync ctrl_reset (.clk(ctrl_clk), .arst(!ctrl_locked), .rst(ctrl_rst));

  // HOLDOVER (adc_sclk of HOLD_CHAN)
  // The domain is held in reset while its channel is lost. Its state then returns the PLL input
  // to the reference, which a stopped holdover clock could otherwise keep for good. The loss flag
  // is registered first, because a glitch of its decode would switch the PLL input.
  logic hold_gone;
  logic hold_rst;

  tmr_reg #(.W(1), .INIT(1'b1)) hold_gone_reg (
    .clk(core_clk), .rst(core_rst), .en(1'b1), .d(hold_lost), .q(hold_gone));

  reset_sync #(.STAGES(2)) hold_reset (.clk(hold_clk_sclk), .arst(!rst_n || hold_gone), .rst(hold_rst));

  localparam int LOSS_CYCLES = 24;  // two reference periods without an edge
  localparam int GOOD_EDGES  = 16;  // reference periods in a row before the walk starts
  localparam logic [3:0] ALIGNED = 4'd1;  // divider count when an aligned edge is detected
  localparam logic [3:0] QUIET   = 4'd8;  // divider count where both inputs are low

  typedef enum logic [1:0] {H_REF, H_HOLD, H_WALK} hold_state_t;

  logic        ref_now, ref_last;
  logic        ref_rise;
  logic [3:0]  divide;
  logic [4:0]  since_edge;
  logic        ref_present;
  logic [4:0]  good_count;
  logic [9:0]  wait_count;
  logic [1:0]  aligned_count;
  logic [3:0]  offset;
  logic        step_later, step_earlier;
  logic        unsettled_adc;
  hold_state_t hold_state;
  logic [1:0]  hold_state_q;

  logic [3:0]  divide_next;
  logic        hold_out_next;
  logic [4:0]  since_edge_next;
  logic        ref_present_next;
  logic [4:0]  good_count_next;
  logic [9:0]  wait_count_next;
  logic [1:0]  aligned_count_next;
  logic        step_later_next, step_earlier_next;
  logic        use_hold_next;
  logic        unsettled_next;
  hold_state_t hold_state_next;

  // The whole holdover state is voted. One upset could otherwise switch the PLL input or raise
  // the unsettled status, and either holds and retrains every channel.
  tmr_sync #(.W(1), .STAGES(2), .INIT('0)) ref_sync (
    .clk(hold_clk_sclk), .rst(hold_rst), .d(ref_clk), .q(ref_now));

  tmr_reg #(.W(1), .INIT('0)) ref_last_reg (
    .clk(hold_clk_sclk), .rst(hold_rst), .en(1'b1), .d(ref_now), .q(ref_last));

  // Only an input switch makes the clocks unsettled, so the domain leaves reset settled. A hold
  // channel clock that starts late would otherwise stop every channel for the settling time.
  localparam logic [33:0] HOLD_INIT = {4'd0, 1'b0, 5'd0, 1'b0, 5'd0, 10'h3FF, 2'd0, 1'b0, 1'b0, 1'b0,
                                       1'b0, 2'(H_REF)};

  tmr_reg #(.W(34), .INIT(HOLD_INIT)) hold_reg (
    .clk(hold_clk_sclk), .rst(hold_rst), .en(1'b1),
    .d({divide_next, hold_out_next, since_edge_next, ref_present_next, good_count_next, wait_count_next,
        aligned_count_next, step_later_next, step_earlier_next, use_hold_next, unsettled_next,
        2'(hold_state_next)}),
    .q({divide, hold_out, since_edge, ref_present, good_count, wait_count,
        aligned_count, step_later, step_earlier, use_hold, unsettled_adc,
        hold_state_q}));

  assign hold_state = hold_state_t'(hold_state_q);

  assign ref_rise = ref_now && !ref_last;

  // PLL PHASE WITHOUT THE REFERENCE
  // After a reset without the reference the divider takes its phase from core_phase, which counts
  // core_clk from the last reference edge and so carries the phase that the PLLs held. It stops
  // doing so at the first reference edge, so that only a reset without the reference changes the
  // divider. Without it the divider starts from its reset count and steps the PLL input by up to
  // half a reference period.
  logic blind, wave_now, wave_last, wave_rise;
  logic core_wave;

  tmr_reg #(.W(1), .INIT(1'b1)) blind_reg (
    .clk(hold_clk_sclk), .rst(hold_rst), .en(ref_rise), .d(1'b0), .q(blind));

  tmr_sync #(.W(1), .STAGES(2), .INIT('0)) wave_sync (
    .clk(hold_clk_sclk), .rst(hold_rst), .d(core_wave), .q(wave_now));

  tmr_reg #(.W(1), .INIT('0)) wave_last_reg (
    .clk(hold_clk_sclk), .rst(hold_rst), .en(1'b1), .d(wave_now), .q(wave_last));

  assign wave_rise = wave_now && !wave_last;

  always_comb
    if (hold_state == H_REF && (ref_rise || (blind && wave_rise)))
      divide_next = ALIGNED + 4'd1;
    else if (divide == QUIET && step_later)
      divide_next = QUIET;
    else if (divide == QUIET && step_earlier)
      divide_next = QUIET + 4'd2;
    else
      divide_next = (divide == 4'd11) ? 4'd0 : divide + 4'd1;
  assign offset   = (divide >= ALIGNED) ? divide - ALIGNED : divide + 4'd12 - ALIGNED;

  always_comb begin
    hold_out_next      = divide_next < 4'd6;
    since_edge_next    = since_edge;
    good_count_next    = good_count;
    wait_count_next    = wait_count;
    aligned_count_next = aligned_count;
    step_later_next    = step_later;
    step_earlier_next  = step_earlier;
    use_hold_next      = use_hold;
    hold_state_next    = hold_state;

    // reference watch
    if (ref_rise)
      since_edge_next = '0;
    else if (since_edge != 5'(LOSS_CYCLES))
      since_edge_next = since_edge + 5'd1;
    ref_present_next = since_edge != 5'(LOSS_CYCLES);

    if (ref_rise)
      good_count_next = (since_edge >= 5'd10 && since_edge <= 5'd12)
                        ? (good_count == 5'(GOOD_EDGES) ? good_count : good_count + 5'd1) : '0;
    else if (since_edge == 5'(LOSS_CYCLES))
      good_count_next = '0;

    // divider, one step of one adc_sclk period at a time while walking
    if (divide == QUIET) begin
      step_later_next   = 1'b0;
      step_earlier_next = 1'b0;
    end

    if (wait_count != '1)
      wait_count_next = wait_count + 10'd1;
    unsettled_next = wait_count < 10'(SETTLE) || hold_state == H_WALK;

    case (hold_state)
      H_REF:
        if (!ref_present && divide == QUIET) begin
          use_hold_next   = 1'b1;
          wait_count_next = '0;
          hold_state_next = H_HOLD;
        end
      H_HOLD:
        if (good_count == 5'(GOOD_EDGES)) begin
          aligned_count_next = '0;
          hold_state_next    = H_WALK;
        end
      default: begin
        if (!ref_present)
          hold_state_next = H_HOLD;
        else if (ref_rise) begin
          if (offset == 4'd0) begin
            if (aligned_count != 2'd2)
              aligned_count_next = aligned_count + 2'd1;
          end else begin
            aligned_count_next = '0;
            if (wait_count >= 10'(WALK_WAIT) && !step_later && !step_earlier) begin
              step_later_next   = offset <= 4'd6;
              step_earlier_next = offset > 4'd6;
              wait_count_next   = '0;
            end
          end
        end else if (aligned_count == 2'd2 && wait_count >= 10'(WALK_WAIT) && divide == QUIET) begin
          use_hold_next   = 1'b0;
          wait_count_next = '0;
          hold_state_next = H_REF;
        end
      end
    endcase
  end

  // CORE STATUS
  // An upset that raised the unsettled status for one tick would hold and retrain every channel,
  // so the status is taken by three synchronizers and voted. Each channel registers the vote.
  logic unsettled_core;

  tmr_sync #(.W(3), .INIT(3'b010)) core_status (
    .clk (core_clk), .rst (core_rst),
    .d   ({use_hold, unsettled_adc, pll_a_lock}),
    .q   ({holdover, unsettled_core, pll_lock})
  );

  // CORE PHASE OF THE REFERENCE
  // core_wave rises on the core_clk edge that comes with the next reference edge and runs on while
  // the reference is missing. A locked PLL puts a core_clk edge on each reference edge, and the
  // synchronizer takes the edge one cycle after it, so the phase starts at 3. Which of two cycles
  // takes the edge is not timed, so the divider can start one ADC period off.
  localparam logic [3:0] PHASE_AT_EDGE = 4'd3;  // core_phase in the cycle after the edge is seen

  logic       ref_core, ref_core_last, ref_core_rise;
  logic [3:0] core_phase, core_phase_next;

  tmr_sync #(.W(1), .STAGES(2), .INIT('0)) ref_core_sync (
    .clk(core_clk), .rst(core_rst), .d(ref_clk), .q(ref_core));

  assign ref_core_rise   = ref_core && !ref_core_last;
  assign core_phase_next = ref_core_rise ? PHASE_AT_EDGE : (core_phase == 4'd11 ? 4'd0 : core_phase + 4'd1);

  tmr_reg #(.W(6), .INIT('0)) phase_reg (
    .clk(core_clk), .rst(core_rst), .en(1'b1),
    .d({ref_core, core_phase_next, core_phase_next < 4'd6}), .q({ref_core_last, core_phase, core_wave}));

  // REALIGNMENT AFTER A HOLDOVER RESET
  // A hold channel lost in holdover moves the PLL input to the reference, which may be missing, so
  // the PLLs slew or run without input. The channels are held until PLL A has been locked for
  // LOCK_WAIT cycles, because the holdover domain in reset can raise no unsettled flag.
  localparam logic [9:0] LOCK_WAIT = 10'h3FF;  // 8.5 us

  logic       pll_free, pll_free_next;
  logic [9:0] lock_count, lock_count_next;
  logic       hold_reset_switch;

  assign hold_reset_switch = hold_lost && holdover;

  always_comb begin
    pll_free_next   = pll_free;
    lock_count_next = lock_count;
    if (!pll_lock || hold_reset_switch)
      lock_count_next = '0;
    else if (lock_count != LOCK_WAIT)
      lock_count_next = lock_count + 10'd1;
    if (hold_reset_switch)
      pll_free_next = 1'b1;
    else if (lock_count == LOCK_WAIT)
      pll_free_next = 1'b0;
  end

  tmr_reg #(.W(11), .INIT({1'b0, LOCK_WAIT})) realign_reg (
    .clk(core_clk), .rst(core_rst), .en(1'b1),
    .d({pll_free_next, lock_count_next}), .q({pll_free, lock_count}));

  // The holdover part drops with the loss itself instead of after the holdover reset and the
  // synchronizers.
  assign clk_unsettled = (unsettled_core && !hold_lost) || pll_free;

endmodule

`default_nettype wire
