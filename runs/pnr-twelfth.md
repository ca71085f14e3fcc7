# Twelfth place and route campaign: the mark sample retimed per copy, the slip rule

This campaign routes the RTL of 24b5198, the RTL of every later commit of this revision. Against
d683946 it changes two things. Each falling-edge mark sample of a channel FIFO goes into its own
synchronizer chain and is voted after it (`tmr_sync_copies`), so the half-period path into the
rising-edge chain is one route from one flip-flop, and a reference edge sets no mark slip while the
reference is declared lost. The flow is that of the ninth campaign (`make pnr-seeds`, four seeds side
by side, timing-driven router1).

## Cause

On seed 1 of d683946 the three falling-edge samples were voted before the rising-edge chain, and the
placer put the vote LUT 19 columns from both ends:

```
routing  2.27  2.67 Net u_chan2.u_fifo.fall_1_copy[2] (108,19) -> (89,3)
routing  1.71  4.56 Net u_chan2.u_fifo.fall_1[0] (89,3) -> (107,14)
```

With the vote after the chains the half period holds no logic, and no seed of this campaign reports
the path.

## Results

Synthesis took 253 s. Packed: 72,119 LUT positions (86%), 71,007 flip-flops (84%). Placement took 828
to 892 s (788,163 to 825,844 of wire, seed 3 the least).

| Seed | Route (s) | core_clk (MHz) | adc_sclk (MHz) | ctrl_clk (MHz) | Hold | Worst crossing (ns) |
|---|---|---|---|---|---|---|
| 1, 2 | unfinished | | | | | |
| 3 (committed) | 8,444 | 85.2 | 148.0 to 156.9 | 155.2 | 0 | 4.27 core_clk to adc_sclk[1] (bound 8.29) |
| 4 | 9,397 | 83.8 | 148.7 to 168.4 | 152.1 | 0 | 4.05 (bound 8.29) |

Every crossing is within its bound on seeds 3 and 4 (core_clk to core_clk_q 2.29 and 2.67 ns against
6.22 ns). Both miss core_clk only, and the report fails the run for that and for the control copies
outside their regions (4,649 to 5,585 cells of each copy), as on every earlier campaign. The committed
seed moves from 1 to 3 (`PNR_SEED` in mk/pnr.mk), the seed with the least wire that meets every other
clock.

The worst core_clk path of seed 3 is again an unregistered status net across the die, channel 2's
`chan_running` into the register file's read value (11.73 ns, 9.54 ns of it routing):

```
routing  3.56  6.26 Net chan_running[2] (103,7) -> (84,53)
routing  2.11 10.80 Net u_regs.or_value_LUT4_Z_14_D_LUT4_Z_D[3] (85,53) -> (85,17)
```

The worst adc_sclk paths are full-cycle paths: channel 0's FIFO write pointer from the voted mark
(6.76 ns) and the holdover state in adc_sclk[2] (6.59 ns).

`make bitstream` packs seed 3 into 1,791,714 bytes. `make io-budget PNR_SEED=3 IO_BUDGET_DOC=1` wrote
the budget tables of the interface document from it: ADC margin 0.409 ns, ref_clk pad to PLL A 3.659
ns, reference hold margin at most 3.297 ns, 1PPS hold margin at most -0.486 ns, and the two 1PPS
margins add up to -0.504 ns, because the 1PPS pad arcs to the three sampling flip-flops spread 0.771 ns
(0.009 ns on seed 1 of d683946).

![placement of seed 3, RTL of 24b5198](pnr-twelfth-placement.png)

## Not checked

- Seeds 1 and 2 had 65,985 and 123,629 arcs left after 10,362 and 10,288 s when the landing time
  came, and end with it.
- The budget tables were written from seed 3 only, not from seed 4.
