# Second place and route campaign: size reduction, static placement, routing

The first campaign (runs/pnr-first.md) ended in legalisation failures at 87% of the LUT positions and
80% of the flip-flops. This campaign cut the design, changed the placer, and took the placed slice into
the router.

## Why the heap placer failed

A placed out-of-context calibration unit (nextpnr 0.11, 603 used logic tiles) never held flip-flops of
two reset or clock classes in one tile, and never two clock enables in one slice. The whole slice had 154
flip-flop classes: 32,723 flip-flops without reset, 16,575 on `core_rst`, four classes of about 1,900 on
the LUT-inverted `rst_n` of each kept sequencer module, and about 140 small classes of synchronous clears.
Every heap run failed on a flip-flop or carry cell of a channel datapath, most often the 16-bit FIR
output register `a_q` of an aligner, while the device as a whole still had room. That register has a
synchronous clear, which yosys maps onto the LSR input, so its 16 flip-flops form a reset class of their
own and need two logic tiles whose flip-flops hold nothing else. The slice has about 140 such small
classes.

## Size reduction

Each unit was cut with no change at its ports (unit records: runs/ddc-unit-timing-figures.md,
runs/calib-unit-timing-figures.md, runs/aligner-wsum-unit-timing-figures.md, runs/regfile-timing.md,
runs/sequencer-synthesis.md). The whole slice after `make synth` and packing:

| Netlist | LUT4 | CCU2C | DPR16X4 | FF | TRELLIS_COMB packed | FF packed |
|---|---|---|---|---|---|---|
| first campaign (CI run of the first record) | 49,446 | 9,322 | 263 | 67,164 | 73,294 (87%) | 80% |
| tree of 57f8d1f (DDC, calibration, aligner, sum, register file, sequencer trim) | 45,699 | 8,405 | 263 | 61,833 | 67,485 (80%) | 73% |
| 63c7828 (slot table) | 42,849 | 8,397 | 332 | 60,231 | 65,057 (77%) | 72% |
| 0992782 (global core reset) | 42,671 | 8,397 | 332 | 60,231 | 64,879 (77%) | 72% |
| e7dff47 (synchronous clears in LUTs) | 45,609 | 8,405 | 332 | 60,231 | 67,837 (81%) | 72% |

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
| 0992782 (77%, global core reset) | static, seeds 1 and 2 | legal placement | 1,056 and 1,071 s |
| 0992782 (77%, global core reset) | heap, seeds 1 and 2 | no legal site for a flip-flop of `u_chan0.u_align.fir.a_q` | 140 and 132 s |
| e7dff47 (81%, no synchronous-clear classes) | heap, seeds 1 and 2 | legal placement | 1,991 and 1,831 s |
| e7dff47 (81%) | static, seed 1 | legal placement | 1,164 s |

```
ERROR: Unable to find legal placement for cell 'u_chan1.u_align.fir.a_q_TRELLIS_FF_Q_8' of type 'TRELLIS_FF' after 10001 attempts
Info: Strict legalising 78565 cells...
Info: HPWL after legalise: 1029993.000000 (delta: 252589.437500)
Info: Max frequency for clock    '$glbnet$core_clk': 51.06 MHz (FAIL at 120.00 MHz)      (seed 2, placement estimate)
```

The attempt limit option did not change the printed limit of 10,000 attempts a cell. The placement
estimate of `core_clk` after static placement is 46.7 MHz (seed 1) and 51.1 MHz (seed 2) on 63c7828
and 56.1 and 56.6 MHz on 0992782; `adc_sclk` of the four channels 96.7 to 160.2 MHz on 0992782, and
`ctrl_clk` 90.8 and 172.2 MHz. The static placer's refinement does not work on timing the way
the heap placer does, and the three control copies are spread over the top third of the die without
regions (placement picture below).

![placement, 0992782, seed 2](pnr-second-placement.png)

## Routing

A placed netlist keeps the router setting of the run that wrote it, and a second nextpnr run with
`--router router2` still ran router1 until the setting in the netlist was changed. Reading a placed
netlist again without `--no-pack` stopped on an assertion in the packer (`bel != BelId()`,
ecp5/pack.cc:2558). mk/pnr.mk now names router2 at placement and routes with `--no-pack --no-place`.

| Netlist | Router | Result | Wall |
|---|---|---|---|
| 63c7828, seed 2 | router2 | overused wires 116,434 (iteration 1), 54,873 (5), 63,961 (8); stopped | about 60 min |
| 63c7828, seed 1 | router2 | 115,064 (1), 54,909 (5), 63,354 (8); stopped | about 45 min |
| bb3fc9f, seeds 1 and 2 | router2 | 63,714 at iteration 6 and 72,504 at 4; stopped | about 35 min |
| 0992782, seed 1 | router2 | `Failed to route arc 0.0 of net 'sq_ready_LUT4_Z_D[2]', from X72/Y37/F5_SLICE to X72/Y37/D6_SLICE` | 167 s |
| 0992782, seed 2 | router2 | 109,488 (1), 44,305 (4), 39,764 (6), 40,057 (7); no convergence | |

A congestion map of router2's first iteration on 63c7828, seed 2 (`--router2-heatmap`), ranked the nets
by overused wires: `core_rst` 2,813, the constant-zero net 1,045, the sum's `even` tick 1,017, the
constant-one net 726, and the LUT-inverted reset of each sequencer copy about 350. The core reset
reached 16,600 flip-flops over fabric routing, and each kept sequencer module made its own inverted
reset. Commit 0992782 puts the core reset through a DCCA, which nextpnr promotes to a global line
(`promoting clock net core_rst to global network`), and gives the sequencer the same active-high reset.
That shortened the wire length after refinement (about 830,000 against 875,000 to 930,000) and lowered the
overuse of the first iterations by about a fifth, but router2 stalls near 40,000 overused wires.

## Synchronous clears

Every heap failure on 0992782 named a flip-flop of `u_chan0.u_align.fir.a_q`, whose clear maps onto
LSR. Commit e7dff47 repeats the flip-flop mapping step of `synth_ecp5` in mk/top.mk without the
synchronous-reset cells, so the clears become LUT logic and the flip-flops join the no-reset class.
The slice grows by 2,938 LUT4 (67,837 LUT positions, 81%), but the heap placer now legalises every
iteration of its analytical loop and finishes on both seeds. The placement estimates of `core_clk` are 51.4 and 50.0 MHz after the heap placer and
54.9 MHz after the static placer; `adc_sclk` of the four channels reaches 150.9 to 194.6 MHz after the
heap placer and 101.6 to 151.0 MHz after the static placer.

| Netlist | Router | Result |
|---|---|---|
| 0992782, static seed 2 | router2, alternate weights | 64,886 overused wires (iteration 1), 35,467 (17), 35,154 (24); stopped |
| 0992782, static seed 2 | router2 | 40,057 (7), 51,590 (11), 65,443 (14); diverging, stopped |
| e7dff47, static seed 1 | router2, alternate weights | 67,413 (1), 54,153 (3), 44,855 (8); stopped |
| e7dff47, heap seeds 1 and 2 | router2, alternate weights | 82,019 (1); stopped when the session's runs ended |

The alternate weights of router2 keep reducing the overuse where the default weights turn back, but
slowly: about 35,000 overused wires remain after 24 iterations.

The whole slice is therefore placed but not routed. No routed Fmax, hold or crossing figure exists, and
`make pnr` fails in its reports. What we see as the next steps: spread the datapath of each channel
(registers around the DSP rows), split or globalise the sum's `even` tick, give the control copies their
regions under the static placer, and cut the control block further toward its row.
