# Logic depth across unit boundaries

The placement estimate of `core_clk` is near 50 MHz against 120 MHz (runs/pnr-third.md), and nextpnr
prints no path before routing. To find which unit outputs and inputs are unregistered without a routed
design, scripts/path_depth.py counts the logic between registers in the synthesized netlist and names
the units each path leaves and enters. This record covers its first run on the whole slice.

## Method

A path starts at a flip-flop output, a RAM or LUT RAM data output, a multiplier output or an input
pin, and ends at a flip-flop DI, CE or LSR, any RAM or multiplier input, or an output pin. DP16KD and
MULT18X18D are mapped without their registers, so they end and start paths. The LUT RAM reads
without a clock, so its read address reaches its data output like a LUT. Depth is the number of
LUT4 levels plus 0.15 for every CCU2C cell on the path. The longest path is found in one pass over a
topological order of the net bits, and a combinational loop stops the script with the cells of the
loop.

A unit is a top-level instance (`u_chan0`, `u_seq`, ...) or `bf_top` for the glue in the top module.
yosys names a mapped cell after a nearby net, and that net often belongs to the next unit, so the
cell name alone misplaced whole chains of LUTs in our first tries. The script places a cell by the
RTL file in its `src` attribute when that file belongs to one unit or to the unit of the name, by its
own name when it has one (memories), and otherwise by the units of its neighbours, spreading out
from the placed cells.

## Run

    /usr/bin/python3 scripts/path_depth.py build/top/bf_top.json --carry-weight 0.15 --per-pair 3 \
      --out path_depth.txt --json path_depth.json

This is what `make depth` runs. We ran it on a copy of the current CI netlist (60,275 flip-flops,
as in the CI run of commit 523fa37), not in build/top. It took 19 s and 750 MB.

    netlist ... top bf_top, 111811 cells (60275 TRELLIS_FF, 42660 LUT4, 8252 CCU2C, 333 TRELLIS_DPR16X4, ...)
    units found from the RTL source 52016, from the cell's own name 447, from neighbours 59189,
      from the name alone 159; unit differs from the name for 4498 cells

Every one of the 20 paths below runs from `core_clk` to `core_clk`, except the host port path (row 10),
which is in `ctrl_clk`. Counting carry cells as whole levels instead (`--carry-weight 1`) puts the
adder chains first: `u_regs` to `u_seq` at 33 (2 LUT, 31 carry), `u_seq` to `u_regs` at 22 and
`u_seq` to each DDC seed at 21 (5 LUT, 16 carry).

## Deepest cross-unit paths

One path per unit pair, deepest first. Source lines are those of the netlist's commit.

| # | Start unit | End unit | Depth | LUT | Carry | RTL lines on the path |
|---|---|---|---|---|---|---|
| 1 | u_seq | u_chan2 | 10 | 10 | 0 | time_counter.sv:239, sequencer output vote, bf_chan.sv:228 |
| 2 | u_seq | u_regs (a bf_chan register) | 10 | 10 | 0 | time_counter.sv:239, bf_chan.sv:228 |
| 3 | u_seq | u_chan0 | 9 | 9 | 0 | time_counter.sv:239, bf_chan.sv:228 |
| 4 | u_seq | u_chan1 | 9 | 9 | 0 | time_counter.sv:239, bf_chan.sv:228 |
| 5 | u_seq | u_chan3 | 9 | 9 | 0 | time_counter.sv:239, mark, chan_fifo.sv:222 |
| 6 | u_cdc | u_regs | 8 | 8 | 0 | host_cdc.sv:131, regfile.sv:140-145 |
| 7 | u_chan2 | u_regs (a bf_chan register) | 8 | 8 | 0 | bf_chan.sv:228 |
| 8 | u_chan2 | u_scrub | 8 | 8 | 0 | calib.sv:487, scrubber.sv:161, scrubber.sv:247 |
| 9 | u_chan3 | u_scrub | 8 | 8 | 0 | calib.sv:487, scrubber.sv:161, scrubber.sv:247 |
| 10 | u_host | u_cdc | 8 | 8 | 0 | host_spi.sv:75, host_cdc.sv:70 (`ctrl_clk`) |
| 11 | u_ln_fp | u_ln_wp | 8 | 8 | 0 | tmr.sv:43, bf_top.sv `sq_ready`, `ln_push` |
| 12 | u_regs (a bf_chan register) | u_chan2 | 8 | 8 | 0 | bf_chan.sv:228 |
| 13 | u_seq | u_scrub | 8 | 8 | 0 | sequencer.sv:348, scrubber.sv:247 |
| 14 | u_sum | u_scrub | 8 | 8 | 0 | wsum.sv:196, scrubber.sv:247 |
| 15 | u_regs | u_chan0, 1, 3 | 7.2 | 6 | 8 | tmr.sv:38, calib.sv:198 |
| 16 | bf_top | u_regs | 7 | 7 | 0 | bf_top.sv:536, regfile.sv:513 |
| 17 | u_chan0 | u_scrub | 7 | 7 | 0 | calib.sv:487, scrubber.sv:247 |
| 18 | u_chan1 | u_scrub | 7 | 7 | 0 | ddc_nco.sv:108, scrubber.sv:247 |
| 19 | u_ln_wp | u_seq | 7 | 7 | 0 | tmr.sv:43, bf_top.sv `sq_ready`, seq_core.sv:730 |
| 20 | u_regs | u_seq | 6.65 | 2 | 31 | tmr.sv:38, sequencer.sv:185, time_counter.sv:239 |

At 0.45 ns a LUT (the figure of the third campaign's estimate) ten levels are 4.5 ns of cell delay
before any wire, and rows 1 to 5 and 8, 9 cross the die. They cannot meet 8.33 ns.

## What the top ten are

We read the RTL at each reported line.

- Rows 1 to 4, 7 and 12. `tick` leaves the sequencer after two LUT levels, the copy's output LUT and
  the output vote (`u_out_vote`, sequencer.sv:294), and reaches about 200 loads per bit over the
  whole die. In bf_chan's framer fault levels it meets `tick[31:0] == pend_at[0]` and
  `tick[31:0] == fco_at`, and the result selects the queue update, all in one cycle. Rows 2, 7 and
  12 are the same logic: its LUTs and the `pend_*` registers are named after `tlm_event`, and the
  neighbour rule left them in `u_regs` (see Weaknesses).
- Row 5. `mark` leaves the sequencer the same way and drives the FIFO start logic (`fill_bad`,
  `reading`, `armed_sync`) of chan_fifo.sv into a clock enable. One LUT of the path is shared with
  channel 0 (see below).
- Row 6. The host address register of the crossing feeds the region and page decode of regfile.sv
  into `page_part_d` in one cycle. The comment there says the address is held over the request, so
  the path is multicycle by design, but nextpnr has no multicycle constraint.
- Rows 8, 9 (and 13, 14, 17, 18). Every table port registers its `mp_ack` (calib.sv:487), but the
  scrubber ORs the acknowledges of all ports (`ack = |(mp_ack & port)`, scrubber.sv:161) and steps
  its state and the register file's table request in the same cycle. The acknowledges come from
  both sides of the die and the sum.
- Row 10. The SPI frame decode drives `rq_valid` into the crossing's request register. It runs at
  50 MHz, where eight levels fit, so we leave it.

## Shared channel registers and fanout

The four channels are flattened together, and yosys merged their identical registers and LUTs. One
copy then drives all four channels from one side of the die.

| Sink pins | Driver | Net | Units reached |
|---|---|---|---|
| 23,459 | DCCA | `u_clk.core_rst` | every unit (on a global buffer) |
| 1,875 | FF | `u_chan0.u_align.even` | u_sum 831, each channel about 260 |
| 489 | FF | `u_chan3.u_calib.sb_v[5]` | each channel about 122 |
| 384 | LUT | `u_chan0.u_ddc.u_nco.seed_en` | each channel 96 |
| 350 | LUT | `u_framer.take` | u_framer 348, u_sum 2 |
| 229 | FF | `u_chan1.u_ddc.first_q[7]` | each channel 41 to 80 |
| 210 | LUT | `tick[0]` (the vote) | all channels, u_regs, u_sum |
| 165 | FF | `u_chan1.y_valid` | each channel about 41 |

The calibration `m_now` register (4 LUT and 15 carry from `u_chan0.u_calib.m_now` into the other
channels' `rx_future`) and the NCO seed bit are shared the same way. Of the 432 unit crossings with
more than two levels on a side, 108 run between channels. Every one of those we read came from such
sharing, but we did not read them all.

## Fixes

1. bf_chan fault levels: compare one tick ahead and register the result (`lost_hit <= tick[31:0] +
   1 == pend_at[0]`, the same for `fco_at`). No latency is added, because every entry is written
   `LAT_ALIGN` (4,168) ticks before it falls due. The queue shift at a hit then needs a unit case
   with two changes of `lost` on consecutive ticks. Rows 1 to 4, 7 and 12.
2. Sequencer `tick` and `mark`: register the vote of the copies' next count in the sequencer, one
   register per consumer region (each channel, and one for the sum, framer and register file), kept
   apart by keep attributes. The registered value equals today's, so no interface moves, and it is
   recomputed every tick from triplicated state. Rows 1 to 5 and the DDC seed path.
3. bf_chan: keep its hierarchy, as the sequencer copies are kept, so that the four channels keep
   their own `even`, `sb_v`, `m_now`, `seed_en`, `first_q` and `y_valid`. This costs the merged
   cells back, which we have not counted.
4. Scrubber: register the OR of the acknowledges and the selected read word before the state
   machine. Every table read answers one tick later, so the scrub period derived for three ticks
   becomes four and the host section must say so. Rows 8, 9, 13, 14, 17 and 18.
5. Register file: register the region decode before the page decode. A host access takes one more
   core tick, which is invisible at SPI rates. Row 6.
6. Line-descriptor queue in bf_top: register `sq_ready` from the next pointer values, one entry early
   (`< 7`), and take `ln_push` from it. No latency is added while fewer than seven lines wait. Rows
   11 and 19.
7. Sequencer `time_next` (sequencer.sv:185): register `time_value + 12`. The value is written long
   before the 1PPS that loads it. Row 20.
8. Sequencer commit result: `cm_accept` and `cm_reason` are formed combinationally in seq_core.sv
   after a 32-bit compare and enter the register file's commit register (6 LUT, 16 carry). Register
   them in the copies. The commit handshake then answers one tick later.

## Weaknesses and what was not checked

- Depth is not delay. Wire is not counted, and these paths cross the die, so a short path can still
  fail and the ranking is only a guide until a routed run exists.
- 159 cells are placed by name alone and 59,189 by their neighbours. The `pend_*` logic of bf_chan
  sits in `u_regs` in the report because its cells are named after `tlm_event`. Rows 2, 7 and 12 were
  put right by reading the RTL, and other boundary cells can be off by one unit.
- The script does not separate clocks. It names the start and end clock of each printed path, and a
  path between two clocks (a synchronized crossing) would be listed like any other.
- A CCU2C counts as one carry cell for any of its inputs, and its two halves are modelled apart.
- The whole-design netlist in build/top was not used, as it is being rebuilt. None of the fixes was
  tried, and `make depth` was run only as `make -n depth`.
- The test suite (`pytest scripts/test_path_depth.py`, 17 tests) found one fault before this run:
  the LUT RAM read port was modelled on per-bit pin names that the netlist does not use. On bad
  input the script fails as it should:

      path_depth: error: combinational loop through spin_b -> spin_a -> spin_b
      path_depth: error: cannot read .../absent.json: No such file or directory
      path_depth: error: module top has no cells
