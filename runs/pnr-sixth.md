# Sixth place and route campaign: control registers at the channels

The fifth campaign (runs/pnr-fifth.md) routed the slice for the first time and found its worst
core_clk paths in control signals that leave the sequencer and enter a channel's logic without a
register after a route across the die. This campaign registers those signals at the channels without
changing any port's timing, tries holding the new registers in the channels' columns, and routes the
result.

## Cause

`scripts/place_paths.py` (commit 6bb3789) ranks the register-to-register paths of a placed netlist
by tile distance and fixed cell delays (0.12 ns plus 0.07 ns a tile per connection, 0.2 ns a LUT). It
ranks paths and does not replace routed figures. On each new placement its worst paths named the
next signal of this kind:

| Placement | Worst estimate | Path |
|---|---|---|
| b1bdea3, seed 1 | 13.85 ns | `chan_mark` of channels 0 and 1 from their time copies at (117, 3) and (121, 6), beside the control copies, into the FIFO hold logic at x = 14 to 23 |
| bba417b, seed 4 | 15.27 ns | `clk_unsettled` from its one synchronizer at (107, 3) into channel 1's FIFO hold at (15, 59) |
| bba417b with the time copies and taps in the channels' columns, seed 1 | 12.09 ns | `tx_valid` and `rx_valid` from the control copies' output registers at (30, 6) and (68, 8) into channel 2's calibration trackers |
| 808ac76 with the same regions, seed 4 | 11.86 ns | the framer's level inputs from the control copies' state, and `tx_valid` as before |

The time copies of the channels sat beside the control copies, up to the far side of the die, because
the placer pulls each of their registers towards three inputs from the copies and one output to its
vote.

## Fixes

| Commit | Change | Port timing |
|---|---|---|
| bba417b | each channel's transmit and receive descriptor ports from a tap of their own (three registers loaded at the same edges as the hold's copies); the DDC's NCO reads the tick through three registers and runs on tick - 1 with a lead one smaller; the capture takes LANE_TRIM into adc_sclk through a register | unchanged, except that a time step reaches the NCO a tick later |
| 2753601 | LANE_TRIM sampled only while the delay lines load | a trim applies from the next training |
| 808ac76 | each channel takes `clk_unsettled` through a register of its own | the hold follows the status one cycle later |
| f1af5ad | each channel's `tx_valid` and `rx_valid` from a `seq_time_copy` loaded from the copies' next valids | unchanged |
| 2f768f5, reverted in 238eaf9 | the region script holds the channels' time copies, valids and taps in their channel's outer columns | none |

The sequencer testbench checks at every edge that each channel's taps and valids equal the vote of
the hold and of the copies' output registers (a tap without its vote, or valids taken one tick late
in two of three registers, fail it). The top-level cases, the fault cases ref_drop and adc2_stop and
`make r1-sweep` (34 points, on the tree of f1af5ad) pass against the model unchanged.

## Runs

Static placer with the multipliers and EBRs in their column regions (`PNR_REGIONS=hard`), router1
without timing weights, on a machine shared by four to nine nextpnr runs and the simulations above.
"Bound" marks the placements of 2f768f5's region script.

| Netlist | Regions | Seed | Placement | Wire | core_clk estimate (nextpnr / place_paths) | Path ends estimated at 10 ns or more | Arcs left (routing time) |
|---|---|---|---|---|---|---|---|
| b1bdea3 | hard | 1 | 1,191 s | 769,592 | 67.5 MHz / 13.85 ns | 850 | 160,209 (3,133 s), stopped |
| b1bdea3 | hard | 4 | 1,238 s | 766,434 | 69.6 MHz / 12.92 ns | 1,028 | 138,349 (3,111 s), stopped |
| bba417b | hard | 1 | 971 s | 740,908 | 64.0 MHz / 16.18 ns | 1,150 | **routed in 8,240 s** |
| bba417b | hard | 2 | 954 s | 730,475 | 61.6 MHz | | 115,551 (2,202 s), stopped |
| bba417b | hard | 4 | 1,078 s | 726,119 | 67.2 MHz / 15.27 ns | 664 | **routed in 8,531 s** |
| bba417b | bound | 1 | 1,453 s | 770,273 | 69.6 MHz / 12.09 ns | 172 | 195,234 (3,297 s), stopped |
| bba417b | bound | 4 | 1,409 s | 780,618 | 65.8 MHz / 15.13 ns | 383 | 175,614 (3,286 s), stopped |
| 808ac76 | bound | 1 | 1,445 s | 780,464 | 66.4 MHz / 13.43 ns | 193 | 200,744 (1,299 s), stopped |
| 808ac76 | bound | 4 | 1,287 s | 771,714 | 66.2 MHz / 11.86 ns | 438 | 208,813 (1,474 s), stopped |
| f1af5ad | bound | 1 | 1,563 s | 782,392 | 64.3 MHz / 13.43 ns | 213 | 237,982 (246 s), stopped |
| f1af5ad | bound | 4 | 1,220 s | 809,894 | 65.4 MHz / 12.80 ns | 361 | 212,898 (590 s), stopped |
| f1af5ad | hard | 1 | 1,375 s | 782,568 | 70.2 MHz / 13.39 ns | 349 | 153,785 (4,179 s), stopped |
| f1af5ad | hard | 2 | 1,250 s | 728,491 | 64.0 MHz / 14.04 ns | 960 | 75,160 (3,194 s), running |
| f1af5ad | hard | 3 | 1,155 s | 760,459 | 67.0 MHz / 14.09 ns | 232 | 217,147 (414 s), stopped |
| f1af5ad | hard | 4 | 1,390 s | 792,748 | 71.8 MHz / 13.61 ns | 116 | 140,923 (4,161 s), stopped |

Holding the time copies, valids and taps in the channels' columns left fewer long paths in the
estimate (172 and 383 path ends at 10 ns or more against 1,150 and 664 on the same netlist), but it
added about 5% of wire, and router1 slowed down sharply: on the same
netlist of bba417b the two bound placements had 175,614 and 195,569 arcs left after 3,300 s, while the
two placements without these regions had 60,627 and 59,054 left after the same time, and the
router's batch times rose from a few seconds to 20 to 60. The time copies' inputs are the three
copies' counts, so holding the copies at the channels triples the nets that cross the die. The
regions were taken out again (238eaf9), and the runs on the bound placements were stopped to free the
machine. The b1bdea3 runs were stopped for the same reason.

## Routed results

The netlist of bba417b (the descriptor taps, the NCO tick registers and the LANE_TRIM registers, the
CI netlist of that commit) routed on seeds 1 and 4 with `make pnr-seed`: 292,572 and 292,510 arcs,
"Routing complete" after 8,240 and 8,531 s of wall time. scripts/pnr_report.py and
scripts/cdc_report.py on their logs and reports:

| Clock | Required (MHz) | Seed 1 Fmax (MHz) | Seed 4 Fmax (MHz) | 0565401, seeds 1 / 4 (runs/pnr-fifth.md) |
|---|---|---|---|---|
| core_clk | 120.0 | 73.9, missed | 76.9, missed | 78.2 / 76.1 |
| adc_sclk[0] | 120.0 | 147.6 | 133.7 | 145.2 / 144.6 |
| adc_sclk[1] | 120.0 | 138.7 | 128.9 | 147.5 / 112.5 |
| adc_sclk[2] | 120.0 | 148.7 | 141.0 | 122.1 / 128.0 |
| adc_sclk[3] | 120.0 | 143.1 | 137.5 | 114.0 / 138.4 |
| ctrl_clk | 50.0 | 134.1 | 138.2 | 122.5 / 121.3 |

Hold violations reported: 0 on both. Utilisation (both): 67,799 of 83,640 LUT positions (81%), 65,690
flip-flops (79%), 333 LUT RAMs, 114 DP16KD, 114 MULT18X18D, 70 I/O.

Every adc_sclk domain now meets 120 MHz on both seeds, and the longest clock-domain crossing fell from
8.30 ns to 3.68 ns (seed 1, core_clk to adc_sclk[0]) and 4.52 ns (seed 4, core_clk_q to adc_sclk[1]),
because the capture no longer reads LANE_TRIM in its goal arithmetic. core_clk did not improve. Its
worst paths are no longer a port between units but logic of one unit spread over the die:

    seed 1, 13.53 ns (3.31 ns logic, 10.22 ns routing), channel 1's NCO seed engine
      clk-to-q  0.40  0.40 Source u_chan1.u_ddc.u_nco_tick.copy_a_TRELLIS_FF_Q_1.Q
      routing   1.72  3.57 Net u_chan1.u_ddc.u_nco.seed_en_LUT4_Z_D_LUT4_A_Z[1] (53,47) -> (53,51)
      routing   3.72  7.47 Net u_chan1.u_ddc.u_nco.u_seed_bit.d_..._D[1] (53,51) -> (45,85)
      ...       (the seed adder's carry chain, rtl/ddc_nco.sv line 50)

    seed 4, 13.01 ns (1.80 ns logic, 11.21 ns routing), inside control copy 1
      clk-to-q  0.40  0.40 Source u_seq.u_copy_b.q_TRELLIS_FF_Q_34.Q
      routing   3.77  5.18 Net u_seq.out_b[184] (58,50) -> (91,76)
      routing   3.99 10.92 Net u_seq.u_copy_b.n_LUT4_Z_106_D[2] (91,75) -> (59,42)
      routing   1.61 12.71 Net u_seq.u_copy_b.n[328] (59,42) -> (59,33)

The registered NCO tick did end its route in a register, but the seed engine behind it was placed over
38 rows, and a copy of the sequencer reached down to row 76. place_paths ranked the seed 4 path
among its worst (12.81 ns) but put the clock status into channel 1 first (15.27 ns), which the
router kept shorter than that estimate.

![placement, bba417b, static placer with the hard-block regions, seed 4](pnr-sixth-placement.png)

The netlist of f1af5ad (the clock status and valids registered as well; the current RTL adds only
the fault-queue merge of 112863f) was placed on seeds 1 to 4 without the bound regions. Seeds 1 and 4
routed more slowly than the netlist of bba417b (176,012 and 169,590 arcs left at 2,550 s, where
bba417b had about 81,000) and were stopped after about 4,170 s, with seed 3, to leave the machine to
seed 2, whose placement has the least wire. Seed 2 kept pace with the netlist of bba417b (75,160
arcs left at 3,194 s, where bba417b had about 65,000 at 3,000 s) and was still routing when this
record was written, about 1.5 hours before it would be expected to end; it ends with the session
and has no routed figures.

## What we take from it

- Registering the ports between units removed them from the worst paths, and the LANE_TRIM register
  closed adc_sclk on both seeds, but core_clk stays at 74 to 77 MHz because the placer spreads the
  logic of single units (a channel's NCO, a control copy) over 30 to 40 rows. A region for each
  unit's fabric, not only for its multipliers and EBRs, is the next step we see; the fifth campaign's
  regions for the control copies made routing slower, so such regions need room around them.
- Routing time varies by a factor of two or more between placements of nearly the same netlist (wire
  from 726,119 to 809,894), and the placements with more wire were the slow ones.

## Not checked

- The routed runs use router1 without timing weights, and the route step checks the derived clocks
  against nextpnr's 12 MHz default, as in runs/pnr-fifth.md; the Fmax figures are the achieved
  maxima, held against the interface table by scripts/pnr_report.py.
- Whether the regions would route with the time copies left free and only the taps and valids held
  was not tried. No run of the bound placements was routed to the end.
- The framer's level inputs from the control copies' state, which place_paths ranks near the top
  once the other paths are registered, are not registered at the framer.
- No bitstream was written, and no routed netlist was simulated.
