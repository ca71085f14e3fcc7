# Top-level R1 sweep: ADC clock phase and single-channel restarts

We ran the whole slice in Verilator (tb_top) against the model over the ADC clock phase window, with
one channel retrained twelve times in each run so that its training ends fall on all twelve tick
residues. The design review (R1) asks that the same marker sample reach the same core index on all
four channels every time. All 34 phase points pass, and each check was seen to fail on a bad input.

## Set-up

The base case is tests/cases/phase_sweep.yaml. It has one PRI of 2,000 samples from tick 14,000 and
seven lines, with a chirp in every window over 1 LSB of Gaussian noise, all four channels enabled and
ADC 1 on the selected-channel stream. Point i of `make r1-sweep` sets ADC c to 0.25 ns x ((i + 9c) mod
34), so each channel takes each of the 34 phases from 0 to 8.25 ns once, and retrains ADC i mod 4.
MARK_EDGE of each channel comes from the capture section's rule for the simulation models (K = T/8).

The capture's single-channel restart is its `retrain` input, the port the RETRAIN strobe drives.
tb_top pulses it for one cycle at each tick listed in restarts.txt, which mk/r1.mk writes into the
case folder. Two restarts share each gap between windows, and restart i is pulsed on a tick whose
residue mod 12 is i. We did not use a RETRAIN write over SPI. Its request crosses into the core
from `ctrl_clk` (50 MHz), which has five edges in every 12 ticks, so by the clock ratio a host write
can start a restart on at most five residues (not simulated).

A run with a plan checks, besides the link words, TRM pins and SPI answers of every case:

- every good capture sample `x` of every channel against the ADC sample at tick - LAT_CAPTURE,
- no phase warning on a channel that has run for more than 48 ticks,
- as many stops of `running` and training ends on each channel as restarts planned for it, all 12
  training-end residues on a channel with 12 restarts, and every channel running at the end,
- no channel stopped while its window or a transmit gate is open.

The model has no restart event and needs none, because the plan keeps every restart between the
windows and the transmit gates. A restart takes 1,007 to 1,018 ticks at every phase. The first of a
gap starts 100 ticks after the window closes, the second 220 ticks after the first ends, and it ends
about 390 ticks before the next transmit gate needs its samples. The sweep compares each point's
expected words with those of point 0.

## Results

The binaries were built from the working tree on the content of commit 89eea1d, with uncommitted
edits of other units present (calibration, sequencer, time counter, scrubber, sum decoder and SECDED
library, none in the capture or the channel FIFO). The model files were those of 89eea1d.
Commands: `make r1-sweep` (two jobs), `make r1-bad`, and `make sim-top CASE=<case>` for the two
cases in CI.

| Run | Result | Wall time |
|---|---|---|
| `make r1-sweep`, 34 points | 34 of 34 pass, 3,151 checks each, expected words equal at every point | 5 min 34 s with a rebuild of the binary; simulation 13 to 19 s a point, model 4.1 to 7.7 s a point |
| restarts in the sweep | 408, each 1,007 to 1,018 ticks from `running` low to high again, the training end 991 ticks after the stop | |
| training-end residues | all 12 on the restarted channel at every point | |
| capture samples on their index | 173,454 to 173,550 a run, none off | |
| r1_boundaries (CI), 1.0 / 1.25 / 5.0 / 5.25 ns, ADC 2 restarted | 3,151 passed, 0 failed | 6 s model, 19 s simulation |
| r1_window_ends (CI), 0.0 / 3.0 / 7.25 / 8.25 ns, ADC 0 restarted | 3,151 passed, 0 failed | 5 s model, 16 s simulation |

```
0   [0.00, 2.25, 4.50, 6.75]   ADC 0   19 s  3151 passed, 0 failed
...
33  [8.25, 2.00, 4.25, 6.50]   ADC 1   14 s  3151 passed, 0 failed
r1-sweep: 34 of 34 points pass
tb_top: restarts 0 12 0 0, training end residues 000 fff 000 000, 173550 samples on index
```

Two earlier plans led here. The first put one restart in each gap and ran 13 lines, 27 to 31 s of
simulation a point; its first 12 points passed before we stopped it, and the constant restart time
it showed let two restarts share a gap. The second put them 1,500 ticks apart and passed all 34
points, but its second restart ended 70 ticks or less before the next transmit gate opened. A
retrain 300 ticks late in that plan flagged a sample of the transmit correlation (T1 bit 7 of the
last line), so we moved both restarts earlier and added the gate check.

## Bad inputs

`make r1-bad` reruns point 5 (1.25, 3.5, 5.75, 8.0 ns, ADC 1 restarted) four ways and passes only if
each fails with its own message. It took 54 s.

| Input | Outcome |
|---|---|
| MARK_EDGE rule skewed by one quarter (`+skew_rule=1`) | fails, phase warnings on ADC 1 and ADC 3 (the two whose register value changes), link words still match |
| rule skewed by two quarters (`+skew_rule=2`) | fails, ADC 0 gives sample n + 1 at tick n + 17 from its first start, link fails at word 12 |
| a thirteenth retrain 20 ticks after the twelfth | fails, "13 restarts planned, 12 stops and 12 training ends seen", because the capture ignores a retrain inside its restart sequence |
| a restart at tick 14,850, inside the first window | fails at tick 14,854, "ADC 1 restart overlaps a transmit gate or window", and the link later at word 52 (a flagged sample) |

## Not checked

- A RETRAIN write over SPI, and restarts by a stopped ADC clock (the `adc2_stop` case covers one
  stop at one phase).
- Restarts during a window or a transmit gate. Their samples are flagged, which the model does not
  describe for a retrain, so the testbench refuses such a plan.
- K on silicon. The sweep uses the simulation models, where K = T/8; the rule boundaries (1.042,
  3.125, 5.208 and 7.292 ns) lie 0.04 to 0.13 ns from the nearest point.
- Every channel starts at all 34 phases, but each channel is restarted at only 8 or 9 of them.
- ADC clock drift, and restarts of two channels at once.
