# Third place and route campaign: reset classes, placers and router settings

The second campaign (runs/pnr-second.md) ended with the slice placed at 81% of the LUT positions and
router2 stalled at about 35,000 overused wires. This campaign brought the netlist back to 76% without
losing the heap placer, and tried both routers with several settings on heap and static placements.
No run routed the whole slice.

## Synthesis

Mapping every synchronous clear into LUTs had cost 2,938 LUT4. With `dfflegalize -minsrst 32` (commit
7c6e904) only clears of fewer than 32 flip-flops of a module become LUT logic.

| Netlist | LUT4 | CCU2C | FF | LUT positions packed | Synchronous reset classes |
|---|---|---|---|---|---|
| e7dff47, every clear in LUTs | 45,609 | 8,405 | 60,231 | 67,837 (81%) | none |
| 7c6e904, floor of 32 (tree of a51114a) | 42,942 | 8,430 | 60,231 | 65,240 (78%) | 47, smallest 32 |
| 5671d26, floor of 32, CI run from a clean checkout | 42,089 | | 60,142 | 64,033 (76%) | 47, smallest 32 |
| d8edd3b, two legalisation passes | 44,056 | | 60,142 | 65,930 (78%) | 9, smallest 34 |

A second pass that also counts clears gated by an enable cost 1,967 LUT4 and removed no class below the
floor, so commit c9075ab went back to one pass and added scripts/check_lsr.py, which fails `make synth`
on any synchronous class below 32 flip-flops. The only classes below 32 are the asynchronous resets of
the reset synchronizers (3 and 9 flip-flops).

## Placement

| Netlist | Placer | Result | Wall | core_clk estimate |
|---|---|---|---|---|
| 7c6e904 tree | heap, seeds 1 and 2 | legal | 2,106 and 1,733 s | 45.7 and 46.9 MHz |
| 7c6e904 tree | heap with the region script, seed 1 | no legal site for a carry cell after 10,001 attempts | | |
| 7c6e904 tree | static, seeds 1 and 2 | legal, wire length 862,000 and 819,000 | 1,498 and 1,517 s | 53.3 and 52.2 MHz |
| 5671d26 | static, seeds 1 and 2 | legal, wire length 804,000 and 800,000 | 1,237 and 1,201 s | 47.0 and 49.5 MHz |

The heap placer leaves about 25% more wire than the static placer (1,010,000 against 800,000 to
860,000), and it pulls the calibration and aligner units of all four channels into the middle of the
die. Measured with a scratch script on the placed netlists, the calibration and aligner nets average 8
to 12 tiles of half-perimeter, against 4 to 5 for the control copies.

![placement, 5671d26, static placer, seed 2](pnr-third-placement.png)

The estimated worst core paths start at the time counter of a sequencer copy and end at the NCO seed
registers of the DDCs on both sides of the die (the seed is FTW times the time count, formed in one
cycle over about 36 carry and LUT levels), then at calibration multiplier registers far from their DSP
and at the commit register of the register file feeding the schedule start. These come from a scratch
estimate over the placed netlist (0.45 ns a LUT, 0.06 ns a carry step, 0.25 ns plus 0.045 ns a tile of
wire), which is not committed, not from nextpnr, which prints no path before routing.

## Routing

A placed netlist carries its settings, and a setting in the netlist wins over the command line:
`--no-tmdriv` on the routing call changed nothing (82,753 against 85,546 overused wires in iteration
1 only once `timing_driven` was cleared in the netlist itself). router2 lowers the congestion cost of
an arc by its criticality, down to 5% for a critical one, so with core_clk near 50 MHz we cleared
`timing_driven` to give every arc the full cost. It made no clear difference.

Overused wires by router2 iteration:

| Placement | Settings | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 | 9 |
|---|---|---|---|---|---|---|---|---|---|---|
| e7dff47 heap 1 | alternate weights | 85,546 | 90,867 | 90,425 | | | | | | |
| 7c6e904 heap 1 | untimed | 121,787 | 89,604 | 82,018 | 83,302 | | | | | |
| 7c6e904 heap 2 | untimed, alternate weights | 77,287 | 81,016 | 83,216 | | | | | | |
| 7c6e904 static 1 | default | | 75,328 | 59,469 | 52,464 | 50,921 | | | | |
| 7c6e904 static 1 | untimed, alternate weights, box margin 8 | 65,403 | 56,327 | 51,395 | 48,706 | 47,021 | 45,858 | | 44,793 | 44,191 |
| 7c6e904 static 2 | default | | | 54,051 | 46,944 | 44,566 | 44,529 | 46,957 | | |
| 7c6e904 static 2 | untimed, history weight 2, present growth 0.5, margin 6 | | 89,086 | 77,237 | 68,521 | | | | | |
| 5671d26 static 2 | default | | | | | | 40,232 | 40,940 | 43,042 | |

Each router2 iteration took 6 to 10 minutes with other runs on the machine. Static placements start
lower and fall faster, but every run levels off between 40,000 and 45,000 overused wires. A congestion
map of the default run on 7c6e904 static seed 2 splits the overuse by wire type (iteration 3: 14,776
tile-local wires, 12,445 V02, 9,325 H06, 4,532 H01), and a debug trace of the nets that cross the
thread partitions found the long H06 and V06 wires and the LUT D inputs most often shared.

router1 with `timing_driven` cleared makes steady but slow progress on the static placements (arcs
still to route):

| Placement | 400 s | 1,000 s | 1,600 s | 2,200 s | 3,800 s | 5,100 s |
|---|---|---|---|---|---|---|
| 7c6e904 static 2 | 235,446 | 204,435 (1,366 s) | | 184,668 (2,494 s) | 162,328 | 147,896 |
| 5671d26 static 1 | | 191,137 (957 s) | 166,996 | 153,069 | 128,920 (3,772 s) | 121,165 (4,339 s) |
| 5671d26 static 2 | | 199,964 (949 s) | 178,346 | 165,314 | 142,488 (3,762 s) | 136,300 (4,307 s) |

The rate falls as the congestion grows: on 5671d26 static 1 the arcs left dropped by about 46 a second
in the first 1,000 s and by about 14 a second after 3,800 s, with about a third of the routed arcs
ripped up again. At that rate the run would need two to three more hours, and it was stopped with the
session's runs. No router1 run finished.

## What we take from it

The slice at 76% to 78% of the LUT positions and 72% of the flip-flops does not route with nextpnr
0.11 in the time of a session. The overuse is spread over the middle of the die, where the channels,
the sum, the register file and the control copies all meet, rather than held in a few nets, so router
settings move it little. What we see as the way forward:

- Cut the control block, which is still about 28,700 LUT positions against its row of 7,500, and the
  flip-flops, about 21,000 of which take their input straight from another flip-flop (e7dff47).
- Keep each channel's calibration and aligner near its own side (region constraints that the heap
  placer can legalise, or the static placer with regions once it legalises at this density).
- Pipeline the NCO seed product and the other cross-die control paths, which the placement estimate
  puts near 20 ns.

## Not checked

No routed timing, hold or crossing figure exists, and `make pnr` has not been run end to end in this
campaign; the runs above used the same nextpnr calls by hand on exported trees, with the stored
settings rewritten by a scratch script. `make pnr` now does the same through scripts/pnr_settings.py
(`PNR_ROUTER=router1 PNR_TIMED=0` repeats the router1 runs above). The region script was
not tried with the static placer at this density.
