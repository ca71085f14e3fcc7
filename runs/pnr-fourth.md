# Fourth place and route campaign: router1 from the start of a session

The third campaign (runs/pnr-third.md) showed router2 levelling off at 40,000 to 45,000 overused
wires on every static placement, while router1 without timing weights made slow but steady progress.
This campaign started router1 on fresh placements at the start of a session, so that a run could go
on for as long as a session allows, and tried router2 once more with a much faster growth of its
congestion cost. No run routed the whole slice before the session's runs were stopped.

## Netlists

| Netlist | Change | TRELLIS_COMB packed | FF |
|---|---|---|---|
| 523fa37 (CI netlist of the same RTL as 541fdb1) | | 64,540 (77%) | 60,275 |
| 7cdce38 | channels mapped as their own modules | 66,057 (79%) | 61,501 |
| cb6a6a6 (synthesized, not placed) | sequencer finished bits, registered channel fault levels, line room flag, scrubber acknowledge | 66,727 (80%) | 61,637 |

With the top level flattened, yosys had merged equal registers of the four channels, so that one
aligner phase register drove 1,875 loads on both sides of the die and in the sum (runs/path-depth.md).
Keeping each channel as a module undoes that for 1,517 LUT positions and 1,226 flip-flops.

## Placement

`make pnr-seed SEED=n PNR_ROUTER=router1 PNR_TIMED=0` on exported trees, static placer. The wall times
include a machine shared with up to eight other runs.

| Netlist | Seed | Wall | Wire length | core_clk estimate |
|---|---|---|---|---|
| 523fa37 | 1 | 1,338 s | 846,055 | 57.2 MHz |
| 523fa37 | 2 | 1,549 s | 789,382 | 52.4 MHz |
| 523fa37 | 3 | 1,594 s | 815,958 | 53.6 MHz |
| 523fa37 | 4 | 1,521 s | 787,581 | 56.8 MHz |
| 7cdce38 | 1 | 1,982 s | 832,701 | 51.2 MHz |
| 7cdce38 | 2 | 1,902 s | 849,556 | 50.2 MHz |

The placement estimates also put two of the four `adc_sclk` domains below 120 MHz on some seeds
(80.4 to 115.2 MHz); they were not looked into.

![placement, 523fa37, static placer, seed 4](pnr-fourth-placement.png)

## router1 without timing weights

Arcs still to route, of 278,058 (523fa37) and about 280,000 (7cdce38):

| Run | 1,000 s | 2,000 s | 4,000 s | 6,000 s | 8,000 s | 10,000 s | Last |
|---|---|---|---|---|---|---|---|
| 523fa37 seed 1 | 206,590 | 184,617 | 157,130 | 143,155 | | | 133,920 at 7,573 s, stopped |
| 523fa37 seed 2 | 215,926 | 199,903 | 181,233 | | | | 168,656 at 5,736 s, stopped |
| 523fa37 seed 3 | 199,600 | 173,257 | 138,616 | 121,000 | 106,218 | 91,990 | 74,311 at 13,924 s |
| 523fa37 seed 4 | 171,488 | 142,068 | 106,990 | 85,822 | 70,429 | 55,503 | 37,675 at 13,995 s |
| 7cdce38 seed 1 | 207,539 | 193,096 | 172,703 | | | | 163,648 at 5,278 s, stopped |
| 7cdce38 seed 2 | 233,554 | 220,239 | | | | | 203,210 at 3,755 s, stopped |
| 5671d26 static seed 1 (placement of the third campaign) | 193,392 | 167,981 | 135,474 | 110,725 | 93,071 | 79,956 | 52,772 at 15,544 s |

Runs that could not finish within the session were stopped to give their cores to the others; the
last three were still routing when this record was written and ended with the session. The best
run, seed 4 of 523fa37, removed about 18 arcs a second in its first hour, 9 a second around 8,000 s
and 4 to 9 a second after 9,000 s, while rip-ups took back about 40% of what it routed. The seed
with the shortest wire (seed 4) also routed fastest, but seed 2 with nearly the same wire length was
the slowest, so wire length alone does not predict the router. The 7cdce38 placements, with the
channels kept apart, did not route faster than the 523fa37 ones in the time they ran; their
placements are 2% fuller.

## router2 with a faster congestion cost

router2 adds a fixed step (`router2/currCongWeightMult`, 2 by default) to the present-congestion weight
after every iteration. With a step of 10 and a history weight of 2 on the 523fa37 seed 4 placement,
three threads:

    iter=1 overused=103427    iter=2 overused=43712    iter=3 overused=40849
    iter=4 overused=47243     iter=5 overused=56684

It fell faster than with the defaults of the third campaign and then rose again, and was stopped.
A step of 30 with a history weight of 4 on 7cdce38 seed 1 gave 107,201 and 52,488 in its first two
iterations before it was stopped with the other runs that could not finish.

## Where the wire goes

A scratch count over the placed 7cdce38 seed 1 netlist (half-perimeter of each net scaled by the
square root of its pin count, grouped by bus name) gives no bus that dominates: the register
parameters `prm` (1,404 bits) take 2.9% of the total, `tick` 2.1%, the host write data 1.7% and the
calibration trailer data 1.2%, and the 60 largest buses together about a quarter. The congestion is
the sum of many buses and of local wiring in the middle of the die, not a few nets.

## What we take from it

- router1 without timing weights does route the slice, but at 4 to 10 arcs a second after the first
  two hours; the best run still had 37,675 arcs left after 13,995 s. At that rate a full run needs
  about six to seven hours after placement, which does not fit a session with its landing margin.
- router2 does not converge with default, slower or faster congestion growth.
- Routing in one session needs a less crowded middle of the die. The candidates we see are moving
  banked register pairs and slot fields out of triplicated flip-flops into SECDED RAM (an
  architecture change that needs its own review), registering and replicating the control buses per
  region so that the placer can pull each copy to its consumers, and synthesis with a delay target
  for abc9, which a first try (`abc9 -D 2500`, without the four-input limit of `-nowidelut`) did not
  settle.

## Not checked

No routed timing, hold or crossing figure exists. The placement estimates come from nextpnr's
post-placement timing. The bus count is a scratch script over the placed netlist and is not
committed. None of the RTL changes after 7cdce38 was placed.
