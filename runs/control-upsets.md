# Single upsets in the table ports, clock status and capture control

Several registers whose upset outlasts the samples in flight were single flip-flops. In front of
every table EBR the port registered the bus request, write flag and address once, so an upset of
the write flag during a read, or of the request while the bus rested after a write with `mp_we`
high, wrote the bus's last code word into a table, and an upset address bit moved a write. Neither
leaves an error that the scrub can see. An early acknowledge from an upset read flag hands the
scrubber the port's last word, which after a repair is the replaced word with its error. The
clock-status synchronizer, each channel's register of it and the capture's restart state stopped
and retrained channels on one upset. While testing these we found that one upset of a reset chain
or of the core lock flag resets the whole core, and that the capture's failure flag, delay load
and word-align pulses restart their channel.

We made the port registers `tmr_reg` loaded every tick (request, write flag, address and read
flags; the write and read code registers stay single, since an upset there is one bit in error),
the capture's restart state one 26-bit `tmr_reg` with its pins, the failure flag and alignment
pins `tmr_reg`, and every synchronizer of this control three chains voted at the output
(`tmr_sync`, `reset_sync`, the lock flags). No cycle moved, so the model and the top-level
expectations are unchanged.

## Runs

All on the working tree of this revision, from the repository root.

```
make lint lint-capture
make unit-ports unit-capture unit-faults unit-upsets-old
make unit-ddc unit-aligner unit-calib unit-wsum unit-sequencer unit-host unit-lib tmr-sequencer
make unit-capture-full unit-capture-icarus
make sim-ci; make sim-top CASE=ref_drop; make sim-top CASE=adc2_stop
make ooc-ddc; make ooc-ddc DDC_SEED=2 DDC_BUILD=build/ddc/seed2; make ooc-capture
make synth stat pack              # and the same on a git archive of d2dbdc2
```

```
tb_ports: 1344 trials, 0 disturbed a port, 0 of them without an upset
control upsets: 156 applied, 0 errors                       (unit-capture, Verilator and Icarus)
tb_faults: 44 runs, 0 errors
unit-upsets-old: every testbench fails on the RTL of d2dbdc2
  tb_ports: 528 trials, 233 disturbed a port, 0 of them without an upset
  control upsets: 52 applied, 80 errors (28 upsets stop a channel or reset a domain)
  tb_faults: clock status copy 0: FIFO hold raised for 1 ticks (and copies 1 and 2)
sim-ci: 13 of 13 cases pass; ref_drop 17,042 and adc2_stop 2,258 words passed, 0 failed
clk: 161.2 MHz (seed 1), 171.0 MHz (seed 2)                 (ooc-ddc)
$glbnet$core_clk 167.3 MHz, $glbnet$adc_sclk 175.5 MHz      (ooc-capture)
```

On the earlier RTL the port trials disturb every kind of port: a write flag upset during a read or a
request upset between requests writes the resting code word, an address upset during a write
changes two words, and a read flag upset gives an early or extra acknowledge. The capture upsets
that stop a channel there are both unsettled stages, every reset chain bit and both lock flags, the
three state bits, the top bit of the quiet count, the ECLK stop, CLKDIVF reset and gearbox reset,
both failure stages, the failure flag and both align pulses.

## Cost

| Netlist | LUT4 | CCU2C | FF | Fmax, seed 1 / 2 |
|---|---|---|---|---|
| DDC out of context, d2dbdc2 | 1,308 (2,612 placed) | 545 | 4,092 | 166.0 / 147.8 MHz |
| DDC out of context, this revision | 1,329 (2,633 placed) | 545 | 4,138 | 161.2 / 171.0 MHz |
| Capture, one channel, d2dbdc2 | 386 | 109 | 406 | adc_sclk 168.5, core_clk 211 MHz |
| Capture, one channel, this revision | 440 | 94 | 476 | adc_sclk 175.5, core_clk 167.3 MHz |
| Whole slice after synthesis, d2dbdc2 | 44,701 | 8,751 | 65,718 | - |
| Whole slice after synthesis, this revision | 45,148 | 8,776 | 66,893 | - |
| Whole slice packed, d2dbdc2 / this revision | 67,791 / 68,308 LUT positions | | 65,718 / 66,893 | - |

The DDC's critical path on seed 1 runs through the NCO seed engine before and after, and the two
seeds move in opposite directions (166.0 to 161.2 MHz and 147.8 to 171.0 MHz), so the change is
placement spread, not the ports. The earlier netlist misses the 160 MHz aim on seed 2.

The first capture placement reached only 159.3 MHz in core_clk, through the vote of the restart
state into the step counter. The step count is read only from C_STOP to C_START, so it now rests at
zero in C_LOST and C_RUN, which takes the loss and failure tests out of its logic. The worst core_clk
path now runs from the voted state through `lost` into the FIFO's hold logic.

## Not checked

The top-level register walks do not reach the new copies, and no routed run of the whole slice was
made. The scrubber's own registers, the FIFO read side and mark logic in chan_fifo and the holdover
state machine remain single flip-flops (README, known issues).
