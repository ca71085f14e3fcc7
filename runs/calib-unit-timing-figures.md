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
