# Receive beamformer slice

The receive beamformer of a small-satellite L-band SAR on one LFE5U-85F-8BG381: four 120 MSPS ADC
channels captured over LVDS, down-converted and decimated to 60 MSPS complex, calibrated, aligned,
weighted and summed into a composite range line, and sent with one selectable channel over a ten-lane
LVDS link. Control is triplicated and every table carries SECDED with a scrubber.

## Layout

| Folder | Contents |
|---|---|
| doc/ | specification, interface document (pins, registers, link, host frame), design review; unit sections in doc/spec/ |
| rtl/ | SystemVerilog of the slice; rtl/lib/ shared cells; rtl/sim/ simulation models of the ECP5 primitives |
| model/bfmodel/ | bit-exact Python model, the reference the RTL matches word for word |
| tb/ | top-level testbench pieces and unit testbenches (tb/unit/) |
| tests/ | pytest suites; tests/cases/ scenarios and the planted-fault table |
| scripts/ | generators (LPF, register map, tables), checks, region script and figure scripts |
| constraints/ | the LPF, generated from the pin table |
| mk/ | make fragments, one a unit, plus top.mk (whole design) and pnr.mk (place and route) |
| runs/ | records of runs that decided something, failed ones too |

## Build and test

The test command is

    make ci

`.ci/run` installs the Debian packages it uses and calls it. Tools are used where they are installed:
yosys (read_slang built in), nextpnr-ecp5, Verilator 5 and Icarus 13. `build/` is a scratch folder; a
link to a cache folder keeps results across checkouts, and synthesis is redone only when the hash of its
inputs changes.

Other targets: `make unit-<unit>` and `make ooc-<unit>` for each unit (capture, ddc, calib, aligner,
wsum, framer, sequencer, host, lib), `make unit-ports` (upsets of every table port's request
registers), `make unit-upsets-old` (the port, capture and channel upset runs against the RTL of
d2dbdc2, each of which must fail), `make unit-upsets-old-fifo` (the FIFO, holdover, bus and flag
upset runs against the RTL of 380fd30, each of which must fail), `make lint`, `make synth`, `make pack`, `make sim-top CASE=<name>`,
`make sim-top-icarus`, `make sim-resets` (every clock domain reset alone, the CI cases resets and
resets_core and the ADC-domain case resets_adc), `make r1-sweep` (34 ADC phase points with single-channel restarts) and
`make r1-bad` (its bad inputs), `make reload-sweep` (the CI case reload with the 1PPS at 20 points of
tick offset and skew, with an echo-buffer flip, and without the reload) and `make reload-bad` (its bad
inputs), `make coverage` (line coverage of rtl/ by the top-level cases), `make upset-walk` and `make upset-bad`
(bit walks and the double-error check, runs/top-upsets.md), `make upset-campaign` (every triplicated
flip-flop of the hierarchy and every table bit position of both banks, with the count check) and
`make upset-count-bad` (its check with a register left out), `make depth` (logic levels between
registers by unit, runs/path-depth.md), `make unit-lib-full`, `make unit-wsum-single` and
`make unit-framer-single` (each unit register upset alone on all three copies, which must change the
output), `make pnr` (full place and route on the committed
seed, outside CI) and `make pnr-seeds`. `make pnr` places with the static placer and the region script on the multipliers and EBRs only
(`PNR_REGIONS=hard`, the default; `hard_ctrl` adds the control copies, `1` every cell the script names and
`0` none) and
routes the placed netlist in a second nextpnr call, with router1 without timing weights unless
`PNR_ROUTER=router2` and `PNR_TIMED=1` say otherwise (both are written into the placed netlist, whose stored
settings win over the command line), then reports every clock, hold and the
routed delay of every clock-domain crossing (scripts/pnr_report.py, scripts/cdc_report.py). The
placement picture needs matplotlib (Debian package python3-matplotlib), which CI does not install.
`scripts/place_paths.py <placed.json>` ranks the longest paths of a placed netlist by tile distance
before routing.

`make ci` runs eight steps side by side on `CI_JOBS` job slots (4 unless set on the command line):
whole-design synthesis with `nextpnr-ecp5 --pack-only`, every top-level case marked for CI against the
model, the model's pytest suites (including the suites written from the specification), Verilator and
Icarus lint of the whole design, the planted-fault check, the library testbench, the channel
fault-level testbench (`make unit-faults`), and the pin and clock
check against the interface document (with its mutation tests). Synthesis starts first because it sets
the length of the run. Each step writes build/ci/<step>.log and prints one line when it ends. The run
then prints each step's result and wall time and the last 40 lines of the log of every failed step, and
it fails if any step fails or leaves no result. `make plant`, and so CI, needs a git checkout.

A clean checkout with an empty HOME ran `.ci/run` in 562 s (commit cc91624), all of it in synthesis
and pack and 256 s in the top-level cases beside it, with one to four place-and-route runs sharing
the machine (one-minute load average 5 to 6 on 15 cores). Commit f1af5ad took 625 s at a load of 9
to 10, and commit 7cdce38 took 700 s at a load of 12 to 20. On commit 0f8320d the same
steps took 1,482 s in series and 779 s side by side, with an identical netlist.

## Status

Each figure names the run record it comes from; all were made on the commits of this revision's
history (the record names its commit or the working tree it was run on).

### Met

| Item | Figure | Record |
|---|---|---|
| Pin table, LPF and tool options agree; planted LPF and flow faults caught | 3 of 3 mutations caught | `make check-pins`, scripts/test_check_pins.py |
| Decimator ripple over +-20 MHz | 0.0008 dB (bound 0.1 dB) | runs/ddc-unit-timing-figures.md |
| Decimator alias rejection | 85.8 dB measured (plan 80 dB) | runs/ddc-unit-timing-figures.md |
| Decimator plus fractional delay, all 64 delay steps | 0.075 dB (bound 0.1 dB) | runs/aligner-wsum-unit-timing-figures.md |
| SINAD at NCO word 13/48 x 2^32, 0.9 FS at +7.31 MHz, composite and channel | 0.10 dB below double precision (bound 0.5 dB) | runs/model-figures.md |
| Calibrated pulse power, gain stepped 1 to 20 dB, every pulse | 0.009 dB (unit), 0.133 dB (whole chain) spread, bound 0.2 dB | runs/calib_gain.txt, runs/model-figures.md |
| R3 commit with four pulses in flight, each line against its own configuration | 13 of 13 lines | runs/model-figures.md |
| R8 channel 3 staggered 12,000 samples, tone results in their own trailers | every line | runs/model-figures.md |
| Unit testbenches against the model, word for word (rerun on the tree of commit e9229b4; the sequencer again on f1af5ad, the DDC on bba417b, the host with the bank refill on this revision's working tree, and the capture, with `make unit-capture-full`, on 2753601, whose unit RTL is current) | capture, DDC, calibration, aligner, sum, framer, host (144 and 22 frames), sequencer (19 cases), library | `make unit-<unit>` |
| Capture sample index over a full ADC clock period in 0.25 ns steps and all 12 training residues | same core index on all four channels | `make unit-capture-full` |
| Top-level cases word for word against the model (CI runs from clean checkouts of commits f1af5ad and cc91624; `make sim-ci` on this revision's working tree with the bank refill) | smoke, pulses_in_flight, commit, host_stalls_badcrc, fco_error, resets, drift, r1_boundaries, r1_window_ends, r1_host_retrain, upset_tables, upset_readback, time_load_fault_levels (13 of 13), and refill_partial on the working tree (14 of 14) | `make sim-ci` |
| Refill of a released bank from the active bank, and a partial write after a commit (design review R16) | unit test with an upset copy word found and repeated, top-level case refill_partial; both fail on the register file without the refill, and the unit test also with the compare ignored | `make unit-host`, `make sim-top CASE=refill_partial`, tests/test_spec_banks_commit.py |
| Unit testbenches against the model, word for word (rerun on the tree of commit e9229b4; the sequencer again on f1af5ad, the DDC on bba417b and the capture, with `make unit-capture-full` and in Icarus, on the working tree of the drift follower) | capture, DDC, calibration, aligner, sum, framer, host (111 and 22 frames), sequencer (19 cases), library | `make unit-<unit>` |
| Capture sample index over a full ADC clock period in 0.25 ns steps and all 12 training residues | same core index on all four channels | `make unit-capture-full` |
| Top-level cases word for word against the model (CI runs from clean checkouts of commits f1af5ad and cc91624; drift_long and drift_restart added and all 15 run with `make -j2 sim-ci` on the working tree of the drift follower) | smoke, pulses_in_flight, commit, host_stalls_badcrc, fco_error, resets, drift, drift_long, drift_restart, r1_boundaries, r1_window_ends, r1_host_retrain, upset_tables, upset_readback, time_load_fault_levels (15 of 15) | `make sim-ci` |
| Capture follows an ADC phase drift on the other adc_sclk edge (capture section, Following a drift) | drifts of 4 to 8 ns at 400 and 10,000 ppm, two channels past the ends of the phase window, then restarts after FCO errors on the followed edge: every sample on its index, no stop; 32 drifts to the end of the followed range stop within 0.1 ns of it; drift_long (20 ppm, 8.8 ns) and drift_restart 2,215 link words each; fails with the follower, its count shift or the followed restart taken out | `make unit-capture`, `make unit-capture-range`, runs/capture-drift-follow.md |
| R1 at the top level: 34 ADC phase points of 0.25 ns, one channel retrained at all 12 training-end residues in each, lost samples checked against every window's decimator span, and a restart over SPI (tree of c9075ab with the testbench change) | 34 of 34 pass, expected words identical at every point, 408 restarts, six bad inputs caught; r1_host_retrain 3,162 words; `make r1-sweep` again on the tree of f1af5ad, 34 of 34 (bad inputs not rerun) | runs/top-r1-sweep.md |
| Line coverage of rtl/ by the top-level testbench, CI cases and four fault cases (commit a9ee24b tree) | 92.6% (3,213 of 3,471 lines), goal 90% | runs/coverage.md |
| Top-level fault cases outside CI (commit 89eea1d tree) | ref_drop 17,042, adc2_stop 2,258 (lost mask 0x4 compared), stagger 73,971 words, 0 failed | runs/top-fault-cases.md |
| Each clock domain reset alone in mid-traffic with an access in the first cycles after it (working tree of this revision) | resets 3,101 link words and 15 frames (243 words partly masked by the ADC fault bounds), resets_core 2,670 words and 18 frames, all fully compared, resets_adc 3,101 words and 12 frames (1,115 partly masked), 0 failed; seven bad inputs caught (six outcomes the model was told wrongly and a port that hands requests to a core in reset) | `make sim-resets`, tests/test_spec_resets.py |
| R4 at the top level: rst_n after a PRI commit, the host's restore with a time load at a 1PPS, every resumed transmit, window start and line header against the run without the reload (working tree of this revision) | 20 of 20 1PPS points (3 ticks early to 8 late, -3 to +3 ns) pass with 6,396 words each and the same expected words; the same reload with an echo-buffer flip at the last sample of a line, and the run without the reload, pass; a wrong epoch caught by the resumed-pulse check alone | `make reload-sweep`, `make reload-bad`, runs/top-reload.md |
| Short four-state run (Icarus) of smoke to tick 8,000 (tree of commit fea2966) | no unknown control output after reset | `make sim-top-icarus` |
| Short four-state run (Icarus) of smoke to tick 8,000 (tree of commit fea2966; again on this revision's working tree) | no unknown control output after reset | `make sim-top-icarus` |
| Full-length Verilator run at the stated rates: seven lines on four channels, windows 264 samples apart (working tree of this revision) | 120.0000 MSPS into each channel, 60.0000 MSPS complex out of each DDC, 3.84000 Gb/s of link payload over 902.5 us of line spans, every word against the model (108,663 checks); an idle word planted every 251 framer cycles gives 3.82488 Gb/s and fails | `make sim-rates`, runs/release-checks.md |
| Units alone at the 160 MHz aim | DDC 168.5 / 166.6, calibration 170.2 / 171.2, aligner 164.3 / 168.9, sum 170.9 / 172.1, framer 162.9 / 170.4 MHz on seeds 1 / 2 (DDC, aligner, sum and framer on the tree of the voted loaders and take pipeline, this revision); DDC again 166.0 MHz on seed 1 with the registered NCO tick, and capture 168.5 (adc_sclk) and 211 (core_clk) MHz with the LANE_TRIM register (tree of f75a186; 190 and 202 MHz before); with the voted ports and capture control DDC 161.2 / 171.0 MHz and capture 175.5 (adc_sclk) and 167.3 (core_clk) MHz on seed 1 (working tree of this revision) | runs/unit-budget.md, runs/aligner-wsum-unit-timing-figures.md, runs/control-upsets.md |
| Units alone at the 160 MHz aim | DDC 168.5 / 166.6, calibration 170.2 / 171.2, aligner 164.3 / 168.9, sum 170.9 / 172.1, framer 162.9 / 170.4 MHz on seeds 1 / 2 (DDC, aligner, sum and framer on the tree of the voted loaders and take pipeline, this revision); DDC again 166.0 MHz on seed 1 with the registered NCO tick, and capture 172.5 / 178.8 (adc_sclk) and 167.5 / 168.5 (core_clk) MHz on seeds 1 / 2 with the drift follower (168.5 and 211 MHz on seed 1 before it, tree of f75a186) | runs/unit-budget.md, runs/aligner-wsum-unit-timing-figures.md, runs/capture-drift-follow.md |
| Units alone at the 160 MHz aim | DDC 168.5 / 166.6, calibration 170.2 / 171.2, aligner 164.3 / 168.9, sum 173.2 / 169.7, framer 160.8 / 167.5 MHz on seeds 1 / 2 (DDC and aligner on the tree of the voted loaders and take pipeline; sum and framer with the voted tag pipe, output marks and framer control, this revision); DDC again 166.0 MHz on seed 1 with the registered NCO tick, and capture 168.5 (adc_sclk) and 211 (core_clk) MHz with the LANE_TRIM register (tree of f75a186; 190 and 202 MHz before) | runs/unit-budget.md, runs/aligner-wsum-unit-timing-figures.md |
| Region demand count before placement (R9) | every region at most 78% | runs/pnr-first.md |
| Whole slice placed and routed at full size (`PNR_REGIONS=hard`, router1 without timing weights) | netlist of commit bba417b routed on seeds 1 and 4 in 8,240 and 8,531 s after 971 and 1,078 s of placement: 67,799 LUT positions (81%), 65,690 flip-flops (79%), 114 DP16KD, 114 MULT18X18D, 70 I/O; hold violations 0; every clock-domain crossing within the shorter of its two periods (worst 4.52 ns against 8.33 ns); all four adc_sclk 128.9 to 148.7 MHz (120 required); ctrl_clk 134.1 / 138.2 MHz (50 required). Netlist of 0565401 routed on seeds 1 and 4 (worst crossing 8.30 ns, one adc_sclk missed a seed). core_clk is missed, see Open | runs/pnr-sixth.md, runs/pnr-fifth.md |
| Planted faults in the design and flow | 3 of 3 caught | tests/cases/planted_faults.tsv, `make plant` |
| Bit walks at the top level: every bit of one word of each table kind and of every copy of 122 triplicated registers (tree of commit d6a2d0b) | 12 of 12 walks pass, 7,608 register upsets repaired | runs/top-upsets.md, `make upset-walk` |
| Upset campaign: every flip-flop of the 621 triplicated registers found in the elaborated hierarchy, and every bit position of every table word kind of each channel and bank and of the slot table, each upset once in words that are read (tree of d2dbdc2 with the campaign) | 26,268 register upsets and 2,092 table and slot words repaired, `ECC_SINGLE` matched, every link word matched in both runs; count check passes and fails with a register left out | runs/top-upsets.md, `make upset-campaign` |
| CI from a clean checkout with an empty HOME within twenty minutes | 562 s (commit cc91624) | `.ci/run` |
| TMR netlist check of the sequencer | three copies kept, every time copy, valid copy and channel tap at its full flip-flop count (commit f1af5ad); fails on a merged netlist and with `keep` taken off the tap registers | `make tmr-sequencer` |
| Coefficient working sets repaired under scrub-rate maintenance reads (design review S7) | every copy and every misdirected load repaired within 40 ticks | `make unit-aligner` (tb_coef_scrub) |
| Aligner queue head and window factor hit at every activation (design review R13) | five runs (bank, slot, start, factor, head read), every word matched; 442 to 1,163 of 6,005 words wrong with one register in place of the copies or without the agreement of two reads | `make unit-aligner-decoded`, `make unit-aligner-decoded-weak` |
| Request registers of the ten table port kinds, every copy of every bit upset during a read, a write and between requests | 1,344 upsets, no table word changed, every read answered once after 3 ticks with its word; 233 of 528 trials disturb a port on the RTL of d2dbdc2 | `make unit-ports`, `make unit-upsets-old` |
| Capture restart, clock-status, reset and lock control, every copy of every bit upset while four channels run | 156 upsets, no channel stopped or lost a sample; 28 of 52 disturb on the RTL of d2dbdc2 | `make unit-capture`, `make unit-upsets-old` |
| FIFO control of both sides and the holdover state, every copy of every bit upset where it reaches a mark, the edge synchronizer at a start | 408 upsets, no channel stopped, lost or moved a sample or raised FILL_ERROR; 38 of 136 disturb on the RTL of 380fd30 | `make unit-capture`, `make unit-upsets-old-fifo` |
| Maintenance bus control, every copy of every bit upset during a host read and a scrub repair | 558 upsets, every answer correct, no table word changed; 125 of 186 disturb on the RTL of 380fd30 | `make unit-host`, `make unit-upsets-old-fifo` |
| Flag port and ECC double-error flag in bf_top, one copy upset while a line is open | link words match (case upset_control); the trailer differs on the RTL of 380fd30 | `make sim-top CASE=upset_control`, `make unit-upsets-old-fifo` |

### Open

- core_clk in the routed slice reaches 73.9 and 76.9 MHz on seeds 1 and 4 of the netlist of bba417b
  (runs/pnr-sixth.md) against 120 MHz, after 78.2 and 76.1 MHz on the netlist of 0565401
  (runs/pnr-fifth.md), so `make pnr` fails in its report. The ports between units that limited the
  first routed runs are registered at their channels without changing their timing (descriptor taps,
  NCO tick, LANE_TRIM, and in later commits the clock status and the event valids), which closed
  every adc_sclk domain, but the worst core_clk paths now run inside one unit whose logic the placer
  spreads over 30 to 40 rows: channel 1's NCO seed engine (13.53 ns, 10.22 ns of it routing) and a
  control copy (13.01 ns, 11.21 ns routing). The next step we see is a fabric region for each unit
  with room around it. The RTL of commit f1af5ad (the clock status and valids registered; the
  current RTL adds only the fault-queue merge of 112863f) was placed on seeds 1 to 4; seeds 1, 3 and 4
  were stopped while routing slowly, and seed 2 (75,160 arcs left after 3,194 s) was still routing
  when this revision was written, so the current RTL has no routed figures.
- Routing needs the multipliers and EBRs held to their column regions (`PNR_REGIONS=hard`, commit
  5f25b91): without them the static placer filled the multiplier row at y = 58 and router1 needed six
  to seven hours (runs/pnr-fourth.md). router2 still does not converge on any placement (17,540
  overused wires at best, then rising). The three control copies are not in separate regions in the
  routed runs: with their regions (`PNR_REGIONS=hard_ctrl`) the placement had a quarter more wire and
  routed slower than without any region, so the separate regions that the requirements ask for the
  copies are not met.

Known issues, each with its cause:

- Whole-design size. After synthesis (CI run from a clean checkout of commit 5671d26) the slice takes
  42,089 LUT4, 332 DPR16X4, 114 DP16KD, 114 MULT18X18D and 60,142 flip-flops; packed, 64,033 LUT
  positions (76%) against an estimate of 49,000 LUTs; with the slot-table scrub and the taken bits the
  CI netlist of commit fea2966 packs to 64,520 (77%) and 60,275 flip-flops. Mapping each channel as
  its own module (commit 7cdce38) costs 1,517 LUT positions and 1,226 flip-flops but stops yosys from
  merging the four channels' registers; the CI netlist of commit 94b6f1a packs to 67,462 LUT positions (80%) and 62,746
  flip-flops, and that of commit cc91624, with the channel taps and registers for the routed timing,
  to 67,791 (81%) and 65,718 (78%). The voted table ports, capture control, resets and lock flags add
  447 LUT4 and 1,175 flip-flops after synthesis and pack to 68,308 LUT positions (81%) and 66,893
  flip-flops (runs/control-upsets.md). Synchronous clears of fewer than 32 flip-flops of
  a module are LUT logic, so that the heap placer can legalise; scripts/check_lsr.py fails `make synth`
  on any smaller synchronous class. The first netlist took 73,294 (87%). The register file (both banks
  of every banked register in triplicated flip-flops) and the sequencer still take about 28,700 LUT
  positions between them against a row of 7,500; runs/unit-budget.md lists every unit against its row.
- Timing of units alone at the 160 MHz aim: the sequencer reaches 111.7, 117.9, 118.1 and 117.1 MHz
  on seeds 1 to 4 (d2dbdc2: 104.5 to 114.6), below the 120 MHz core clock on every seed. One copy
  placed alone reaches 162.4, 161.9, 164.3 and 161.1 MHz (`make ooc-seq-core`) with its event tests
  registered in 22 bits, and 158.9 MHz on one seed of a netlist one renamed wire apart, where the
  time counter's step after the vote was on top. In the whole sequencer the worst paths run from a
  hold's agreement compare in `u_events` into the load enable of its copies and tap, with routing 83
  to 85% of every path; figures move 5 to 8% between nearly identical netlists. The per-region time
  copies, event valids and descriptor taps are not region-constrained
  in the full slice: holding them in their channel's columns slowed router1 about threefold
  (runs/pnr-sixth.md). The host block reaches 155.9 and
  158.2 MHz core (commit cb6a6a6), and 155.0 and 155.1 MHz with the bank refill, which adds 378 LUT4,
  3 CCU2C and 150 flip-flops to it (`make ooc-host`, seeds 1 and 2). Records: runs/sequencer-synthesis.md,
  runs/regfile-timing.md.
- LUT rows missed: sequencer with register file (7,500 row) by about four times (21,092 and about
  9,000 LUT positions; each sequencer copy with its voters and time counter takes about 4,000 LUT
  positions against the 2,500 of a third of the row), host and telemetry (1,200), calibration (by
  17% a channel), aligner (by 24% a channel, 1,977 LUT positions with the voted loader and queue
  head), framer (3,101 LUT4 before packing against its 2,200 row with its control voted, 2,287
  before; `make ooc-framer` fails its LUT check), and the capture (801 LUT positions a channel with
  the drift follower against 700; 746 before it, while the budget table listed 581).
- Placement (runs/pnr-second.md, runs/pnr-third.md). nextpnr keeps one reset and clock class per logic
  tile, so small classes of synchronous clears leave the heap placer without legal tiles; the floor of
  32 flip-flops avoids them. The heap placer leaves about 25% more wire than the static placer and pulls
  the calibration and aligner units of all four channels into the middle of the die; with the region
  script it finds no legal site for a carry cell. `make pnr` uses the static placer with only the
  multipliers and EBRs held to their column regions (runs/pnr-fifth.md); the fabric logic, the three
  control copies included, is placed freely. Holding the channels' time copies, valids and taps in
  their channel's columns shortened the estimated paths but slowed router1 about threefold, so it was
  taken out again (runs/pnr-sixth.md). The static placer was not seen to repeat a run exactly:
  the committed flow and an experiment with the same constraints and seed ended at 704,109 and 709,450
  of wire.
- The route step reads the placed netlist without packing, so the clocks that the packer derives from
  the PLLs and dividers are not constrained there and nextpnr checks them against its 12 MHz default in
  the route log. scripts/pnr_report.py holds each clock's achieved Fmax against the interface table;
  the route log's slack histogram is against 12 MHz and is not used, and router1 runs without timing
  weights.
- The PLL input is selected by a LUT, not a DCSC, because nextpnr has no route from a DCSC output to a
  PLL input. The jitter this adds to the PLL reference is not analysed.
- The edge-clock pairing on the right side is mirrored from the plan (ADC 2 on bank 2 ECLK1 and CLKDIV1,
  ADC 3 on bank 3 ECLK0 and CLKDIV0). It relies on the order in which nextpnr promotes edge clocks,
  steered by zero-delay DELAYFs on the bank 3 link lanes; another nextpnr version may need a new check.
- ECP5 primitive behaviour in the simulation models (IDDRX2F word slip, CLKDIVF ALIGNWD and reset,
  DELAYF direction, PLL phase slew after an input step, DCCA) is assumed from documentation, not
  measured. The MARK_EDGE rule's constant includes clock insertion delays that only the routed design
  gives.
- Clock-domain crossings are listed and synchronized in the unit sections. scripts/cdc_report.py bounds
  each crossing's worst routed path by the shorter of its two clock periods, but it has run only on a
  unit (the host block) and on the routed runs of the netlists of commits 0565401 and bba417b
  (runs/pnr-fifth.md, runs/pnr-sixth.md), not on the later RTL. External interface budgets
  (ADC, link ECLK-to-SCLK skew of +-1.0 ns, SPI, 1PPS skew of +-3 ns) use assumed figures.
- The NCO, tone NCO, half-band and fractional-delay tables power up with their content, the last two
  with the default designs in both banks (rtl/gen/halfband_table.mem and fracdelay_table.mem, written by
  scripts/gen_coef_tables.py). The replica, weight and PRI tables power up as zeros, so the host must
  load them, and the top-level testbench preloads them by a backdoor, as it does a half-band or
  fractional-delay table that differs from the default. With the init, `make synth` of the working tree
  of this revision gives 44,716 LUT4, 8,761 CCU2C, 65,718 flip-flops and 114 DP16KD, against 44,701,
  8,751, 65,718 and 114 for the same tree without it (commit 3310ebb), and 28 DP16KD carry a nonzero
  INITVAL instead of 20. The design was not packed or placed with the init.
- Upset campaigns (runs/top-upsets.md). `make upset-campaign` upsets every flip-flop of every
  triplicated register that scripts/upset_targets.py finds in the elaborated hierarchy, and every
  bit position of every table word kind of each channel and bank and of the slot table, in two runs
  of about a million ticks (7.5 minutes of simulation on two jobs). The CI case upset_sample upsets an eighth of the
  registers and the transmit and receive slot words. Not reached: single flip-flops (maintenance
  request and EBR code registers, scrubber, datapath pipelines, the compare register of seq_hold),
  table words during a commit (register and slot upsets do land in it), a table word during its own
  write-back, and the echo buffers, framer RAMs and aligner LUT RAMs, which carry no SECDED. With
  many words of a table wrong at once, the ecc_single check is per table, not per word, and the
  weight, fractional-delay, PRI and slot decoders raise no per-channel error pulse, so for them the
  link compare is the only evidence that the corrected word was used. The model passes echo-buffer upsets
  to its aligner, and only the reload run with a flip at the last sample of a line uses them. Each bit is
  upset at one instant, and the runs rest on today's scrub pass of about 215,000 ticks. The clock-status
  synchronizers and each channel's register of their vote are triplicated; `make unit-capture` and
  `make unit-faults` upset every copy. Unit testbenches upset one
  flip-flop of each kind of protected state.
- Slot table (design review S8, commit 2aedb05): a slot word is scrubbed only while a read pointer rests
  on it, so an unread receive word can wait up to four PRIs plus 1,021 ticks, and two upsets in that
  time still drop the window. Line words with a double error are not dropped (the framer must take
  every line to release its slot), so such a line leaves with the raw bits. The link view of a dropped
  event (the line leaves at the framer's 1,024-cycle time-out with T1 bit 6 and stale result words) is
  reasoned from the calibration and framer rules, not simulated; the model has no slot-table upsets
  and no top-level case reaches a drop.
- Event pointers (commits f183f11 and af4b218). A pointer that moved on after its event could reach a
  slot still holding pulse k-7: the line pointer showed an old line again, and the transmit and receive
  pointers showed older pulses' ATTEN between windows for tens of ticks and, after an overrun skip,
  passed over the next pulse. Taken and finished bits per slot fix both (unit cases retake,
  pointer_corner and overrun_skip, which fail on the earlier RTL). Every unit case but drop now probes
  the transmit and receive pointers (each must rest on its event's slot and between events name only
  the slots from the old event's to the new one's, with 8 cycles of margin) and checks trm_atten of
  channels without a window as well; pointer_corner reaches the transmit corner, and the probe fails
  there on the RTL before af4b218. The margins find a wandering or stale pointer, not a shift of a few
  ticks, the line pointer is checked only at a slot reuse, and drop runs without the probe.
  overrun_skip needs a framer release later than the 128 samples the slot rule assumes. The
  side-by-side comparison accepted, without tracing each, 37,959 ticks in which only the new RTL opened
  a gate while the old one showed a finished slot; those gates are checked against the model only by
  the unit cases. A stale line descriptor taken for a reused slot after an overrun skip (design review
  S11, fixed in commit acf16c9) is reached by the unit case slot_reuse, which holds single lines in
  the model's framer release until 2 to 14 ticks before the reuse: it fails on the RTL before acf16c9
  through the line, transmit and receive pointers (disabled channel included; leads 2 to 4 fail for
  the transmit pointer, 2 to 6 for the receive pointers, 2 to 9 for the line) and passes now. Holding
  a line for 16 PRIs is far beyond the framer's 1,024-cycle trailer time-out, so the case is a stand-in
  that reaches the race, not a framer behaviour.
- The scrubber keeps the bus quiet for 31 cycles after every write (commit accc6bd), so a port that
  wrongly acknowledges a write cannot hand the replaced word to the next read (the PRI, tone NCO and
  replica ports used to, runs/top-upsets.md). The guard covers an acknowledge within 31 cycles only,
  and the rule that a port answers a read within 31 cycles is trusted, not checked. A host read of
  another table can wait up to 31 cycles after a write. The unit case with an acknowledging stub
  covers the PRI port only, and the host unit testbench's stand-in tables run with a 4,095-cycle
  time-out, which breaks the QUIET rule inside the testbench.
- Channel fault levels. Each channel counts the delay of its loss and FCO levels in core_clk cycles
  (13- and 14-bit counts with a registered zero test), so a 1PPS correction, holdover repair or host
  time load no longer holds a change back. Before, a change whose due tick was stepped over waited
  2^32 ticks and blocked its queue (CI case time_load_fault_levels, which fails on the earlier RTL). A
  change in flight across a step reaches the framer the step away from its samples, which only a line
  in flight during the step can show, and no case covers it. The model follows a step only in its
  sequencer, so a case must put the counter back on the tick count before its first pulse, and the
  testbench follows the steps the model lists in expected_time.txt. The 52 fault-level flip-flops of each
  channel are tmr_reg with voted feedback (104 flip-flops and about 65 LUT4 more a channel); `make
  unit-faults` upsets one copy of each register in turn against an unhit twin channel (39 runs, all of
  which change a level on the earlier RTL), and the top-level register walks do not reach them.
  `make unit-faults` runs in CI (22 to 28 s alone, its Verilator build included). Kept as it was: an FCO flag rising while another waits is
  dropped. A third `lost` change within the 4,166-cycle delay (an ADC clock that drops again soon
  after a short loss; a restart holds `lost` for about 1,100 cycles) finds the two-entry queue full.
  It is now merged as in the framer's own queue (a rise cancels the waiting fall, a fall replaces
  both), so the late level errs towards lost; before, a dropped rise left the level low while `lost`
  was high. The unit-faults cases with three and four changes fail on the earlier RTL. The model moves every loss
  interval exactly, so model and RTL differ in such a case, and no top-level case reaches it.
- Resets of one domain (cases resets, resets_core and resets_adc, tests/test_spec_resets.py). The
  testbench forces each domain's synchronized reset. In the hardware `rst_n` resets every domain
  together, so a single domain is reset alone only by an upset in its reset logic or, for an ADC
  domain, by the capture control. The link has no reset of its own. The core case needs the reset to
  end on a reference edge, takes no other fault, commit, drift, 1PPS or time load, and must not stop a
  line's samples on the link, because the model does not follow where the framer stops inside a line
  (a line whose header has left is cut there and is covered). After it the testbench restores the
  preloaded registers and `MARK_EDGE` by backdoor, as at power-up, in place of host writes. The first
  frame after a core reset starts at the first tick the model is certain of (846 ticks before the
  reset ends), since the port's decision is known only to about 24 ticks, and the frames in between
  are refused as scenarios, as are frames that run across the start of a `ctrl_clk` reset or start
  20 to 60 ns after its end, where the port may or may not have armed. The first ADC samples after an ADC-domain reset are compared as
  flagged for 64 ticks, and those between R + 64 and R + 4,096 only where both fault bounds agree.
  `tb/link_rx.sv` samples the first word after `link_clk` resumes with the reset-long period, which is
  harmless only because the link stays idle long after a core reset.
- The logic-depth report (scripts/path_depth.py, runs/path-depth.md) counts levels, not delay, and
  abc9 lets most cones grow towards the depth of the deepest one, so below the top of the list the
  ranking says more about mapping slack than about the RTL. Cells are placed in units by their source
  file or their neighbours, and a boundary cell can be counted in the wrong unit. Registering the
  register file's page decode did not lower its depth for the same reason (runs/regfile-timing.md).
- CI: synthesis (about 11 minutes of one core) sets the length of the run, so a failing case shows only
  after it; `CI_JOBS` does not bound the planted-fault check's own four jobs or Verilator's two.
- Working coefficient sets (DDC and aligner) and the DDC seed registers are three copies voted at the
  output and repaired by their next load (32 or 19 ticks), not by voted feedback: a second upset of
  the same bit in that time defeats the vote. The loaders are triplicated with voted feedback after
  the table read. The single read address in front of each EBR moves the read and its target together,
  and the aligner loads a word only if its set is the bank's FRAC_SEL, so a single loader upset loads
  no wrong word (`make unit-ddc` and tb_coef_scrub in `make unit-aligner`, which fail on the earlier
  loaders). The request, write flag, address and read flags that every table port registers in
  front of its EBR are triplicated (`make unit-ports`, 1,344 upsets in ten port kinds; 233 of 528
  trials disturb a port on the earlier RTL, `make unit-upsets-old`). Still single: the write and read
  code registers of the ports and the code register after each EBR, whose upset SECDED corrects but
  counts as a corrected read. The aligner now drops a word read from the old set but decoded after FRAC_SEL changes and
  loads it on its next pass. The next-state logic in front of every voted register is single, so a transient
  in that logic is not masked.
- The aligner's queue head (start, slot, bank) is three copies loaded only from two agreeing reads of
  the head word, and the window's factor three copies (design review R13). The read index and the
  even-tick flag that time an activation are still single registers, so an upset of either in the
  activation tick can start a window early or late. No top-level case upsets the head or factor copies.
- Fault cases at the top level (runs/top-fault-cases.md, runs/top-r1-sweep.md). The model bounds the
  samples held after a reference switch or a restart by two runs (fewest and most flagged) and compares
  only the words on which both agree; in ref_drop 936 of 16,834 words are not fully compared, and a word
  that agrees at both bounds could still differ for the set the RTL flags. The settling hold sets no
  trailer bit, so in a line that starts after the reference is back the sample flags are its only sign.
  T1 bits 0 and 1 follow a line's time span, so a line can hold up to 2 D_c ticks of outage samples of a
  channel with echo-buffer delay D_c without bit 0. The switch times in the model were measured at one
  ADC 2 phase. The framer's level delay (4,180 cycles) is voted. The R1 sweep restarts channels by a backdoor pulse on the capture's
  retrain input; one CI case restarts ADC 3 over SPI, which reaches five of the 12 residues by the
  clock ratio. Restarts happen only between windows, without drift and one channel at a time. The
  lost-sample check uses a 30-tick decimator span for both half-sample phases, so it can flag one
  sample the channel does not read, and its two edge inputs in `make r1-bad` rest on today's restart
  timing.
- Drift following (capture section, Following a drift). A channel follows its ADC phase to the other
  adc_sclk edge while the FIFO fill stays in 6 to 9, at least 10.4 ns earlier and 14.6 ns later than
  its start, and drift_long now passes in CI (it failed at link word 12 before). It was run only with
  the simulation models (K = T/8, flip-flops without a setup window), so the 1 ns per mark bound and
  the T/4 margin are not checked on silicon. A drift beyond the fill range stops the channel with its
  samples flagged. A restart of the channel's own takes the followed edge and keeps the index, but a
  RETRAIN, a MARK_EDGE write or a hold takes the register, so after a drift the host must set
  MARK_EDGE from PHASE_MON or the phase before it retrains a channel. A followed edge outside word
  delays 0 to 2 leaves the channel stopped (PHASE_MON EDGE_WAIT) until the host acts. The model
  refuses a case whose drift leaves the followed range (with 1 ns margin) and does not model such a
  stop. At the top level only drift_restart restarts channels during a drift (FCO errors on two
  channels), no case drifts to the end of the followed range, and the R1 sweep has no drift.
  The new triplicated registers (write-side step, edge of the next start, mark quarter) are not in
  the register walks of `make upset-walk`. The first-start warning is a single flip-flop (status
  only).
- Reload (runs/top-reload.md). The top-level reload happens at one tick, after a line's header and
  before its samples; the model refuses a reload that cuts a line's samples on the link. The host's
  tables and registers come back by backdoor, the 1PPS skew is set against the testbench's ideal
  reference edge, and no 1PPS follows the one of the time load. A 1PPS pin moved by a whole reference
  period is caught by the time counter check, and the link check then stops the run before the
  resumed-pulse check.
- Sequencer time copies (commit e9229b4): `cm_accept`, `cm_reason` and `cm_entry` are valid only with
  `cm_ack` and differ from the earlier RTL in the tick after a request; a time load takes the value
  held two ticks before its mark; an upset of a registered scrub code word writes the word back with
  one wrong bit, which the next read corrects. The side-by-side harness of this change is not
  committed.
- Sequencer restructure (commit 6c8254f): the cycle-for-cycle equivalence with the previous RTL rests on
  a side-by-side testbench that is not committed, and the commit-summary pipeline has exactly one tick
  of margin, which only that testbench guards (a two-tick delay failed it, make unit-sequencer did not).
  No test upsets the new allocation-test registers or the summary's turn and tag registers.
- The scrubber keeps its own SECDED decoder: the library stages gave the same logic but cost the host
  block about 10 MHz out of context, so only calibration and the sum use them. The sum lost 6 to 8 MHz
  out of context with them (still above 160 MHz on both seeds).
- Line coverage counts Verilator's statement lines only (no branch or toggle coverage, continuous
  assignments not counted, the four channels share one count); the upset hooks, the 1PPS and time-load
  paths of the time counter, scrubber error handling and the slot-table write-back were not reached by
  any top-level case (runs/coverage.md); the later case time_load_fault_levels loads the time counter
  at two 1PPS edges, and coverage was not measured again. Seeds other than the committed one are not run,
  and `make release` has not been run in full (runs/release-checks.md). The smoke case fails on the synthesized netlist (`make sim-netlist`): the setup commit reads back
  refused with reason 6 (lead) where the RTL accepts it, so no pulse follows and no link word arrives; the
  cause is not found (runs/release-checks.md). The second, commandable replica is not started.
- Weaknesses found along the way: the holdover counter correction uses the last measured drift without
  rate extrapolation; a slot still busy when its pulse is due skips that pulse and sets a sticky flag;
  a commit must be requested about 310 us ahead because the check runs twice; a line's pulse count is
  rebuilt from its low byte, so a line must leave within 255 pulses; the framer's trailer time-out
  (1,024 cycles) can hold a slot longer than the sequencer's slot rule assumes; three or more bit errors
  in a SECDED word can be miscorrected; the outcome of a scrub write-back meeting a datapath read of the
  same word is not stated for the replica, tone, weight and PRI tables; the
  interface document does not say what a frame shorter than 72 bits shifts out.
- Sum and framer control (this revision). The sum's tag and output marks and the framer's input
  registers, write side, line-end and result queues, result counts, slot flags, output sequencer,
  tokens and word marks are voted. `make unit-wsum` and `make unit-framer` upset every bit of one
  copy of each and match every word, and `make unit-wsum-single` and `make unit-framer-single` show
  that every unit upset (25 in each unit, the earlier ones included) changes the output when it
  hits all three copies. The
  top-level register walk does not name these registers. Single control flip-flops that remain: the
  sum's per-sample flags (`in_flag`, `in_blank`, `in_perr`, the decoders' double-error flags, the
  `side` hold), which flag or unflag the sample in flight and its line's trailer. The flag ports
  and the ECC double-error flag in `bf_top` are now voted. The framer's header fields,
  trailer reads and payload select reach only the words of the line in flight, and the link word
  and `link_phy` lanes lie behind the parity. The framer meets 160 MHz with little margin (160.8 /
  167.5 MHz, runs/unit-budget.md).
- Registers added for the routed timing (commits bba417b, 808ac76 and f1af5ad): each channel takes the
  clock status one core_clk cycle after its synchronizers (now three, voted, into a triplicated
  register), which the fault cases ref_drop and adc2_stop
  and the CI cases accept unchanged, and the DDC's NCO reads the tick through three
  registers of its own and so sees a time step one tick after the rest of the channel; no case steps
  the time during a window, and the model does not follow steps in the channels. Each channel's
  descriptor taps add 348 flip-flops a channel (1,392 in all), the NCO tick registers 96 and the
  LANE_TRIM registers 24 a channel. LANE_TRIM is sampled into adc_sclk by one register without a
  synchronizer, only in the first 32 cycles of each training, so a trim must be written before the
  training that uses it. The model does not use LANE_TRIM, and
  no test sets a trim other than zero.
- The capture's core-side restart state, with the ECLK stop, CLKDIVF reset and gearbox reset it
  drives, its failure synchronizer and flag, the delay load and both word-align pulses, every reset
  synchronizer (three voted chains) and the PLL lock flags are triplicated. `make unit-capture` upsets
  every copy of every bit of them and of the clock-status synchronizers (156 upsets, no channel
  stops); on the earlier RTL 28 of 52 stop a channel or reset a domain (`make unit-upsets-old`).
  The top-level walks do not upset them.
- FIFO, holdover, bus and flag control (this revision). The FIFO's read side, mark samples, edge
  and step crossings and stored lap bit, the holdover state machine, the maintenance bus's
  operation, host request, answer flags and port request, and the flag ports in `bf_top` are voted
  (`make unit-capture`, `make unit-host`, case upset_control). The bus's encoder input and class
  masks are three copies reloaded on use without voted feedback, so a second upset in another copy
  of the same bit before the next load is not masked. The bus's held host write data stays single
  like the host crossing, and an upset of it while a write waits writes a wrong word with a valid
  code. The Gray pointer and step
  are voted at the source and taken by three synchronizers of the vote, a reasoned argument
  (specification, Protected state) that only the simulation models check. The top-level register
  walk does not name these registers, and the holdover and flag ports are in no out-of-context
  run. Kept single with a reason: the ports' and the bus's code registers (one bit in error), the
  scrub walk position (a word scrubbed late), the bus's event registers and answer data, the FIFO's
  read pipeline and output (the sample in flight), `fill`, the phase monitor synchronizers and the
  start warning (status), the capture's move and direction pulses (one tap), alive samples,
  `trained`, `fail_seen` and `fco_error`.
- Weaknesses of the size reduction: the aligner and sum assume the tick advances by one every cycle, so
  after a host time load that changes the tick's parity a transient of a few samples differs from the
  earlier RTL (the model was not checked against such a load); calibration results after an illegal
  replacement of a descriptor more than 64 samples ahead are meaningless, as before, but different; the
  DDC adder tree relies on keeping bit 0 of one level out of the carry chain, which a later yosys may
  undo; the narrowed commit-check widths rest on a hand bound that the random stimulus does not reach;
  the side-by-side comparisons of old and new RTL apply no upsets in the sequencer's case; the FCO field of LANE_TRIM (4 x 8 live bits)
  is unused by the datapath and could be narrowed like TONE_REF.
- Also open: the sequencer's unit testbench does not cover a change-over refusal that depends on
  pulse j's banks (an equivalence run found this gap); the scrub period assumes every table answers three
  ticks after a request; an FTW change is safe only because a commit follows the last bank write by at
  least one SPI frame (not checked in hardware); a framer reset loses lines in flight without releasing
  their slots, so the sequencer must be reset with it; telemetry counters and the host crossing are not
  triplicated.
- Banked tables (PRI, HB, FRAC, REPLICA and WEIGHT) are not refilled after a commit, only the banked
  registers are. A changed table is written in full before its group is committed, because its inactive
  bank keeps the replaced contents. A table refill through the maintenance bus would hold the bus for
  about 1.5 ms for a REPLICA or WEIGHT group and stop the scrub walk for that time.
- Not addressed: the rule that a port on a divided clock gets that clock or its phase at the boundary.
  The IR-drop note of the requirements concerns power-grid design, which this FPGA design does not do.
