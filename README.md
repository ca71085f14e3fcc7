# Receive beamformer slice

The receive beamformer of a small-satellite L-band SAR on one LFE5U-85F-8BG381: four 120 MSPS ADC
channels captured over LVDS, down-converted and decimated to 60 MSPS complex, calibrated, aligned,
weighted and summed into a composite range line, and sent with one selectable channel over a ten-lane
LVDS link. Control is triplicated and every table carries SECDED with a scrubber.

## Layout

| Folder | Contents |
|---|---|
| doc/ | specification, interface document (pins, clocks, registers, link, host frame), floorplan, design review; unit sections in doc/spec/ |
| rtl/ | SystemVerilog of the slice; rtl/lib/ shared cells; rtl/sim/ simulation models of the ECP5 primitives; rtl/gen/ generated table images |
| model/bfmodel/ | bit-exact Python model, the reference the RTL matches word for word |
| tb/ | top-level testbench and unit testbenches (tb/unit/) |
| tests/ | pytest suites; tests/cases/ scenarios and the planted-fault table |
| scripts/ | generators, checks, place-and-route reports and figure scripts |
| constraints/ | the LPF, generated from the pin table |
| mk/ | make fragments, one a unit, plus top.mk (whole design) and pnr.mk (place and route) |
| runs/ | records of runs that decided something, failed ones too; runs/known-issues.md holds the detail of the known issues below |

## Build and test

The test command is

    make ci

`.ci/run` installs the Debian packages it uses and calls it. The tools are used where they are
installed: yosys (read_slang built in), nextpnr-ecp5, ecppack, Verilator 5 and Icarus 13. `build/` is a
scratch folder, and synthesis and place-and-route are redone only when the hash of their inputs
changes.

`make ci` runs its steps side by side on `CI_JOBS` job slots (4 by default): whole-design synthesis with
`nextpnr-ecp5 --pack-only`, every top-level case marked for CI against the model, the pytest suites,
Verilator and Icarus lint, the planted-fault check, the library and channel fault-level testbenches, the
output gearbox model testbench, the capture and clocking testbench, and the pin and clock check. It prints each step's result and wall time
and the log tail of every failed step, and fails if any step fails or leaves no result. It needs a git
checkout.

| Target | What it runs |
|---|---|
| `make unit-<unit>`, `make ooc-<unit>` | unit testbench against the model, and the unit placed alone at 160 MHz (capture, ddc, calib, aligner, wsum, framer, sequencer, host, lib) |
| `make sim-top CASE=<name>`, `make sim-ci`, `make sim-top-icarus` | one top-level case, the CI cases, the four-state run |
| `make unit-gearbox` | the ODDRX2F and ECLKSYNCB models alone: word phase from the reset release, a late release, a stopped edge clock |
| `make sim-resets`, `make reload-sweep`, `make r1-sweep` | each domain reset alone; 20 reloads with the 1PPS swept; 34 ADC phase points with restarts |
| `make upset-campaign`, `make upset-count-bad` | every triplicated flip-flop and table bit position upset once, with the count check and its failing input |
| `make sbs-sequencer`, `make time-sequencer` | the sequencer and its time counter cycle for cycle against the RTL of d2dbdc2 |
| `make unit-ports`, `make upset-walk` | every copy of the table ports' request registers upset; the earlier bit walks of one word of each table kind |
| `make unit-upsets-old`, `make unit-upsets-old-fifo`, `make unit-wsum-single`, `make unit-framer-single`, `make unit-aligner-decoded-weak` | the upset tests on RTL without the triplication, which must fail |
| `make sim-netlist`, `make sim-rates`, `make release` | smoke on the synthesized netlist; the full-rate run; every release check from a clean checkout, the four seeds included |
| `make synth`, `make pack`, `make coverage`, `make depth` | synthesis, pack, line coverage by the top-level cases, logic depth by unit |
| `make pnr`, `make pnr-seeds`, `make bitstream` | place and route on the committed seed or four seeds, with the clock, hold, crossing and region reports; the bitstream of a routed seed |
| `make io-budget PNR_SEED=<n>`, `make io-budget-small`, `make io-budget-bad` | the interface budgets with the routed delays of a seed of `make pnr` or of the I/O placed and routed alone, and with `IO_BUDGET_DOC=1` the budget tables of doc/interface.rst from that run; the budget script failing on an unrouted netlist and on one without its PLLs |

`make pnr` places and routes the committed seed (`PNR_SEED`, 3). It uses the static placer with the multipliers and EBRs in their column regions
(`PNR_REGIONS=hard`; doc/floorplan.rst), sets every clock of the interface table before placement and
routing, and routes timing-driven with router1 in a second nextpnr call. Its report fails on a missed
clock, a clock routed against any other frequency, a hold violation, an unbounded crossing, an
unfinished run or control copies outside their regions. The placement picture of its report needs
matplotlib (Debian package python3-matplotlib), which CI does not install.

## Status

Each figure names its commit and record. A commit marked "tree of" is the working tree the run was
made on, which landed as that commit.

| Target | Figure | Met | Record |
|---|---|---|---|
| Every port on its pin, I/O standard and termination; LPF generated from the pin table; planted LPF and flow faults | pin check passes with the 20 ADC pairs terminated on chip; a planted LPF clock frequency and Makefile speed grade both caught (commit d3810f5) | yes | `make check-pins`, `make plant` |
| Passband ripple within 0.1 dB | 0.0008 dB (decimator), 0.075 dB with the fractional delay at all 64 steps | yes | runs/ddc-unit-timing-figures.md, runs/aligner-wsum-unit-timing-figures.md |
| Calibrated pulse power flat within 0.2 dB, gain stepped 1 to 20 dB | 0.133 dB over the whole chain | yes | runs/model-figures.md |
| Sine-fit SINAD within 0.5 dB of double precision | 0.10 dB | yes | runs/model-figures.md |
| RTL word for word against the model, top-level CI cases | 29 cases, 0 failed (`make sim-ci` on commit ed2143d) | yes | `make sim-ci` |
| Every protected flip-flop and RAM bit position upset once, word for word | 31,971 flip-flops of 809 triplicated registers, and 1,254 table and 271 slot bit positions of both banks, every link word matched (tree of 7dea704); the synchronizer chains and single flip-flops are not campaign targets | in part | runs/top-upsets.md |
| Each clock domain reset alone in mid-traffic, with an access right after | ctrl_clk, core_clk and each adc_sclk (resets and resets_core in CI, resets_adc), 0 failed, seven bad inputs caught (tree of e50b75a) | yes | `make sim-resets`, doc/specification.rst |
| Reload resynchronizes by itself (R4) | 20 of 20 1PPS points and an echo-buffer flip, every resumed transmit, window and line tag equal to the run without the reload (tree of 68e9ed8) | yes | runs/top-reload.md |
| Fixed latency with drifting ADC clocks | drift_long and drift_restart in CI; 32 drifts stop within 0.1 ns past the followed range (tree of f01189f) | yes, within the followed range | runs/capture-drift-follow.md |
| Lost ADC clock flags its channel, lost reference flags every line | adc2_stop and ref_drop, 0 failed (tree of 89eea1d); adc2_absent and adc1_absent, 0 failed (commit 786a771); adc2_late and adc2_late_window (ADC 2's clock starting while lines stream), 0 failed in CI, failing on e7eb36a (commit e2b1f75); ADC 2 stopped in holdover, a late ADC 2 clock and four PLL input changes while channel 2 is lost pass in `make unit-capture`, in CI | yes | runs/top-fault-cases.md, doc/spec/capture.rst |
| Loss counters and sticky status bits count faults, not resets | loss_counts and loss_counts_reset: every event counter 0 after a power-up reset and a reset in mid-stream, REF_LOSSES 1 after one outage, 0 failed; 10 reads failing on c351071 (commit 786a771). reset_sticky (CI): no sticky STATUS bit, FLAGS and every counter 0 after two resets that end off the reference edge, 0 failed; both STATUS reads fail on the RTL of 9204ef8 (MARK_SLIP set) (commit ed2143d) | yes | `make sim-top CASE=reset_sticky`, tests/test_spec_reset_status.py |
| Link gearboxes start on one edge-clock phase | link_skew and link_skew_clk (bank 3 or link_clk released 5 ns late) pass with link_start and fail on c351071; every word checked at the pins on the core_clk grid in every case (tree of 28d3677) | yes, in simulation with the model's start rule | runs/link-gearing-start.md |
| core_clk at 120 MHz at full size, timed at 8.29 ns (120.6 MHz) | 85.2 and 83.8 MHz on seeds 3 and 4 of the RTL of 24b5198; 88.7 MHz on seed 1 of the RTL of d683946; 77.3, 78.3 and 80.5 MHz on seeds 1, 3 and 4 of 1ecd075; 86.3 MHz on seed 1 of 2d12bd3; 90.1 to 100.5 MHz on d2dbdc2, routed against 120.0 MHz | no | runs/pnr-twelfth.md, runs/pnr-eleventh.md, runs/pnr-ninth.md, runs/pnr-seventh.md |
| adc_sclk at 120 MHz, ctrl_clk at 50 MHz, hold, every crossing bounded in the routed delays | seeds 3 (committed) and 4 of the RTL of 24b5198: adc_sclk 148.0 to 168.4 MHz, ctrl_clk 155.2 and 152.1 MHz, hold violations 0, every crossing within its bound (worst core_clk to adc_sclk 4.27 ns against 8.29 ns, core_clk to core_clk_q 2.29 and 2.67 ns against 6.22 ns) | yes | runs/pnr-twelfth.md |
| Committed seed and three others routed and reported | RTL of 24b5198: seeds 3 (committed) and 4 routed and reported, seeds 1 and 2 unfinished at the landing; none meets core_clk | no | runs/pnr-twelfth.md |
| Control copies in separate regions, checked on the placed netlist | the check fails on every seed of the default flow; with copy regions 450 cells escape | no | doc/floorplan.rst |
| At most about 70% of LUT positions and 60% of flip-flops | 72,119 LUT positions (86%) and 71,007 flip-flops (84%) placed from the RTL of 24b5198; 67,791 (81%) and 65,718 (79%) on d2dbdc2 | no | runs/pnr-twelfth.md |
| Units alone a third above their clock (160 MHz) | DDC 161.2 / 171.0 (tree of 3d564cc), calibration 170.2 / 171.2 (runs/calib-unit-timing-figures.md), aligner 155.5 / 154.5 (53acd06), sum 173.2 / 169.7 and framer 160.8 / 167.5 (tree of ad12ce1), capture 173.4 (adc_sclk) and 161.3 (core_clk) and host block 147.3 MHz (tree of 0810437), one sequencer copy 162.4 / 161.9 / 164.3 / 161.1 and the whole sequencer 111.7 to 118.1 MHz on seeds 1 to 4 (tree of fed057e) | in part | runs/unit-budget.md, runs/sequencer-synthesis.md |
| Line coverage of rtl/ by the top-level testbench at least 90% | 93.5% (3,214 of 3,436 lines, tree of df9de2c) | yes | runs/coverage.md, `make coverage` |
| Smoke test on the synthesized netlist | built and run; it fails: the setup commit is refused with reason 6 on the netlist (COMMIT_STATUS 0x003f0064 against 0x003f0003), cause not found (tree of a559aba) | no | runs/release-checks.md, `make sim-netlist` |
| Full-length Verilator runs at 120 MSPS in and 3.84 Gb/s out | 120.0000 MSPS into each channel, 60.0000 MSPS complex out of each DDC and 3.84000 Gb/s of link sample words over seven lines; fails on a planted idle word (tree of a559aba) | yes | runs/release-checks.md, `make sim-rates` |
| Short four-state run (Icarus), no unknown control output after reset | 19 passed (commit 8f8ffff); from 28d3677 to ed2143d it failed at tick 18 on Icarus's reading of `$isunknown` of a concatenation, with every output known, and the testbench now tests a net | yes | `make sim-top-icarus` |
| Bitstream packs | 1,791,714 bytes from the routed seed 3 of the RTL of 24b5198 | yes | `make bitstream`, runs/pnr-twelfth.md |
| Timing budget of each external interface, assumed figures marked | ADC, link, reference and 1PPS tables generated from one routed run, the host port by its timing table. Full-size run, seed 3 of the RTL of 24b5198: ADC 0.409 ns, ref_clk pad to PLL A 3.659 ns, reference hold unknown (at most 3.297 ns before the global network), 1PPS hold negative (at most -0.486 ns) and both 1PPS margins together -0.504 ns, link unknown because nextpnr does not model the global and edge-clock networks | in part | doc/interface.rst, runs/known-issues.md, `make io-budget PNR_SEED=3 IO_BUDGET_DOC=1` |
| Planted faults in the design and flow caught by CI | 4 of 4, one of them an LPF clock frequency (commit d3810f5) | yes | `make plant` |
| CI from a clean checkout with an empty HOME within about twenty minutes | 402 s (commit 9f952d0) beside two full-size routing runs; 465 s (d683946) | yes | `.ci/run` |
| Design review findings each covered by a test or run | R1 to R17 and S1 to S14 in the table; R13 and R14 open in part, R15 open | in part | doc/design_review.rst |
| Second, commandable replica | not started; it follows the first release | no | |

## Known issues

Each item has a section of its own in runs/known-issues.md.

- core_clk reached 90.1 to 100.5 MHz on d2dbdc2, not 120.6: the worst routed paths carry a banked
  register from the register file across the die into a channel, run through the register file's
  spread commit logic, or join a channel's fabric to its multipliers 51 rows away. The RTL of 1ecd075
  (86% of LUT positions) reaches 77.3 to 80.5 MHz on three seeds, that of d683946 88.7 MHz on
  seed 1 and that of 24b5198 85.2 and 83.8 MHz on seeds 3 and 4, its worst paths status nets that
  cross the die unregistered (core_clk timing, runs/pnr-ninth.md, runs/pnr-eleventh.md,
  runs/pnr-twelfth.md).
- The control rebuild of the plan (both banks and the PRI table in one SECDED RAM, slot descriptors,
  counts since transmit, a read and decoder per copy) is not built, so the sequencer and register file
  take 28,367 LUT positions against 7,500 in the CI netlist of 7dea704 (Whole-design size, LUT rows
  missed, runs/unit-budget.md).
- The control copies are not in separate regions; the static placer does not hold region constraints
  strictly, and copy regions slowed router1 sharply (Routing, regions and routers).
- Units below the 160 MHz aim: the whole sequencer (111.7 to 118.1 MHz), the host block (147.3 MHz)
  and the aligner (155.5 / 154.5 MHz) (Units alone at the 160 MHz aim).
- Tables: replica, weight and PRI power up as zeros, and banked tables are not refilled after a commit
  (Tables at power-up, Banked tables not refilled).
- Upset coverage: each bit is upset once at one instant; the synchronizer chains are upset by unit
  tests, not by the top-level campaign; single flip-flops remain in data paths, the bus's held write
  data and code registers (Upset campaigns, Single flip-flops still found).
- Model bounds: the fault cases compare only the words on which two hold bounds agree, and the model
  refuses scenarios it cannot predict around resets, reloads, refills and drifts near the range end
  (Fault cases at the top level, Resets of one domain, Reload, Drift following).
- The holdover depends on channel 2's clock: with the reference and channel 2 both lost the PLLs
  have no input and every channel is held, while the plan takes the holdover clock from any live
  ADC clock (Holdover channel).
- ECP5 primitive behaviour in the simulation models is assumed from documentation, and the PLL input
  is selected by a LUT (ECP5 primitive models, PLL input select, Edge-clock pairing).
- The reference and 1PPS samples are not clear of their inputs: the reference reaches PLL A through
  the pad, fabric and select LUT and core_clk then crosses the global network, none of it timed. On
  the full-size seed 3 of 24b5198 the 1PPS hold margin is at most -0.486 ns and the two 1PPS margins
  add up to -0.504 ns, because the pad arcs to the three sampling flip-flops spread 0.771 ns, so the
  falling edge that samples the 1PPS lies inside its +-3 ns window and the copies can take one edge
  on different ticks; the reference hold margin is unknown (at most 3.297 ns before the global
  network). nextpnr does not model
  the global and edge-clock networks, so the link's SCLK-to-ECLK margin is unknown (Interface
  budgets).
- The reference and 1PPS input flip-flops reset to 0, so a pin that is high when the core reset
  ends gives one false edge: a false 1PPS sets PPS_LATCH to an arbitrary tick, and the model refuses
  resets that end 1 to 6 ticks after a reference edge rather than model them (Reset release on a
  high input).
- The four-state run tests one 32-bit concatenation with `$isunknown`, which Icarus 13 reads
  correctly only while its width is a whole word (Reset release on a high input).
- The smoke case fails on the synthesized netlist with its cause not found, and line coverage counts
  statement lines only (Netlist smoke, Line coverage).
- Sequencer: a counter step of 2^21 samples or more while an event is shown differs from the earlier
  RTL and is followed by the model; the commit-summary pipeline's one-tick margin and the unit
  testbench's change-over gap (Sequencer restructure, Sequencer test gaps, Sequencer time copies).
- Smaller items: event pointers, slot table scrub, scrubber quiet time and decoder, channel fault
  levels, registers added for the routed timing, the size reduction, the logic-depth report and CI
  length (their sections).
