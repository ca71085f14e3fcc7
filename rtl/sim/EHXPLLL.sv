// Simulation model of the ECP5 PLL with slew-limited phase tracking.
`timescale 1ps / 1ps
`default_nettype none
/* verilator lint_off BLKSEQ */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off MULTIDRIVEN */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off INITIALDLY */
/* verilator lint_off ZERODLY */

module EHXPLLL #(
  parameter integer CLKI_DIV = 1,
  parameter integer CLKFB_DIV = 1,
  parameter integer CLKOP_DIV = 8,
  parameter integer CLKOS_DIV = 8,
  parameter integer CLKOS2_DIV = 8,
  parameter integer CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter integer CLKOP_CPHASE = 0,
  parameter integer CLKOS_CPHASE = 0,
  parameter integer CLKOS2_CPHASE = 0,
  parameter integer CLKOS3_CPHASE = 0,
  parameter integer CLKOP_FPHASE = 0,
  parameter integer CLKOS_FPHASE = 0,
  parameter integer CLKOS2_FPHASE = 0,
  parameter integer CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter integer PLL_LOCK_MODE = 0,
  parameter integer PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED"
) (
  input  wire  CLKI,
  input  wire  CLKFB,
  input  wire  PHASESEL1,
  input  wire  PHASESEL0,
  input  wire  PHASEDIR,
  input  wire  PHASESTEP,
  input  wire  PHASELOADREG,
  input  wire  STDBY,
  input  wire  PLLWAKESYNC,
  input  wire  RST,
  input  wire  ENCLKOP,
  input  wire  ENCLKOS,
  input  wire  ENCLKOS2,
  input  wire  ENCLKOS3,
  output logic CLKOP = 1'b0,
  output logic CLKOS = 1'b0,
  output logic CLKOS2 = 1'b0,
  output logic CLKOS3 = 1'b0,
  output logic LOCK = 1'b0,
  output wire  INTLOCK,
  output wire  REFCLK,
  output wire  CLKINTFB
);

`ifndef SYNTHESIS

  // MODEL CONSTANTS
  localparam real SLEW       = 0.005;   // largest period change against the input, fraction
  localparam real EST_SLEW   = 0.00001; // largest step of the input period estimate per PFD edge
  localparam real LOCK_ERROR = 100.0;   // ps, phase error below which an edge counts as locked
  localparam int  LOCK_EDGES = 32;      // PFD edges in a row under LOCK_ERROR to assert LOCK

  localparam int FB = (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? 1 :
                      (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? 2 :
                      (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? 3 : 0;

  longint divider [4];
  longint offset  [4];
  bit     enabled [4];
  longint pfd_span;

  initial begin
    divider = '{CLKOP_DIV, CLKOS_DIV, CLKOS2_DIV, CLKOS3_DIV};
    offset  = '{8 * CLKOP_CPHASE + CLKOP_FPHASE,   8 * CLKOS_CPHASE + CLKOS_FPHASE,
                8 * CLKOS2_CPHASE + CLKOS2_FPHASE, 8 * CLKOS3_CPHASE + CLKOS3_FPHASE};
    enabled = '{CLKOP_ENABLE == "ENABLED", CLKOS_ENABLE == "ENABLED",
                CLKOS2_ENABLE == "ENABLED", CLKOS3_ENABLE == "ENABLED"};
    enabled[FB] = 1'b1;
    pfd_span = 8 * divider[FB] * CLKFB_DIV;
  end

  // INPUT EDGES
  real ref_last = 0.0;
  real ref_period = 0.0;
  real ref_estimate = 0.0;
  int  ref_edges = 0;
  int  input_count = 0;

  always @(posedge CLKI or posedge RST)
    if (RST) begin
      ref_edges   = 0;
      input_count = 0;
    end else begin
      input_count = input_count + 1;
      if (input_count >= CLKI_DIV) begin
        input_count = 0;
        if (ref_edges > 0)
          ref_period = $realtime - ref_last;
        ref_last = $realtime;
        if (ref_edges == 1)
          ref_estimate = ref_period;
        else if (ref_edges > 1 && ref_period > 0.75 * ref_estimate && ref_period < 1.25 * ref_estimate)
          ref_estimate = ref_estimate + clip((ref_period - ref_estimate) / 16.0, EST_SLEW * ref_estimate);
        ref_edges = ref_edges + 1;
      end
    end

  function automatic real clip(input real value, input real limit);
    return value > limit ? limit : (value < -limit ? -limit : value);
  endfunction

  function automatic longint next_at(input longint now, input longint first, input longint span);
    longint k;
    k = (now - first) / span;
    if (first + k * span <= now)
      k = k + 1;
    while (first + (k - 1) * span > now)
      k = k - 1;
    return first + k * span;
  endfunction

  function automatic bit level_at(input longint now, input int i);
    longint r;
    r = (now - offset[i]) % (8 * divider[i]);
    if (r < 0)
      r = r + 8 * divider[i];
    return r < 4 * divider[i];
  endfunction

  // OUTPUT GENERATION
  // Phase runs in eighths of a VCO period. Every output edge is scheduled from an absolute
  // real-valued time base, so rounding to the time step never accumulates.
  longint phase_now;
  longint phase_base;
  real    time_base;
  real    eighth;
  int     good_edges;

  task automatic drive_outputs(input longint now);
    CLKOP  <= enabled[0] && level_at(now, 0);
    CLKOS  <= enabled[1] && level_at(now, 1);
    CLKOS2 <= enabled[2] && level_at(now, 2);
    CLKOS3 <= enabled[3] && level_at(now, 3);
  endtask

  initial forever begin
    CLKOP <= 1'b0; CLKOS <= 1'b0; CLKOS2 <= 1'b0; CLKOS3 <= 1'b0;
    LOCK  <= 1'b0;
    good_edges = 0;
    wait (!RST && ref_edges >= 3);

    // acquisition: start with the feedback edge on the next expected input edge
    eighth     = ref_estimate / pfd_span;
    time_base  = ref_last + ref_estimate;
    phase_base = offset[FB];
    phase_now  = phase_base;
    #(time_base - $realtime);
    drive_outputs(phase_now);

    while (!RST) begin
      longint next_event;
      real    event_time;
      bit     pfd_event;

      next_event = next_at(phase_now, offset[FB], pfd_span);
      for (int i = 0; i < 4; i++) begin
        longint rise, fall;
        rise = next_at(phase_now, offset[i], 8 * divider[i]);
        fall = next_at(phase_now, offset[i] + 4 * divider[i], 8 * divider[i]);
        if (rise < next_event) next_event = rise;
        if (fall < next_event) next_event = fall;
      end
      event_time = time_base + (next_event - phase_base) * eighth;
      if (event_time > $realtime)
        #(event_time - $realtime);
      phase_now = next_event;
      drive_outputs(phase_now);

      pfd_event = ((phase_now - offset[FB]) % pfd_span) == 0;
      if (pfd_event) begin
        real error, since, correction;
        since = event_time - ref_last;
        if (since > 2.0 * ref_estimate) begin
          // input lost: hold frequency, drop LOCK
          error      = 0.0;
          good_edges = 0;
          LOCK      <= 1'b0;
        end else begin
          error = since - $rtoi(since / ref_estimate + 0.5) * ref_estimate;
          if (error < 0.0 ? -error < LOCK_ERROR : error < LOCK_ERROR)
            good_edges = good_edges + 1;
          else
            good_edges = 0;
          if (error > ref_estimate / 4.0 || error < -ref_estimate / 4.0)
            LOCK <= 1'b0;
          else if (good_edges >= LOCK_EDGES)
            LOCK <= 1'b1;
        end
        // positive error means the feedback edge is late, so the next period is shortened
        correction = clip(error, SLEW * ref_estimate);
        eighth     = (ref_estimate - correction) / pfd_span;
        time_base  = event_time;
        phase_base = phase_now;
      end
    end
  end

  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = FB == 0 ? CLKOP : FB == 1 ? CLKOS : FB == 2 ? CLKOS2 : CLKOS3;

`endif

endmodule

`default_nettype wire
