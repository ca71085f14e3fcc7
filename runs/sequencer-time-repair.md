# Time counter repaired from a registered vote

The time counter of each sequencer copy computed its next count from the vote of the three copies,
so with the copies in separate regions the route across the gap sat in front of the 64-bit carry
chain (design review R14). Each copy now advances its count and lag on its own registers, registers
the vote of the three next to itself, and reloads from that vote advanced by two when it differed
(doc/spec/sequencer.rst, Repair of the count). Each copy's event timing reads its own count, so the
registered vote of the three next counts and the peer count ports are gone.

We compared the committed RTL of d2dbdc2 (before) with the working tree (after), both with
`make ooc-sequencer` (synthesis with the hierarchy kept, `scripts/check_tmr.py`, out-of-context
nextpnr-ecp5 at 160 MHz, seeds 1 and 2 side by side). The before run used a copy of d2dbdc2 taken
with `git archive`.

| | before (d2dbdc2) | after |
|---|---|---|
| LUT4 per copy | 3,062 | 3,199 to 3,216 |
| CCU2C per copy | 564 | 636 |
| FF per copy | 1,774 | 1,905 |
| sequencer LUT4 / CCU2C / FF | 14,250 / 2,876 / 14,733 | 14,677 / 3,092 / 15,126 |
| Fmax seed 1 / seed 2 | 104.46 / 114.63 MHz | 106.13 / 112.32 MHz |

```
before, seed 1  ERROR: Max frequency for clock 'clk': 104.46 MHz (FAIL at 160.00 MHz)
before, seed 2  ERROR: Max frequency for clock 'clk': 114.63 MHz (FAIL at 160.00 MHz)
after, seed 1   ERROR: Max frequency for clock 'clk': 106.13 MHz (FAIL at 160.00 MHz)
after, seed 2   ERROR: Max frequency for clock 'clk': 112.32 MHz (FAIL at 160.00 MHz)
```

The repair costs 131 flip-flops, 72 CCU2C and about 150 LUT4 per copy: the registered vote and the
copy's own count and lag of the same tick (192 flip-flops), the reload adders, and the miss test on
the voted lag, less the 64 flip-flops and the vote of the old count register. A single time counter
synthesized alone (`synth_ecp5 -nowidelut`) gives the same difference, 571 to 720 LUT4, 190 to 262
CCU2C and 449 to 580 flip-flops.

The critical paths after the change run in the commit check (seed 1) and from the transmit hold to a
channel tap (seed 2), and no time counter path is among them. The out-of-context run places the
copies freely, so it says nothing about the route between regions that the change removes from the
loop. core_clk has not been placed and routed with the copies in their regions, and the counts since
transmit of the plan are not built.
