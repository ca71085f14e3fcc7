# Fifth place and route campaign: multipliers and EBRs in their columns, first routed slice

The fourth campaign (runs/pnr-fourth.md) left router1 at 4 to 9 arcs a second after two hours, with
six to seven hours needed for a full route. This campaign looked for the cause in router2's
congestion map, held the multipliers and EBRs to the column regions of the floorplan, and routed
the whole slice for the first time.

## Cause

router2 writes a congestion map per iteration (`--router2-heatmap`). On the placement of 523fa37
(static placer, seed 4) the overuse summed over each row of tiles was about 3,000 on most rows and
5,474 on row 58, with rows 56 to 61 the six worst in every iteration from the first to the eighth:

    iteration 1   y=58 5,474   y=59 4,535   y=57 3,844   y=61 3,830   y=60 3,542
    iteration 4   y=59 1,930   y=57 1,742   y=60 1,741   y=61 1,666   y=56 1,593   y=58 1,560

The multipliers sit in three rows (y = 10, 34 and 58). Every unconstrained static placement of the
last two netlists filled the row at y = 58 completely, because the channels gather in the lower half
of the die, while the row at y = 10 was less than half used:

| Placement | MULT18X18D in rows y = 10 / 34 / 58 (52 each) |
|---|---|
| 523fa37 seeds 2, 3, 4 | 24 / 38 / 52, 25 / 37 / 52, 20 / 42 / 52 |
| 7cdce38 seeds 1, 2 | 18 / 44 / 52, 22 / 40 / 52 |
| 0565401 seeds 1, 4, no regions | 17 / 45 / 52, 25 / 37 / 52 |
| 0565401 seeds 1, 4, hard blocks in their columns | 36 / 33 / 45, 39 / 32 / 43 |

A multiplier row at 42 of 52 (y = 34) showed no hot spot, so it is the full row, together with the
register file and calibration logic placed around it, that the router could not resolve.

## Fix

`scripts/preplace.py` has a scope setting. `hard` constrains only the MULT18X18D and DP16KD cells,
channel 0 to the left columns (x ≤ 46), channel 3 to the right (x ≥ 77), channels 1 and 2 to the
left or right columns together with the middle, and the sum, framer and every other multiplier or EBR
to the middle. The fabric logic stays free, so legalisation is as easy as without regions. The
demand count now adds the demand of every region that lies inside another, and fails above 90%;
`BF_REGION_LIMIT=0.70` made it fail on the middle EBRs (79.2%), and an unknown scope fails. `make
pnr` uses `hard` by default (commit 5f25b91).

## Runs

Netlist of 0565401 (the CI netlist, 67,470 LUT positions and 62,746 flip-flops packed), static
placer, router1 without timing weights, on a machine shared by six to ten nextpnr processes.

| Regions | Seed | Placement | Wire after placement | core_clk estimate | Arcs left after 1,000 / 2,000 / 3,000 s |
|---|---|---|---|---|---|
| none | 4 | 1,628 s | 852,833 | 52.9 MHz | 211,442 / 196,269 at 1,755 s, stopped |
| none | 1 | 2,013 s | 875,490 | 59.1 MHz | 248,527 at 708 s, stopped |
| architecture columns, hard blocks only | 1 | 1,671 s | 731,973 | 63.5 MHz | 182,928 / 158,305 at 1,712 s, stopped |
| architecture columns, hard blocks only | 4 | 1,731 s | 734,685 | 71.5 MHz | 180,972 / 155,864 at 1,655 s, stopped |
| `hard` (channels 1 and 2 may use the middle) | 1 | 1,895 s | 710,725 | 70.5 MHz | 131,931 / 82,711 / 55,534, **routed in 5,935 s** |
| `hard` | 4 | 1,633 s | 709,450 | 68.1 MHz | 127,052 / 79,332 / 60,447, **routed in 6,501 s** |
| `hard_ctrl` (control copies in their regions too) | 1 | 1,696 s | 894,973 | 60.5 MHz | 266,038 at 1,065 s, stopped |
| `hard_ctrl` | 4 | 1,538 s | 913,264 | 60.9 MHz | 264,362 at 1,258 s, stopped |

The architecture's columns alone (channels 0 and 1 left, 2 and 3 right) left the left and right
multiplier columns at 90% and routed little faster. Letting channels 1 and 2 spill into the middle
columns shortened the wire by 17% against no regions and halved the arcs left after 2,000 s. Holding
the three control copies in their regions as well (`hard_ctrl`) added a quarter to the wire and
routed slower than no regions at all, so the copies stay unconstrained for now.

router2 on the two `hard` placements (two threads each) fell to 19,538 and 17,540 overused wires
at iterations 8 and 9 and then rose again (24,285 and 24,748 at iterations 12 and 14), as on every
earlier placement, and was stopped.

`make pnr-seed SEED=4` on 5f25b91 placed the same netlist with the committed script, which makes the
same constraints and three regions that nothing uses. Its log differs from the experiment's in the
sixth digit of the solver's distances from the first iterations on, and it ended at 704,109 against
709,450 of wire. Whether the static placer repeats a run exactly was not checked, so `make pnr` is
expected to give a close, not an identical, placement.

## Routed results

`nextpnr-ecp5 --no-pack --no-place` on each placed netlist, router1 without timing weights: 287,886
arcs, "Routing complete" after 5,935 s (seed 1) and 6,501 s (seed 4) of wall time.
scripts/pnr_report.py and scripts/cdc_report.py on their logs and reports:

| Clock | Required (MHz) | Seed 1 Fmax (MHz) | Seed 4 Fmax (MHz) |
|---|---|---|---|
| core_clk | 120.0 | 78.2, missed | 76.1, missed |
| adc_sclk[0] | 120.0 | 145.2 | 144.6 |
| adc_sclk[1] | 120.0 | 147.5 | 112.5, missed |
| adc_sclk[2] | 120.0 | 122.1 | 128.0 |
| adc_sclk[3] | 120.0 | 114.0, missed | 138.4 |
| ctrl_clk | 50.0 | 122.5 | 121.3 |
| adc_eclk, link_eclk | 240.0 | not timed | not timed |

Hold violations reported: 0 on both. Utilisation (both): 67,470 of 83,640 LUT positions (81%), 62,746 flip-flops
(75%), 333 LUT RAMs, 114 DP16KD, 114 MULT18X18D, 70 I/O, 27 IOLOGIC, 2 EHXPLLL, 6 ECLKSYNCB, 4
CLKDIVF.

Every clock-domain crossing is within the shorter of its two periods on both seeds. The longest
are the register file's LANE_TRIM words into each capture's tap goal (core_clk to adc_sclk, on seed 1
8.30 ns for channel 0, 8.19 ns for channel 3 and 6.80 to 7.66 ns for the others, on seed 4 5.93 to
6.45 ns, against 8.33 ns); every adc_sclk to core_clk
crossing is 1.15 to 1.64 ns and the host crossings 1.81 to 2.60 ns. Paths from and to ports without
a clock are listed apart by cdc_report.py (1.45 to 4.50 ns) and belong to the interface budgets.

![placement, 0565401, static placer with the hard-block regions, seed 1](pnr-fifth-placement.png)

### Worst paths

core_clk, 12.78 ns (2.31 ns logic, 10.47 ns routing). The transmit descriptor leaves the sequencer's
slot pipeline, is voted and decoded into `tx_banks` and enters the calibration of channel 2
unregistered, across 52 rows of the die:

    clk-to-q  0.40  0.40 Source u_seq.u_events.tx_copy_TRELLIS_FF_Q_7.Q
    routing   3.66  4.06 Net u_seq.tx_copy[4] (38,21) -> (38,73)
    logic     0.18  4.24 Source u_seq.u_events.tx_LUT4_Z_31.F
    routing   1.76  6.00 Net tx_banks[12] (38,73) -> (46,72)
    ...       (two LUTs and a carry chain of u_chan2.u_calib, rtl/calib.sv line 198)
    routing   0.37 12.78 Net u_chan2.u_calib.tx_d[13] (67,76) -> (65,76)

adc_sclk[3] on seed 1, 8.78 ns (2.40 ns logic, 6.38 ns routing). The capture's tap goal arithmetic of
channel 3 is spread over 21 rows, from (124,69) to (116,48), away from its pins:

    clk-to-q  0.40  0.40 Source u_chan3.u_capture.centre_reg.copy_c_TRELLIS_FF_Q_2.Q
    routing   2.62  4.32 Net u_chan3.u_capture.tap_goal_TRELLIS_FF_Q_27_DI[1] (121,68) -> (116,48)
    ...       (two carry chains, rtl/adc_capture.sv lines 247 and 249)
    setup     0.00  8.78 Source u_chan3.u_capture.tap_goal_TRELLIS_FF_Q_15.DI

On seed 4 the same logic of channel 1 limits adc_sclk[1] (8.89 ns), stretched from (7,92) to (24,44).
The tap goal also reads LANE_TRIM from the register file in the middle of the die, which pulls it
away from the pins. The worst core_clk path of seed 4 (13.15 ns, 9.84 ns of routing) runs from
channel 0's time copy in the sequencer at (59,21) over `chan_tick` to (28,29) and into the NCO seed
logic of the DDC at (26,80): the per-channel time copies sit with the sequencer, not with their
channel, and the channel uses the tick unregistered.

## What we take from it

- The slice routes at full size in about 2.2 hours after a half-hour placement once no multiplier
  row is full. The done condition of a routed slice with its figures is met on the netlist of
  0565401; the later RTL (commits d78b84d and after) was not placed.
- core_clk reaches 78.2 MHz against 120 MHz. The worst path is a control output of the sequencer
  that enters a channel unregistered, the same kind of path that runs/path-depth.md found for tick
  and mark; the transmit and receive descriptors need a register at each channel, moved by one tick
  in the sequencer so that no port changes its timing. The per-channel time copies need a region at
  their channel or a register at the channel's input. The capture's tap goal needs a local register
  of LANE_TRIM in its own domain, so that it can stay near its pins, or a pipeline stage.
- The control copies were not placed in separate regions in the routed run: with `hard_ctrl` the
  placement was a quarter longer and routed slower than without any region.

## Not checked

- The route step reads the placed netlist without packing, so the clocks that the packer derives
  from the PLLs and dividers (core_clk, ctrl_clk, adc_sclk) are not constrained there, and nextpnr
  checks them against its 12 MHz default in the route log ("PASS at 12.00 MHz"). The Fmax figures
  are the achieved maxima, and pnr_report.py holds each against the interface table; the slack
  histogram of the route log is against 12 MHz and is not used.
- The runs of the committed `make pnr-seed` on 5f25b91 (seeds 1, 2 and 4) were still routing when
  this record was written.
- No bitstream was written (`ecppack` is not part of `make pnr`), and no routed netlist was simulated.
- The routed delays of the edge-clock gearing (adc_eclk, link_eclk) are not timed by nextpnr.
