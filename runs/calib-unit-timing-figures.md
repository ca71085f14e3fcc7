# Calibration unit: testbench, out-of-context timing and gain steps

We ran the calibration unit alone: the model tests and the model-driven unit testbench (Verilator and
Icarus), a planted fault, nextpnr out of context at a 160 MHz aim, and the gain-step check on the DDC
and calibration models. All commands ran from the repository root.

```
make lint-calib unit-calib unit-calib-icarus unit-calib-mutant
make ooc-calib                                   # seed 1
make ooc-calib CALIB_SEED=2 CALIB_BUILD=build/calib/seed2
make fig-gain
```

## Results

```
12 passed in 0.16s                                        (model tests)
check: PASS, 11 corrections, 80 trailer words, 5 flag sets compared      (Verilator and Icarus)
unit-calib-mutant: check: FAIL on tone words of pulses 0, 3 and 7 (one LSB each)
clk: 147.5 MHz (core 120 MHz, aim 160 MHz: not met)       seed 2: 137.1 MHz, same path
LUT4 3224 (row/4 2400), FF 3065, EBR 6 (row/4 4, specification 6), MULT 6 (row/4 6)
ooc-calib: LUT4 3224 over 2400
gain steps 1 to 20 dB over 40 pulses: raw spread 19.00 dB, calibrated 0.009 dB (limit 0.2 dB),
  double-precision twin 0.009 dB, 40 corrections for 40 pulses, first pulse after each step included
```

The unit testbench also checks that no control output is unknown after reset, which only Icarus can
see. The planted fault moves the tone rounding preset from 2^9 to 2^8. The gain check was also run
once with the correction forced to 1.0 and failed with a 19.0 dB spread, as it should.

## Timing and area closure

The first version closed at 118 MHz and used 3,931 LUT4. Each step below was one synthesis and
place-and-route at seed 1, and the unit testbench passed after each.

| Step | Change | LUT4 | Fmax | Worst path after the step |
|---|---|---|---|---|
| 1 | first version | 3,931 | 118.0 MHz | event start check into the voted tracker |
| 2 | registered start check and offset stage, rounding folded into the accumulator preset, serial normalization | 3,640 | 128.5 MHz | voted step counter into the operand multiplexer |
| 3 | step decodes registered one step ahead | 3,249 | 129.1 MHz | 11-bit window compare into the tracker |
| 4 | window compares as sign tests against start + N | 3,314 | 141.3 MHz | divider feed compare |
| 5 | feed counter, shared phase-swapped operands, empty tone as one zero sample | 3,235 | 142.6 MHz | 32-bit zero compare on the offset |
| 6 | compare stage between offsets and flags | 3,245 | 145.0 MHz | divider round and negate |
| 7 | divider negation in its own cycle | 3,224 | 147.5 MHz | tone table SECDED decoder |

Steps 2 and 3 also removed the eight parallel rounding adders and the two barrel shifters of the first
divider, and step 5 the add-or-subtract select behind the multipliers.

The worst path is now inside the library decoder, from the raw-word register through the syndrome and
the `known` compare to the registered `double` flag (6.8 ns, mostly routing). It needs a pipelined
decoder or a cheaper `known` term in `rtl/lib/secded.sv` to reach 160 MHz.

## Not met or not checked

- LUT4 3,224 against 2,400 for a quarter of the requirement row. The largest parts are the two divider
  lanes (about 220 LUT4 each), the six 41-bit accumulators and three 35-bit product sums, the
  triplicated trackers with their voters, the four 32-bit offset subtracts and the two SECDED decoders.
- 160 MHz aim not met (147.5 MHz); the 120 MHz core clock is met.
- The unit testbench has no reset in mid-traffic and no upset injection through the `tmr_reg` and
  `ram_tdp` hooks yet.

## Slimming and timing closure for the whole-slice placement

The whole slice did not legalise (runs/pnr-first.md) and calibration missed the 160 MHz aim, so the
unit was cut with no change at its ports for legal descriptor traffic. The SECDED decode of the table
word is split over two stages (syndrome and parity registered from the raw word, correction on the way
into the lag chain). The divider puts `tn_i` on every even and `tn_q` on every odd multiplier so the
three lags share one pair of sample operand registers, and it takes a second multiplier tick at step 19
to form `-N`, which removes two 35-bit negations. The window-end distance is kept to 13 bits
(doc/spec/calib.rst), the phase and reference job is a serial multiply, the sample waits for its table
word in four two-cycle registers instead of eight stages, and lags -1 and +1 are read straight from
their accumulators.

| `make ooc-calib`, 160 MHz aim | LUT4 | CCU2C | LUT positions | FF | TRELLIS_COMB | Fmax seed 1 / 2 |
|---|---|---|---|---|---|---|
| before | 2,064 | 489 | 3,042 | 3,065 | 3,224 | 147.5 / 137.1 MHz |
| after | 1,879 | 381 | 2,641 | 2,596 | 2,799 | 169.8 / 165.5 MHz |

The unit still uses 6 DP16KD and 6 MULT18X18D and is 399 LUT4 over its row share of 2,400, so the
LUT check of `make ooc-calib` still fails. The worst paths (about 6 ns) are tracker paths.

`make unit-calib` passes (11 corrections, 80 trailer words, 5 flag sets) and the mutant check still
fails on its mutant. `make unit-calib-icarus` failed before this change because Icarus 13 returns true
for `$isunknown` of a long concatenation with every bit known; the testbench now gathers the outputs
into one variable first, and the check was seen to fail on a copy with an unknown `corr_valid`. A
scratch testbench ran the previous and the new RTL side by side on about 25 random runs of 0.2 to 0.65
million cycles (sample gaps, collisions, late and far starts, empty tones, flagged samples, table
writes with single and double errors) with no difference for legal descriptors; three planted faults
were caught. After an illegal replacement of a descriptor more than 64 samples ahead by a nearer one
in one cycle, both designs give meaningless results, and different ones. The sequencer never does
this (it shows descriptors 256 samples ahead), and the unit section states the rule. The unit
testbench has no upset cases.

## Library decoder stages

Commit 5671d26 replaces the inline decoder of the calibration tables with the library stages
`secded_syndrome` and `secded_correct`, with the registers where they were. `make ooc-calib` before and
after, on a copy of the tree with only that change:

| | LUT4 | CCU2C | FF | Fmax seed 1 / 2 (MHz) |
|---|---|---|---|---|
| before (a51114a) | 1,879 | 381 | 2,596 | 169.8 / 165.5 |
| after | 1,872 | 383 | 2,596 | 170.2 / 171.2 |

`make unit-calib` passes, and a side-by-side run of the old and new unit over the unit stimulus of
seeds 1 to 3 with random bit flips in both RAM copies gave no difference; a planted wrong limit failed.
