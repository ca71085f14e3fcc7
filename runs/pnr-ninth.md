# Ninth place and route campaign: two-stage ADC reset chains and the holdover reset

This campaign routes the RTL of 1ecd075, which holds the holdover domain in reset while channel 2 is
lost and gives the ADC reset synchronizers two stages. In the eighth campaign the crossing from
core_clk to adc_sclk[0] read 8.44 ns against its 8.29 ns bound. Its path ran from channel 0's capture
state through the reset decode into the asynchronous clear of one flip-flop of the ADC reset chain,
placed at (76, 78) while the other eight sat in tile (11, 21):

```
routing  6.18  8.15 Net u_chan0.u_capture.adc_arst (6,8) -> (76,78)
Sink u_chan0.u_capture.adc_reset.chains.voter.c_TRELLIS_FF_Q.LSR
```

nextpnr keeps one clock and reset class per logic tile, and three voted chains of three stages make
a class of nine flip-flops, one more than a tile holds. At 84% of the flip-flops the legaliser found
no free tile near the first one for the ninth. With two stages the six flip-flops of each ADC and
holdover clear class fit one tile. The other classes of nine (core and control reset chains, PLL lock
flags) are cleared from their own domain or from `rst_n`, not across a crossing.

The flow is that of the eighth campaign (`make pnr-seeds`, static placer, multipliers and EBRs in
their column regions, router1 timing-driven against every clock of the interface table), run beside
the tenth campaign and unit simulations (load 8).

## Results

Packed: 72,029 LUT positions (86%), 70,938 flip-flops (84%).

| Seed | Place (s) | Route (s) | core_clk (MHz) | adc_sclk (MHz) | ctrl_clk (MHz) | Hold | Worst core_clk to adc_sclk (ns) |
|---|---|---|---|---|---|---|---|
| 1 | 950 | 7,884 | 77.3 | 138.4 to 158.1 | 124.7 | 0 | 3.62 (bound 8.29) |
| 2 | 1,078 | unfinished | | | | | |
| 3 | 1,082 | 5,990 | 78.3 | 153.6 to 167.9 | 156.9 | 0 | 3.71 |
| 4 | 948 | 7,737 | 80.5 | 121.2 to 162.4 | 149.2 | 0 | 3.30 |

Every crossing is within its bound on the three routed seeds (core_clk to core_clk_q 3.09 ns on
seed 3 against 6.22 ns). core_clk misses as before. Its worst paths are now status nets that cross the
die unregistered: `ref_lost` from the sequencer at x = 117 to the framer at x = 8 (seed 1, 7.29 ns of
routing on one net), channel 0's `chan_running` into the register file's read value (seed 3, 5.35 ns)
and channel 3's `lost` (seed 4). The region check fails as in every run of this flow.

![placement of seed 1, RTL of 1ecd075](pnr-ninth-placement.png)

## Not checked

- Seed 2 was stopped with 101,182 arcs left after 7,841 s of routing, to leave the machine to the
  tenth campaign.
- The committed interface budget tables come from the eleventh campaign (runs/pnr-eleventh.md); seed 1 of
  this campaign gave a 1,797,459-byte bitstream and budgets that were later replaced.

## Tenth campaign, stopped

The RTL of d710e93 (the realignment hold) was placed on four seeds in 807 to 974 s, with 760,491 to
794,090 of wire and core_clk estimates of 56 to 66 MHz, and routed beside the ninth campaign. After
about 7,800 s of routing the seeds still had 48,286 to 94,609 arcs left, and they were stopped once
the RTL had changed again (d683946).
