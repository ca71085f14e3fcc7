# Eleventh place and route campaign: the holdover mends at full size

This campaign routes the RTL of d683946, the first with every repair of this revision: the holdover
domain held in reset while channel 2 is lost, the hold after a holdover reset until PLL A has been
locked for 8.5 us, the held-phase start of the holdover divider and the two-stage ADC and holdover
reset chains. The flow is that of the ninth campaign (`make pnr-seeds`, four seeds side by side).

## Results

Packed: 72,118 LUT positions (86%), 71,007 flip-flops (84%). Placement took 981 to 1,196 s (766,205
to 816,458 of wire).

| Seed | Route (s) | core_clk (MHz) | adc_sclk (MHz) | ctrl_clk (MHz) | Hold | Worst core_clk to adc_sclk (ns) |
|---|---|---|---|---|---|---|
| 1 | 5,971 | 88.7 | 109.7 (adc_sclk[2]) to 147.8 | 162.1 | 0 | 6.24 (bound 8.29) |
| 2 to 4 | unfinished | | | | | |

Every crossing is within its bound (core_clk to core_clk_q 2.69 ns against 6.22 ns). adc_sclk[2]
misses on a half-cycle path of channel 2's FIFO mark sampling, from the falling-edge sample at
(108, 19) through its vote at (89, 3) into the synchronizer at (107, 14):

```
routing  2.27  2.67 Net u_chan2.u_fifo.fall_1_copy[2] (108,19) -> (89,3)
routing  1.71  4.56 Net u_chan2.u_fifo.fall_1[0] (89,3) -> (107,14)
```

The ninth campaign met every adc_sclk on three seeds with the same FIFO, so the miss is one of
placement, not of the new holdover logic. The budgets and the bitstream (1,790,150 bytes) come from
this seed; `make io-budget PNR_SEED=1 IO_BUDGET_DOC=1` wrote the tables of the interface document.

![placement of seed 1, RTL of d683946](pnr-eleventh-placement.png)

## Not checked

- Seeds 2 to 4 had 25,000 to 72,000 arcs left when the session's landing time came, and end with it.
- The critical core_clk path of seed 1 was not read.
