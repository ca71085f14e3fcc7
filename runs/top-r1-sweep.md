# Top-level R1 sweep: ADC clock phase and single-channel restarts

We ran the whole slice in Verilator (tb_top) against the model over the ADC clock phase window, with
one channel retrained twelve times in each run so that its training ends fall on all twelve tick
residues. The design review (R1) asks that the same marker sample reach the same core index on all
four channels every time. All 34 phase points pass, and each check was seen to fail on a bad input.
A CI case restarts a channel by RETRAIN writes over SPI with the same checks.

## Set-up

The base case is tests/cases/phase_sweep.yaml. It has one PRI of 2,000 samples from tick 14,000 and
seven lines, with a chirp in every window over 1 LSB of Gaussian noise, all four channels enabled and
ADC 1 on the selected-channel stream. Point i of `make r1-sweep` sets ADC c to 0.25 ns x ((i + 9c) mod
34), so each channel takes each of the 34 phases from 0 to 8.25 ns once, and retrains ADC i mod 4.
MARK_EDGE of each channel comes from the capture section's rule for the simulation models (K = T/8).

The capture's single-channel restart is its `retrain` input, the port the RETRAIN strobe drives.
tb_top pulses it for one cycle at each tick listed in restarts.txt, which mk/r1.mk writes into the
case folder. Two restarts share each gap between windows, and restart i is pulsed on a tick whose
residue mod 12 is i.

A run with a plan checks, besides the link words, TRM pins and SPI answers of every case:

- every good capture sample `x` of every channel against the ADC sample at tick - LAT_CAPTURE,
- no phase warning on a channel that has run for more than 48 ticks,
- as many stops of `running` and training ends on each channel as restarts planned for it, all 12
  training-end residues on a channel with 12 pulsed restarts, and every channel running at the end,
- no sample lost to a restart among the inputs that the decimator reads for a window or a transmit
  gate of its channel,
- for a restart by the host, a stop no earlier than 880 ticks after the start of its frame.

The model has no restart event and needs none, because the plan keeps every restart clear of the
windows and the transmit gates. A restart takes 1,007 to 1,018 ticks at every phase. The first of a
gap starts 100 ticks after the window closes, the second 220 ticks after the first ends, and it ends
about 390 ticks before the next transmit gate needs its samples. The sweep compares each point's
expected words with those of point 0.

## Overlap check

The first version compared `running` with the TRM pins in the same tick. Two delays were missing from
that test. Sample n leaves the capture in tick n + 17 (capture section, LAT_CAPTURE), and output m of
the decimator reads inputs 2m + p - 30 to 2m + p (DDC section, Arithmetic). A gate whose pins are high
from tick g0 to g1 therefore needs good samples from g0 - 30 to g1. A restart that stopped a channel
just after a window closed, or had it running again just before a gate opened, failed only as a link
word mismatch.

tb_top now takes a sample as lost when `x_ok` is low in tick n + LAT_CAPTURE after the channel's first
good sample, and fails a run in which a lost sample lies in g0 - 30 to g1 of any gate of its channel.
We use `x_ok` rather than `running` because the two do not bound the same samples. In these runs
`running` fell 4 ticks after the retrain pulse while `x_ok` stayed high for another 9 ticks, and
`running` rose 3 ticks before the first good sample, so a test on `running` shifted by LAT_CAPTURE
would miss 3 samples at the end of every restart. The span g0 - 30 to g1 covers both HALF settings.
HALF = 0 reads g0 - 30 to g1 - 1 and HALF = 1 reads g0 - 29 to g1, so the test can flag one sample
that the channel does not read, but never misses one.

Each plan below has one restart of ADC 1 at the phases of point 5 (1.25, 3.5, 5.75 and 8.0 ns). A
restart ends on a mark, so its last lost sample is 9 mod 12. To put it one tick from a gate we moved
the schedule start by 2 to 8 ticks, and for a window opening we set RANGE_DELAY to 1,500 so that a
restart fits between the transmit gate and the window. The "before" column is the testbench of the
previous version on the same plan. The cases were made from phase_sweep.yaml with the start and
RANGE_DELAY changed and are not kept.

| Plan | Lost samples | Inputs read for the gate | Before | After | Link words |
|---|---|---|---|---|---|
| pulse 15,198 | 15,194 to 16,197 | window, to 15,199 | no overlap reported | overlap, sample 15,194 | fail at word 400 |
| pulse 15,203 | 15,199 to 16,209 | window, to 15,199 | not run | overlap, sample 15,199 | pass (HALF = 0 reads to 15,198) |
| pulse 15,204 | 15,200 to 16,209 | window, to 15,199 | not run | pass | pass |
| pulse 16,972 | 16,968 to 17,973 | transmit, from 17,970 | no overlap reported | overlap, sample 17,973 | fail at word 856 |
| start 14,002, pulse 16,972 | 16,968 to 17,973 | transmit, from 17,972 | no overlap reported | overlap, sample 17,973 | fail at word 856 |
| start 14,004, pulse 16,972 | 16,968 to 17,973 | transmit, from 17,974 | not run | pass | pass |
| RANGE_DELAY 1,500, start 14,006, pulse 15,976 | 15,972 to 16,977 | window, from 16,976 | no overlap reported | overlap, sample 16,977 | fail at word 12 |
| RANGE_DELAY 1,500, start 14,008, pulse 15,976 | 15,972 to 16,977 | window, from 16,978 | not run | pass | pass |

Every plan just inside an edge is now reported as an overlap, and every plan just outside passes.
In these plans the link words never failed without the new check failing as well. The pulses at 15,198 and 16,972 at the base schedule were added
to `make r1-bad`.

## Restarts by the host

tests/cases/r1_host_retrain.yaml has the phases 2.0, 4.25, 6.5 and 7.5 ns and restarts ADC 3 with
twelve RETRAIN writes (address 0x01C2), two in each gap between windows, whose frames start on all
twelve residues mod 12. mk/r1.mk writes the plan from the model's spi.txt. It lists the start tick of
every RETRAIN write whose answer, carried by the next frame, is accepted, with the word `host`. tb_top
pulses nothing for such a line and checks the restart as it does a pulsed one. The model answers the
write and leaves the channel alone, because the restart falls between the gates.

The stops came 887 to 889 ticks after the frame start, inside the 880 to 1,000 ticks that the model
allows the request. Training ended on residues 2, 4, 7, 9 and 11. These are all that a host write can
reach, because `ctrl_clk` (50 MHz) has five edges in every 12 ticks. The lost samples kept at least 320
ticks from the window before them and 313 ticks from the inputs of the next transmit gate, which
leaves about 200 ticks if the request took the longest crossing the model allows.

```
tb_top: ADC 3 stopped at tick 15528, trained at 16519 (residue 7), running at 16536, samples 15519 to 16521 lost
tb_top: restarts 0 0 0 12, training end residues 000 000 000 a94, 173535 samples on index
```

## Results

The binaries were built from the working tree on commit c9075ab, with uncommitted edits of the
sequencer present (none in the capture, the channel FIFO or the host port). Commands: `make r1-sweep`
(two jobs), `make r1-bad`, and `make sim-top CASE=<case>` for the three cases in CI, each with
TOP_BUILD, TOP_CASE_DIR and R1_BUILD set to a private build folder.

| Run | Result | Wall time |
|---|---|---|
| `make r1-sweep`, 34 points | 34 of 34 pass, 3,151 checks each, expected words equal at every point | 7 min 11 s with the model runs, simulation 15 to 26 s a point |
| restarts in the sweep | 408, each 1,007 to 1,018 ticks from `running` low to high again, lost samples at least 96 ticks after a window and 405 ticks before the next gate's inputs | |
| capture samples on their index | 173,454 to 173,550 a run, none off | |
| r1_boundaries (CI), 1.0 / 1.25 / 5.0 / 5.25 ns, ADC 2 restarted | 3,151 passed, 0 failed, residues fff | 20 s simulation, 26 s with the model |
| r1_window_ends (CI), 0.0 / 3.0 / 7.25 / 8.25 ns, ADC 0 restarted | 3,151 passed, 0 failed, residues fff | 21 s simulation, 28 s with the model |
| r1_host_retrain (CI), 2.0 / 4.25 / 6.5 / 7.5 ns, ADC 3 restarted over SPI | 3,162 passed, 0 failed, 12 restarts, residues a94 | 22 s simulation, 7 s model |
| `make r1-bad`, six bad inputs | each fails with its own message | 72 s |

```
0   [0.00, 2.25, 4.50, 6.75]   ADC 0   18 s  3151 passed, 0 failed
...
33  [8.25, 2.00, 4.25, 6.50]   ADC 1   15 s  3151 passed, 0 failed
r1-sweep: 34 of 34 points pass
```

Two earlier plans led to the pulsed one. The first put one restart in each gap and ran 13 lines, 27
to 31 s of simulation a point, and the constant restart time it showed let two restarts share a gap.
The second put them 1,500 ticks apart, but its second restart ended 70 ticks or less before the next
transmit gate opened. A retrain 300 ticks late in that plan flagged a sample of the transmit
correlation (T1 bit 7 of the last line), so we moved both restarts earlier and added the gate check.

## Bad inputs

`make r1-bad` reruns point 5 (1.25, 3.5, 5.75, 8.0 ns, ADC 1 restarted) six ways and passes only if
each fails with its own message.

| Input | Outcome |
|---|---|
| MARK_EDGE rule skewed by one quarter (`+skew_rule=1`) | fails, phase warning on ADC 1 at tick 1,188 |
| rule skewed by two quarters (`+skew_rule=2`) | fails, ADC 0 gives 000 at tick 1,143 where sample 1,126 is ffe |
| a thirteenth retrain 20 ticks after the twelfth | fails, "13 restarts planned, 12 stops and 12 training ends seen", because the capture ignores a retrain inside its restart sequence |
| a restart at tick 14,850, inside the first window | fails at tick 14,863, sample 14,846 lost with the window open |
| a single restart at tick 15,198 | fails at tick 15,211, sample 15,194 lost, read by the window that closed at 15,199 |
| a single restart at tick 16,972 | fails at tick 18,000, sample 17,973 lost, read by the transmit gate from 18,000 |

The host plan was checked by hand on three bad inputs in the build folder. With every frame tick of
the plan moved 100 ticks late the run fails with "ADC 3 stopped 788 ticks after its RETRAIN frame",
with a thirteenth host line it fails with "13 restarts planned, 12 stops", and a case without a
RETRAIN write (r1_boundaries named as a host case) stops make with "no accepted RETRAIN write".

## Not checked

- Restarts by a stopped ADC clock (the `adc2_stop` case covers one stop at one phase).
- Restarts during a window or a transmit gate. Their samples are flagged, which the model does not
  describe for a retrain, so the testbench refuses such a plan.
- K on silicon. The sweep uses the simulation models, where K = T/8; the rule boundaries (1.042,
  3.125, 5.208 and 7.292 ns) lie 0.04 to 0.13 ns from the nearest point.
- Every channel starts at all 34 phases, but each channel is restarted at only 8 or 9 of them.
- The host case runs at one set of phases and restarts one channel. The `ctrl_clk` to `core_clk`
  phase is fixed by the PLL models, so only the spread from the frame residue (887 to 889 ticks) is
  seen, not the full 880 to 1,000 ticks the model allows.
- `make coverage` runs r1_host_retrain without its plan, because its plan rule is here and the
  coverage rule writes plans only for cases with a pulsed channel. The writes still happen there, but
  only the link words are checked.
- HALF = 1 near a gate edge, ADC clock drift, and restarts of two channels at once.
