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

## Not checked

- The region check has seen only the placements above; a placement that holds the regions strictly
  has not been made.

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
