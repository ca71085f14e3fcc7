# Second place and route campaign: size reduction, static placement, routing

The first campaign (runs/pnr-first.md) ended in legalisation failures at 87% of the LUT positions and
80% of the flip-flops. This campaign cut the design, changed the placer, and took the placed slice into
the router.

## Why the heap placer failed

A placed out-of-context calibration unit (nextpnr 0.11, 603 used logic tiles) never held flip-flops of
two reset or clock classes in one tile, and never two clock enables in one slice. The whole slice had 154
flip-flop classes: 32,723 flip-flops without reset, 16,575 on `core_rst`, four classes of about 1,900 on
the LUT-inverted `rst_n` of each kept sequencer module, and about 140 small classes of synchronous clears.
Every heap run failed on a flip-flop or carry cell next to the DSP rows of channel 1, where the
registers before and after each multiplier crowd the same tiles, while the device as a whole still had
room.

## Size reduction

Each unit was cut with no change at its ports (unit records: runs/ddc-unit-timing-figures.md,
runs/calib-unit-timing-figures.md, runs/aligner-wsum-unit-timing-figures.md, runs/regfile-timing.md,
runs/sequencer-synthesis.md). The whole slice after `make synth` and packing:

| Netlist | LUT4 | CCU2C | DPR16X4 | FF | TRELLIS_COMB packed | FF packed |
|---|---|---|---|---|---|---|
| first campaign (CI run of the first record) | 49,446 | 9,322 | 263 | 67,164 | 73,294 (87%) | 80% |
| tree of 57f8d1f (DDC, calibration, aligner, sum, register file, sequencer trim) | 45,699 | 8,405 | 263 | 61,833 | 67,485 (80%) | 73% |
| 63c7828 (slot table) | 42,849 | 8,397 | 332 | 60,231 | 65,057 (77%) | 72% |

Synthesis options did not help: `-noabc9` gave 49,497 LUT4 and dropping `-nowidelut` gave 50,260 LUT4
plus 4,310 PFUMX on the first netlist.

## Placement runs

| Netlist | Placer | Result | Wall |
|---|---|---|---|
| first (87%) | static, seed 2 | "Unable to find legal placement for all cells" | about 60 min |
| first (87%) | static, seed 1, with and without regions | still in strict legalisation, stopped | 115 min |
| 57f8d1f tree (80%) | heap, regions, seeds 1 and 2 | no legal site for a carry cell | 97 s |
| 57f8d1f tree (80%) | heap, seeds 1 and 2, beta 0.75, no control-set awareness, attempt limit N = 1 | no legal site for a flip-flop in `u_chan1` (aligner FIR or calibration) | 246 to 271 s |
| 57f8d1f tree (80%) | simulated annealing | initial placement stuck at 126,000 of 129,809 cells, stopped | about 25 min |
| 57f8d1f tree (80%) | static, seed 1 | legalised in about 15 min; router1 then left 292,350 of 302,360 arcs after 1,050 s, stopped | |
| 57f8d1f tree (80%) | static, regions, seed 1 | still in strict legalisation after 63 min, stopped | |
| 63c7828 (77%) | static, seeds 1 and 2 | legal placement | 24 and 21 min |

```
ERROR: Unable to find legal placement for cell 'u_chan1.u_align.fir.a_q_TRELLIS_FF_Q_8' of type 'TRELLIS_FF' after 10001 attempts
Info: Strict legalising 78565 cells...
Info: HPWL after legalise: 1029993.000000 (delta: 252589.437500)
Info: Max frequency for clock    '$glbnet$core_clk': 51.06 MHz (FAIL at 120.00 MHz)      (seed 2, placement estimate)
```

The attempt limit option did not change the printed limit of 10,000 attempts a cell. The placement
estimate of `core_clk` after static placement is 46.7 MHz (seed 1) and 51.1 MHz (seed 2); `adc_sclk`
of the four channels 88.0 to 148.3 MHz. The static placer's refinement does not work on timing the way
the heap placer does, and the three control copies are spread over the top third of the die without
regions (placement picture below).

![placement, 63c7828, seed 2](pnr-second-placement.png)

## Routing

A placed netlist keeps the router setting of the run that wrote it, and a second nextpnr run with
`--router router2` still ran router1 until the setting in the netlist was changed. Reading a placed
netlist again without `--no-pack` stopped on an assertion in the packer (`bel != BelId()`,
ecp5/pack.cc:2558). mk/pnr.mk now names router2 at placement and routes with `--no-pack --no-place`.
