# Release checks: full-rate run, smoke on the netlist and the release target

The requirements list the checks of a release. This record covers three of them that had no target
before: a full-length Verilator run that shows the stated rates, the smoke case on the synthesized
netlist, and one target that runs every check from a clean checkout. All runs were made on the working
tree of this revision (base commit d5c5b3d).

## Full-rate run

```
make sim-rates          # model run of tests/cases/rates.yaml, then tb_top +rates
```

The case `rates` enables all four channels with windows of 7,736 samples in a PRI of 8,000 samples.
That is the longest window the commit check accepts, because the lead rule needs o_1 + a_c >= b_c + 264,
so WIN_LEN <= PRI - 264. The windows of successive pulses are therefore 264 samples apart, and seven
lines run back to back over 146,104 ticks. The model took 27 to 41 s and the Verilator run 39 to 52 s,
depending on the load of the machine.

With `+rates` the testbench counts, in every tick where a channel's `trm_rx_gate` pin is high, the
capture samples that reach the channel (`x_ok`) and the DDC outputs, and times the open gates in
simulated time. The link receiver counts the sample words and times each line from the start of its
first sample word to the end of its last, so any idle word inside a line lowers the figure. The run
fails below 120 MSPS into a channel, 60 MSPS complex out of a DDC or 3.84 Gb/s of payload, with a
tolerance of 1 ppm for the picosecond rounding of the clock models. Every word is compared with the
model as in every case.

| Check | Count | Time | Rate |
|---|---:|---:|---:|
| ADC samples into each channel (7 gates, all four channels equal) | 108,304 | 902.533 us | 120.0000 MSPS |
| DDC outputs of each channel | 54,152 | 902.533 us | 60.0000 MSPS complex |
| Link sample words, both streams | 108,304 | 902.533 us of line spans | 3.84000 Gb/s |

The run passed with 108,663 checks and 0 failures. Every line's sample words left with no idle word
between them, so the link carried exactly one 32-bit payload a tick while a line was sent.

To see the check fail, we planted a stall in a copy of rtl/framer.sv that holds the sample read for one
cycle in every 251. Every word still matched the model, because idle words may fall anywhere, but the
link figure dropped to 3.82488 Gb/s over 906.100 us and the run failed (108,662 passed, 1 failed). A
first plant with a period of 256 cycles changed nothing, because the stall always fell on the second
word of a position, which does not wait for the buffer.

## Smoke case on the synthesized netlist

```
make sim-netlist        # NET_CASE=smoke by default
```

The target writes the JSON netlist of `make synth` as Verilog (`read_json; write_verilog -noattr`) and
builds it with Verilator together with tb/tb_top.sv compiled with `BF_NETLIST`. The cell models are
yosys's own, read where yosys installs them (ecp5/common_sim.vh and ecp5/ccu2c_sim.vh for LUT4,
TRELLIS_FF, CCU2C and TRELLIS_DPR16X4). yosys's DP16KD and MULT18X18D are empty shells, so
rtl/sim/netlist holds models of both, limited to the configurations the netlist uses (DP16KD ports of
9, 18 and 36 bits without output registers, MULT18X18D without registers). Each model stops the run
on any other setting. The clock and I/O primitives use the models of rtl/sim, as for the RTL.

The netlist of this tree has 45,513 LUT4, 8,754 CCU2C, 333 TRELLIS_DPR16X4, 67,043 TRELLIS_FF,
114 DP16KD and 114 MULT18X18D (`make stat`, synthesis 662 s). yosys keeps the four channels, the three
sequencer copies, the commit check and the event unit as modules of their own.

The smoke case needs these backdoors of the RTL run, and the netlist run replaces them as follows:

| RTL backdoor | On the netlist |
|---|---|
| `$readmemh` of the FRAC, HB, PRI, REPLICA and WEIGHT tables into the RAM arrays | scripts/netlist_preload.py writes the same words into the rows of the 46 DP16KD cells that hold them, which it finds from each cell's read-data and address nets, and the DP16KD model loads them at time 0 (`+ebr_preload`) |
| `MARK_EDGE` of each channel through the upset hooks of the three register copies | forced on each channel module's `mark_edge` input port |
| tick 0 from `core_rst`, the clock from `core_clk`, the counter from `tick` | the same nets, which the netlist keeps by name |

The differences from the RTL smoke run are these. The tables sit in the block RAMs from
configuration, as a bitstream would place them, where the RTL loads its arrays at time 0 too. The
three copies of each `MARK_EDGE` register keep their reset value behind the forced port, so a host read
of `MARK_EDGE` would return 0 (the smoke case reads no such register). The trace, the register and table
upsets, domain resets and restart plans are left out of the netlist build, and a case that asks for
any of them fails.

### Result: the smoke case fails on the netlist

The first build took 4,771 s, nearly all of it in gcc on one unsplit file of the flattened
evaluation. Its run stopped at time 0 in the DP16KD configuration check, because the framer's
4,096 x 4 RAM uses 4-bit ports, which the model did not have yet. We added 1, 2 and 4-bit ports (a
layout of our own, allowed only without an INIT) and split the generated functions
(`--output-split-cfuncs 2000`). The second build took 1,562 s, and the run took 148 s for the
517 us of the case, against 18 s for the RTL.

The run fails. The SPI frames of the setup match up to the read of `COMMIT_STATUS` (frame 17), which
returns 0x003f0064 where the RTL and the model give 0x003f0003. The setup commit is refused with
reason 6 (lead) instead of accepted, so `START` has no effect, no pulse follows, the TRM pins stay
low from tick 30,000 and no link word arrives. The 25 frames before and the telemetry reads after
show nothing else.

```
spi_host: frame 17 at tick 21200: read a30043003f0064d64f expected a30043003f0003ca0e mask fffffffffffff80000
tb_top: FAIL at tick 30000: TRM pins 00000000, expected f0000000 mask fff00000
link_rx: FAIL link ended after 0 words, next expected 53a5010c1f
```

The lead rule reads PRI[0] (3,000 samples) through the commit check's table reads, and TX_LEN,
RANGE_DELAY and WIN_LEN from the banks that the setup frames wrote. The preload file puts 0xbb8 and
0xd into row 0 of the two PRI cells, which is the code word 0x340bb8 of the model. We have not found
the cause in the time of this run. The candidates are our own models (the DP16KD read in
read-before-write mode, which the PRI table uses, and the yosys CCU2C model under Verilator), the
preload mapping of the PRI table, and a real difference between the netlist and the RTL in the commit
check. The next step is to trace the check's table reads and its lead compare in both runs.

## Release target

```
make release            # hours: CI, four routed seeds, bitstream, coverage and the runs above
```

The target runs, one after the other, `make ci`, the four seeds of `PNR_SEEDS` side by side (each with
its own log and result), `make bitstream`, `make coverage`, `make sim-netlist`, `make sim-rates` and
`make sim-top-icarus`, each into build/release/<part>.log. It then prints each part's result and wall
time, CI's step lines (the pin check is one of them), the coverage figure and the rate lines. It fails
on any failed or missing part, when the committed seed misses a clock, when none of the other three
seeds meets every clock, and when any seed's summary lacks the crossing table of scripts/cdc_report.py.

We did not run the whole target, because the four seeds take several hours each. A run with only the
pin check as its part failed as it should, on the missing result of seed 1, the four missing reports
and no other seed. The parts we ran on their own are listed below.

| Part | Command | Result |
|---|---|---|
| Lint | `make lint` | passed |
| Pin check | `make check-pins` | passed |
| Four-state run (Icarus) | `make sim-top-icarus` | 8 passed, 0 failed, 161 s |
| Full-rate run | `make sim-rates` | 108,663 passed, 0 failed, 52 s |
| Top-level CI cases, with the changed testbench | `make sim-ci` | 15 of 15 cases pass, 0 failed |
| Netlist smoke | `make sim-netlist` | fails: setup commit refused (reason 6), no link word; 148 s run, 1,562 s build |
| Seeds, bitstream | `make pnr-seeds`, `make bitstream` | not run |
| Coverage | `make coverage` | not run again (runs/coverage.md) |
