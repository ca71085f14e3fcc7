# Top-level runs of the cases outside CI

We ran the four top-level cases that CI does not run against the model, with the Verilator binary
of build/top/obj/tb_top as it stood (no rebuild was needed). Two of them, `ref_drop` and
`adc2_stop`, are new scenario files. Each run was

```
make sim-top CASE=<case>        # model run, then tb_top in build/cases/<case>
```

| Case | Model | Simulation | Result |
|---|---|---|---|
| phase_sweep | 4.4 s | 14 s | 2258 passed, 0 failed |
| stagger | 10.5 s | 16 s | 73971 passed, 0 failed |
| ref_drop | 14.3 s | 6 s (stops at the first mismatch) | fails at link word 1020 |
| adc2_stop | 3.8 s | 8 s | 2258 passed, 0 failed, but the lost mask it should check is masked |

## Phase sweep and stagger

Both pass as written. The `phase_sweep` description says the testbench repeats the case over the
phase period with restarts, but tb_top has no such loop and runs the single point of `phase_ns`.
We ran four more points from copies of the scenario under build/cases/sweep_src/ (0.75 to 6.75,
1.25 to 7.25, 1.75 to 7.75 and 8.0, 0.0, 2.0, 4.0 ns), and each gave 2258 passed, 0 failed in 17 s.
These points sample the phase window in 0.5 ns steps across the four channels, which is still
neither the 0.25 ns sweep nor a restart.

## Reference drop

The reference stops at tick 22900, inside pulse 2's windows (ticks 22800 to 23200), and returns at
tick 142900. The model expects 38 lines at the full PRF with their headers and time tags unchanged,
T1 = 0x3 on lines 1 to 30 and 0x2 elsewhere (no 1PPS is given, so time stays unconfirmed and the
counter is never stepped).

```
link_rx: FAIL word 1020: expected 80f365fad0 got 85f365fad0 mask ffffffffff
```

Word 1020 is composite sample 61 of line 2 (tick 22922). The payload agrees and the RTL has set the
sample flag (bit 34, with parity bit 32). The cause is the channel FIFO hold. On the switch to
holdover `clocking` raises `clk_unsettled` for 4 us, and `bf_chan` passes `lost || clk_unsettled` to
`chan_fifo` as `hold`, which stops every channel until the next mark after it drops. This follows
the capture section (Holdover). The +trace output shows channel 0's `y_ok` samples missing for
m = 11464 to 11983 (ticks 22928 to 23966) and again for m = 71552 to 72067 (ticks 143104 to 144134)
after the reference returns. The model's capture stand-in flags samples only for clock stops, ADC
resets and FCO errors, so it expects clean samples there. Lines 2 and 32 are the only lines touched.

With the sample words and trailer words T2 and up of lines 2 and 32 masked (a scratch copy of the
expected file in build/cases/ref_drop_relaxed2/), the run gives 17042 passed, 0 failed in 29 s. So
the line count, the headers, T0 and T1 agree everywhere else. In the RTL the hold sets no T0 lost bit
and no T1 bit, which leaves the per-sample flags as its only sign.

The reference-lost flag is OR-ed at the framer input, as the framer section states, and so it lands
one line late. Line 1 (sampled before the loss) is flagged, while lines 31 and 32 (sampled during
it) are not. This does not agree with the sequencer section (Reference outage), which says every
line holding a sample taken before the counter is confirmed again is flagged. Model and RTL agree
with each other, so the testbench does not see it.

## ADC 2 clock stop

ADC 2's clock stops from tick 27000 to 27100, inside pulse 2's windows. The case passes, but the
compare mask of a line that meets a lost clock leaves out T0 and T1, so the pass does not check the
lost mask. A scratch copy of the expected file (build/cases/adc2_stop_lostcheck/) that compares T0
bits 31 to 12 and T1 bits 5 to 0 of that line also passes, with T0 = 0x5a1f4000 (lost = 0x4, channel 2
alone). The same copy expecting lost = 0xC fails as it should:

```
link_rx: FAIL word 1298: expected c35a1fc000 got c35a1f4000 mask fc000ff000
```

## Not checked

* The composite and channel 2 samples of the stopped line, which the mask leaves out.
* A phase sweep with restarts, and the time step after a holdover with a 1PPS during the outage.
* Holdover while ADC 2 itself is lost, which the capture section lists as not proven.
