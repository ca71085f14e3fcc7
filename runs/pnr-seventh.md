# Seventh place and route campaign: every clock constrained, routing timing-driven

The sixth campaign (runs/pnr-sixth.md) routed the netlist of bba417b with router1 on congestion alone,
and its route step read the placed netlist without packing, so nextpnr checked every derived clock
against its 12 MHz default there. Its figures were achieved maxima held against the interface table
afterwards. This campaign constrains every clock of the interface table in both steps, routes with
timing weights, reports the RTL of d2dbdc2 (the netlist of the last landing, not routed before) on
all four seeds, and tries the control copies in regions of their own once more with a check of the
placed netlist.

## Cause

The packer derives the constraints of the PLL outputs, the CLKDIVF outputs and the global buffers.
A placed netlist written to JSON keeps its cells' locations but not those constraints, so the second
nextpnr call (`--no-pack --no-place`) saw only the port clocks of the LPF. The report then had to take
each clock's Fmax without knowing what it had been routed against, and router1 ran with
`timing_driven` cleared because the weights were meaningless.

## Fixes

| Commit | Change |
|---|---|
| e52cc48 | `scripts/pnr_clocks.py` sets every clock of the interface table on its net and on the global net made from it, before placement (from `scripts/preplace.py`) and before routing (`--pre-route`); a table clock of kind internal without a net fails the run. `core_clk_q` (PLL A CLKOS2, phase monitor) joined the table. Routing is timing-driven by default (`PNR_TIMED=1`). |
| e52cc48 | `scripts/pnr_report.py` judges each clock line against the table: a clock routed against any other frequency (nextpnr's default included) is WRONG CONSTRAINT, a clock outside the table fails, and a missing line for core_clk, ctrl_clk or an adc_sclk fails. Its tests plant a 12 MHz adc_sclk and a stray clock. |
| e52cc48 | `scripts/check_regions.py` fails a placed netlist unless every cell of each control copy lies in its own region, no tile holds cells of two copies and the regions leave two free columns or rows (`scripts/floorplan.py` holds the regions for both scripts); its tests plant an overlap. `make pnr-seed` runs it after the other reports. |

The control regions moved to leave two free columns between them: ctrl0 x 25 to 44, ctrl1 x 47 to
76 (y 28 to 62), ctrl2 x 79 to 98, each y 0 to 40 unless given.

## Runs

`make pnr-seeds` on the netlist of d2dbdc2 (CI synthesis: 67,791 LUT positions, 65,718 flip-flops),
static placer with the multipliers and EBRs in their column regions, and one placement of the same
netlist with the control copies in their regions (`PNR_REGIONS=hard_ctrl`). Five nextpnr runs shared
the machine with eight simulation and synthesis jobs (load average 18 to 32 on 15 cores), so the
placements took about 2,500 s against 1,000 to 1,400 s in the sixth campaign.

| Seed | Regions | Placement | Wire | core_clk estimate | adc_sclk estimates | place_paths worst / ends at 10 ns or more |
|---|---|---|---|---|---|---|
| 1 | hard | 2,558 s | 742,633 | 65.6 MHz | 131.5 to 157.0 MHz | 12.69 ns / 826 |
| 2 | hard | 2,457 s | 762,517 | 69.6 MHz | 97.2 (adc_sclk[0]) to 170.3 MHz | 12.73 ns / 143 |
| 3 | hard | 2,564 s | 729,531 | 78.3 MHz | 129.3 to 139.4 MHz | 12.06 ns / 219 |
| 4 | hard | 2,512 s | 775,871 | 72.7 MHz | 115.9 (adc_sclk[2]) to 173.3 MHz | 12.39 ns / 301 |
| 1 | hard_ctrl | 2,486 s | 913,466 | 66.4 MHz | 109.1 (adc_sclk[2]) to 154.1 MHz | |

Every clock line of the placement logs now shows its table frequency (for example
`Max frequency for clock '$glbnet$adc_sclk[0]': 134.54 MHz (PASS at 120.00 MHz)`, where the
sixth campaign's route logs said 12.00 MHz).

## The control copies in their own regions

The region demand count put each copy at 4,193 LUT positions and 1,774 flip-flops, 73% of ctrl0 and
ctrl2 and 55% of ctrl1. The placement had 23% more wire than the seeds without these regions, as in
the fifth campaign. `scripts/check_regions.py` on it:

    check_regions: 150 cells of u_seq.u_copy_a. lie outside ctrl0 in all
    check_regions: 121 cells of u_seq.u_copy_b. lie outside ctrl1 in all
    check_regions: 179 cells of u_seq.u_copy_c. lie outside ctrl2 in all
    check_regions: 40 tiles hold cells of two copies in all
    check_regions: FAIL

The cells outside are 360 LUTs and 90 flip-flops, most one to three tiles past a region's edge and
some up to six columns away, so the static placer does not hold a region strictly. The check fails on
every seed of the default flow as well (1,142 shared tiles on seed 3), because there the copies are
not constrained at all. Router1 on this placement had 282,509 of about 293,000 arcs left after 471 s
with batch times rising to 66 s a thousand arcs (the seeds without copy regions took 5 to 15 s), and
it was stopped to give its core to the four seeds.

![placement with the control copies in their regions, d2dbdc2 netlist, seed 1](pnr-seventh-hard-ctrl-placement.png)

## What we take from it

- Timing-driven routing against the real constraints is worth about 30% on core_clk and closes every
  other clock with room, at about 2.8 hours of routing a seed on a shared machine.
- The worst core_clk path is now the register file's banked values driving unit logic across the die.
  The plan's slot descriptors (each unit reads its settings at its own event) remove that class of
  path, and they are the next step, together with the rest of the control rebuild.
- Holding only a channel's multipliers and EBRs to its columns lets the placer put its fabric far from
  them (51 rows on seed 1); fabric regions per unit address that, and they need the room that the
  control rebuild gives back.
- The static placer does not hold region constraints strictly, so the copies' regions need either a
  placer that does or regions drawn with margin, and they slow router1 sharply at this fill.

## Not checked

- The region check has seen only the placements above; a placement that holds the regions strictly
  has not been made.
- The netlist routed here is that of d2dbdc2. The RTL of this revision (71,954 LUT positions, 86%, in
  the CI pack of 7dea704) was not placed or routed.
- Seed 4 has no routed figures; seeds 1, 2 and 3 are reported.

## Routed results

Seed 3, whose placement had the least wire, routed with timing weights in 10,058 s after 2,564 s of
placement ("Routing complete", then nextpnr exits with 1 because core_clk fails). scripts/pnr_report.py,
cdc_report.py and check_regions.py on it:

| Clock | Required (MHz) | Constraint in the route log (MHz) | Seed 3 Fmax (MHz) | Seed 2 Fmax (MHz) | Seed 1 Fmax (MHz) | Sixth campaign, bba417b seeds 1 / 4 (untimed) |
|---|---|---|---|---|---|---|
| core_clk | 120.0 | 120.00 | 100.5, missed | 96.4, missed | 90.1, missed | 73.9 / 76.9 |
| adc_sclk[0] | 120.0 | 120.00 | 161.7 | 153.3 | 159.4 | 147.6 / 133.7 |
| adc_sclk[1] | 120.0 | 120.00 | 158.6 | 153.5 | 153.2 | 138.7 / 128.9 |
| adc_sclk[2] | 120.0 | 120.00 | 148.7 | 151.4 | 169.9 | 148.7 / 141.0 |
| adc_sclk[3] | 120.0 | 120.00 | 156.3 | 173.0 | 157.0 | 143.1 / 137.5 |
| ctrl_clk | 50.0 | 50.00 | 154.7 | 145.9 | 167.1 | 134.1 / 138.2 |

Seed 2 routed in 12,667 s and seed 1, the committed seed, in 13,490 s. Hold violations: 0 on all
three. Every clock-domain crossing lies within the shorter of its two periods, the worst 2.85 ns on
seed 3 (core_clk_q to adc_sclk[0]), 2.55 ns on seed 2 (core_clk to adc_sclk[3]) and 2.47 ns on seed 1
(core_clk to adc_sclk[0]), against 8.33 ns. Utilisation as packed: 67,791 LUT positions
(81%), 65,718 flip-flops (79%), 333 LUT RAMs, 114 DP16KD, 114 MULT18X18D, 70 I/O. The region check
fails, as the copies are not constrained in this flow (4,900, 4,112 and 5,873 cells outside their
regions, 1,142 shared tiles).

Routing with real constraints and timing weights gave core_clk about 30% more than the untimed
routes of the sixth campaign (100.5 against 73.9 and 76.9 MHz), on a different seed and netlist. The worst path is now a register-file value crossing the die into a
channel:

    9.95 ns (2.82 ns logic, 7.13 ns routing)
      clk-to-q  0.40  0.40 Source u_regs.g_bank[38].word1.copy_c_TRELLIS_FF_Q_1.Q
      logic     0.18  1.06 Source u_regs.g_bank[38].word1.vote_LUT4_Z_5.F         (28,66)
      routing   1.01  2.07 Net prm[1341] (28,66) -> (40,66)
      routing   2.87  5.12 Net u_chan3.u_calib.tx_d_..._C[0] (40,66) -> (92,63)
      routing   1.55  6.85 Net u_chan3.u_calib.tx_d_..._C[2] (92,63) -> (109,62)
      ...       a carry chain of channel 3's calibration transmit state (rtl/calib.sv, tx_d)

On seed 2 the worst path (10.38 ns, 8.90 ns of it routing) stays inside the register file's commit
and dirty-bit logic, from `u_regs.commit_reg` at (102, 56) through the sequencer's `cm_req` and back
over (80, 35) and (97, 51), so the register file's control is spread over twenty rows.

On seed 1 the worst path (11.10 ns, 7.64 ns of it routing) runs from an operand register of channel
2's calibration at (105, 85) to its multiplier at (74, 34), 4.05 ns of route: the multipliers are held
to the channel's column region, its fabric is not, and the placer put them 51 rows apart.

A banked register is voted in the register file at x = 28 and used without a register by channel 3's
calibration at x = 109. This is the path the plan removes with slot descriptors (each unit takes its
settings from a descriptor read at its own event); registering the banked values at each channel
without the descriptors would move their timing against the bank switch at a commit and needs the
same care as the descriptor taps of the sixth campaign.

![placement, d2dbdc2 netlist, seed 3, routed](pnr-seventh-placement.png)

Seed 4 was stopped with 91,011 arcs left after 12,954 s, because it could not finish in the session. `make bitstream PNR_SEED=3` wrote the Trellis configuration of the routed
netlist (891,496 routing arcs) and ecppack packed it into a bitstream of 1,731,217 bytes, which stays in
the build folder.

## Size by unit

`scripts/unit_budget.py` on the placed netlist of seed 3 (netlist of d2dbdc2), every packed cell counted
in the unit its hierarchical name gives:

| Unit | LUT positions | Flip-flops | Requirement LUT estimate |
|---|---|---|---|
| ADC lane capture, deskew, word alignment (with the channel FIFO) | 2,072 | 1,460 | 2,800 |
| DDC and polyphase decimator | 9,586 | 16,096 | 12,800 |
| Calibration correlators | 10,327 | 9,868 | 9,600 |
| Fractional-delay aligner, window gate, echo buffer | 6,738 | 9,984 | 6,400 |
| Weighted channel sum, weight tables | 1,658 | 2,469 | 3,500 |
| Sequencer: three copies | 12,580 | 5,322 |  |
| Sequencer: events, commit check, time core and voters | 8,401 | 9,539 |  |
| Register file | 6,848 | 7,409 |  |
| SECDED scrubber | 1,079 | 382 | 3,000 |
| Output link framer and line buffers | 2,328 | 1,644 | 2,200 |
| Host port and telemetry crossing | 104 | 218 | 1,200 |
| Channel control (fault levels, taps, clock status) | 1,767 | 1,024 |  |
| Clocking | 113 | 74 |  |
| Unnamed (top level or renamed by the tools) | 4,190 | 229 |  |
| Sequencer, time counter, register file and voters together | 27,829 | | 7,500 |
| Total | 67,791 | 65,718 | 49,000 |

The 4,190 unnamed LUT positions are mostly carry cells that nextpnr split or inserted
(`$nextpnr_CCU2C_*`, 3,588 of them) and top-level logic. The register file (6,848) and the sequencer
(20,981, of which 12,580 in the three copies) together take 27,829 LUT positions against their 7,500
row; the control rebuild of the plan (both banks in SECDED RAM, slot descriptors, counts since
transmit) is what would bring them down, and it is not built.
