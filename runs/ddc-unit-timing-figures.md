# DDC: unit testbench, out-of-context timing and figures

We ran the DDC unit alone: the model-driven unit testbench, nextpnr out of context at a 160 MHz aim, and
the figures script. Everything below was run from the repository root with `LAT_CAPTURE` = 17.

```
make -f mk/ddc.mk lint-ddc unit-ddc unit-ddc-icarus
make -f mk/ddc.mk ooc-ddc                       # seed 1
make -f mk/ddc.mk ooc-ddc DDC_SEED=2 DDC_BUILD=build/ddc/seed2
/usr/bin/python3 scripts/fig_ddc.py
```

## Results

```
tb_ddc: 4844 outputs compared strictly, 203 flagged ok after a reset, 375 corrected reads
tb_ddc: 1 passed, 0 failed
clk: 165.2 MHz (core 120 MHz, aim 160 MHz: met)          seed 2: 168.7 MHz
LUT4 2975 (plan 3200), FF 4160, EBR 4 (plan 4), MULT 12 (plan 12, row/4 14)
decimator from coefficients: ripple 0.0007 dB over +-20 MHz, alias rejection 88.37 dB
decimator through the bit-exact DDC: ripple 0.0008 dB, alias rejection 85.83 dB
SINAD at FTW 13/48 x 2^32, 0.9 FS tone 7.31 MHz above the NCO, 131072 inputs:
  bit-exact 73.21 dB, float64 twin 73.31 dB, gap 0.10 dB
```

Icarus gives the same testbench result. Four planted faults in copies of the RTL (centre rounding
constant, seed index off by one sample, wrong bank bit of the descriptor, shifted high coefficient word)
each stopped the testbench at its first output.

## Timing closure

The first placement reached 128.3 MHz, above the 120 MHz clock but short of the 160 MHz aim. The worst
paths ran from the coefficient decoder straight into 864 triplicated flip-flops, and through a 45-bit add
followed by a comparator chain in the Taylor correction.

| Run | Change | Fmax (seed 1) |
|---|---|---|
| 1 | first version | 128.3 MHz |
| 2 | decoded coefficient word and one-hot write enable registered, Taylor rounding split over two ticks, event range check split over two ticks | 153.6 MHz |
| 3 | saturation by overflow bits instead of comparators, NCO clamp made the plain 18-bit range | 170.8 MHz |
| 4 | seed-valid flag, coefficient-loaded gate on `y_ok` | 165.2 MHz |

The remaining critical path is the NCO table word register through the 39-bit SECDED decoder, 6.05 ns
(2.03 ns logic, 4.02 ns routing). The multiplier paths come next, register to MULT18X18D to register.

## Faults found on the way

The testbench caught a bank error after run 2. Splitting the range check had left the descriptor's
valid flag one register ahead of its range, so the tick where a new transmit descriptor appeared paired
the new flag with the old range and latched the wrong held bank for 67 outputs between two events. All
descriptor fields now move as one snapshot.

The mid-run reset case showed outputs flagged ok with zero coefficients, because the working registers
are cleared by reset while older samples were still in flight. `y_ok` now also needs the coefficient
registers loaded, and a seed counts only after a whole period has run since reset.

## Not checked

- Only two placement seeds were run, both on one unit alone. The DDC inside the full slice, with its
  floorplan region, is not timed here.
- The ECP5 block RAM result for a read on port A while port B writes the same word is assumed to be the
  old or the new word bit by bit. The behavioural RAM gives the old word.
- `LAT_CAPTURE` values other than 17 and 24 were not simulated.

## Slimming for the whole-slice placement

The whole slice did not legalise at 87% of the LUT positions (runs/pnr-first.md), so the DDC was cut
with no change at its ports. The working coefficients, the seed product and the loaded flags moved to
`tmr_reload_reg` (copies loaded by clock enable and voted at the output, repaired by the sweep or the
next reseed). The centre sample is taken further down its delay line, a saturating run counter replaces
the 32-bit ok-flag line, the first two adder levels share one stage, and the range test became a zero
test of the top offset bits plus an 18-bit compare.

| One DDC | before | after |
|---|---|---|
| LUT4 | 1,653 | 1,239 |
| CCU2C | 556 | 545 |
| TRELLIS_COMB (nextpnr) | 2,975 | 2,543 |
| FF | 4,160 | 3,936 |
| DP16KD / MULT18X18D | 4 / 12 | 4 / 12 |
| Fmax seed 1 / 2 / 3 | 165.2 / 168.7 / 168.2 MHz | 162.7 / 171.7 / 168.4 MHz |

`make unit-ddc` and `make unit-ddc-icarus` give the same counts as above (4844 strict, 203 flagged,
375 corrected, 1 passed). A scratch testbench ran the committed and the new DDC side by side on the unit
vectors and on random runs of about 3.5 million cycles in all (descriptor, FTW and HALF changes, time
steps, resets, maintenance traffic and upsets) and compared every output every cycle with no
difference. Two planted faults (centre tap one tick early, an offset zero test one bit short) were
caught, the second only after descriptors near powers of two were added to the stimulus.

Yosys merges two chained adds into one four-input sum of LUT full adders (221 LUT4 more). Adding bit 0
of the second level outside the carry chain avoids it, and a later yosys may undo that. The paths from
the `tick` and descriptor inputs are not timed out of context.
