# Capture following an ADC phase drift

Working tree of the drift follower on commit d2dbdc2. Every run below was made on that tree, except the
"before" column, which is the RTL of d2dbdc2 itself.

## Cause

`drift_long` (20 and 10 ppm, 8.8 and 4.4 ns over the run) failed at link word 12:

    link_rx: FAIL word 12: expected 82f013f658 got 81f009f609 mask ffffffffff

The write side checks that every mark arrives on word count 0. When a channel's phase drifted until
the mark transition crossed the sampling edge of its MARK_EDGE path, the mark was seen one word early
or late, the write side stopped and the channel retrained. The restart used the unchanged MARK_EDGE,
which no longer fitted the phase, so entry 0 was a frame one index away and the samples after it
carried no flag.

## Fix

The write side now switches the mark path to the other adc_sclk edge when the phase monitor puts the
mark transition in a quarter next to the edge in use, and moves its word count by one when the switch
is made in the second half of the period. The FIFO pointers and the word pipeline are not touched. The
core side keeps the followed edge for the channel's own restarts (fill error, FCO error, missed mark),
while a MARK_EDGE write, a RETRAIN and a hold take the register. PHASE_MON shows the edge of the next
start. The rule and its limits are in doc/spec/capture.rst, Following a drift.

## Results

| Run | Before | After |
|---|---|---|
| `make sim-top CASE=drift_long` | fails at link word 12 | 2,215 words, 2,258 passed, 0 failed |
| `make sim-top CASE=drift_restart` (new) | not run | 2,215 words, 2,258 passed, 0 failed |
| `make -j2 sim-ci` | 13 of 13 (drift_long outside CI) | 15 of 15 with drift_long and drift_restart |
| `make unit-capture` | pass (no drift step) | pass, drift step 2, 2, 1, 1 edge steps out and back, 0 index errors |
| `make unit-capture-full`, `make unit-capture-icarus` | pass | pass |
| `make ooc-capture`, seed 1 | adc_sclk 168.5, core_clk 211.0 MHz | adc_sclk 172.5, core_clk 167.5 MHz |
| `make ooc-capture`, seed 2 | not run | adc_sclk 178.8, core_clk 168.5 MHz |
| LUT4 / CCU2C / FF / DPR16X4 | 386 / 109 / 406 / 4 | 455 / 102 / 477 / 4 |
| Packed LUT positions (TRELLIS_COMB) | 746 | 801 |

The worst core_clk path on seed 1 starts at the `retrain_req` input of the out-of-context wrapper and
passes the hold test and the core-side state logic on the way to the edge register, eight LUT levels.

`make unit-capture-range` (`+follow_range`) drifts each channel from 16 start phases at 1,000 ppm until the fill check stops it, and
fails unless the stop comes within 0.2 ns past the end of the range:

    follow range: phase 0.25 ns, MARK_EDGE 5, drift earlier, stopped at -17.76 ns (moved -18.01 ns)
    follow range: phase 0.75 ns, MARK_EDGE 5, drift   later, stopped at 15.76 ns (moved 15.01 ns)
    follow range: phase 1.25 ns, MARK_EDGE 2, drift earlier, stopped at -9.46 ns (moved -10.71 ns)
    follow range: phase 7.75 ns, MARK_EDGE 3, drift   later, stopped at 24.06 ns (moved 16.31 ns)
    follow range: done, 0 errors

Every start with MARK_EDGE 5 stopped at -17.76 and 15.76 ns and every start with 2 or 3 at -9.46 and
24.06 ns, one mark period of drift past the limits the fill rule gives (-17.71, 15.63, -9.38 and
23.96 ns).

## Bad inputs

drift_restart fails when the restarts are taken from the register, as the channels did before:

    link_rx: FAIL word 898: expected 82ff761297 got 81ff3612c9 mask ffffffffff

The drift step of `make unit-capture` fails on three copies of chan_fifo with a planted defect: the
follower disabled (channels stop, 3,869 errors, and `make unit-capture-range` fails at all 32 stops, for
example `chan 1 from 2.25 ns stopped at -1.10 ns, range ends at -9.38 ns`), the count left unmoved at a second-half switch (stops,
33,872 errors), and restarts taken from the register (phase warnings and 4,603 errors). The first of
these behaves as the RTL of d2dbdc2. The unit testbench does not compile against that RTL itself,
because it counts the follower's steps. `+skew_rule=1` and `+skew_rule=2` still fail. The scenario
tests of the followed range fail on the model of d2dbdc2 (14 of 31).

## Not checked

The follower ran only with the simulation models, where flip-flops have no setup window and K = T/8,
so the margin of T/4 less the drift per mark is not checked against the device. No top-level case
drifts a channel to the end of the followed range, and `make upset-walk` does not upset the new
triplicated registers.
