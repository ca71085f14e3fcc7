# Known issues in detail

Each section gives the cause and the record of one open item of the README's known-issues list.

## core_clk timing

The RTL of 24b5198 routed on seeds 3 and 4 at 85.2 and 83.8 MHz (runs/pnr-twelfth.md), its worst
path channel 2's `chan_running` into the register file's read value. The RTL of d683946 routed on seed
1 at 88.7 MHz (runs/pnr-eleventh.md), and that of 1ecd075
(86% of LUT positions), timed at 8.29 ns, on seeds 1, 3 and 4 at 77.3, 78.3 and 80.5 MHz
(runs/pnr-ninth.md). Its worst paths are status nets that cross the die
unregistered: `ref_lost` from the sequencer to the framer, a channel's `chan_running` into the
register file's read value, a channel's `lost`. The RTL of 2d12bd3 reached 86.3 MHz on seed 1, its
worst path in channel 1's NCO seed logic (runs/pnr-eighth.md). The figures below are of d2dbdc2.

core_clk reaches 100.5, 96.4 and 90.1 MHz on seeds 3, 2 and 1 of the netlist of d2dbdc2, routed timing-driven against every
clock of the interface table (runs/pnr-seventh.md), after 73.9 and 76.9 MHz on seeds 1 and 4 of
bba417b routed on congestion alone (runs/pnr-sixth.md) and 78.2 and 76.1 MHz on 0565401
(runs/pnr-fifth.md). The attempts so far: registering the ports between units at their channels
(sixth campaign, which closed every adc_sclk), regions for the control copies and for the channels'
time copies (fifth and sixth, both slowed routing sharply), and timing-driven routing with every
clock constrained (seventh). The worst path of seed 3 runs from a banked register, voted in the
register file at x = 28, to channel 3's calibration transmit state at x = 109 (9.95 ns, 7.13 ns of it
routing): the register file drives the units' settings directly, which the plan's slot descriptors
remove. On seed 2 the worst path stays inside the register file's commit and dirty-bit logic,
spread over twenty rows, and on seed 1 (the committed seed) it joins channel 2's calibration fabric to
its multipliers 51 rows away, because only the multipliers are held to the channel's columns. Before
that, paths ran inside single units that the placer spreads over 30 to 40 rows (a
channel's NCO seed engine, a control copy). The later RTL, with the voted control of this revision
(86% of LUT positions), is not routed.

## Routing, regions and routers

Routing needs the multipliers and EBRs held to their column regions (`PNR_REGIONS=hard`, commit
5f25b91): without them the static placer filled the multiplier row at y = 58 and router1 needed six
to seven hours (runs/pnr-fourth.md). router2 does not converge on any placement (17,540 overused
wires at best, then rising). Timing-driven router1 took 10,058 s on the placement with the least wire
of the seventh campaign (seed 3), 12,667 s on seed 2 and 13,490 s on seed 1, and seed 4 was stopped
with 91,011 arcs left after 12,954 s.
The three control copies are not in separate regions in the routed runs: with their regions
(`PNR_REGIONS=hard_ctrl`) the placement had 23% more wire, the static placer left 450 of their cells
outside the regions, and router1 took up to 66 s for a thousand arcs where the other placements took
5 to 15 s (runs/pnr-seventh.md, doc/floorplan.rst), so the separate regions that the requirements ask
for the copies are not met. At 86% of LUT positions no floorplan can keep every region at 70%.

## Whole-design size

Whole-design size. After synthesis (CI run from a clean checkout of commit 5671d26) the slice takes
42,089 LUT4, 332 DPR16X4, 114 DP16KD, 114 MULT18X18D and 60,142 flip-flops; packed, 64,033 LUT
positions (76%) against an estimate of 49,000 LUTs; with the slot-table scrub and the taken bits the
CI netlist of commit fea2966 packs to 64,520 (77%) and 60,275 flip-flops. Mapping each channel as
its own module (commit 7cdce38) costs 1,517 LUT positions and 1,226 flip-flops but stops yosys from
merging the four channels' registers; the CI netlist of commit 94b6f1a packs to 67,462 LUT positions
(80%) and 62,746 flip-flops, and that of commit cc91624, with the channel taps and registers for the
routed timing, to 67,791 (81%) and 65,718 (78%). The voted table ports, capture control, resets and
lock flags add 447 LUT4 and 1,175 flip-flops after synthesis and pack to 68,308 LUT positions (81%)
and 66,893 flip-flops (runs/control-upsets.md). Synchronous clears of fewer than 32 flip-flops of a
module are LUT logic, so that the heap placer can legalise; scripts/check_lsr.py fails `make synth`
on any smaller synchronous class. The first netlist took 73,294 (87%). The register file (both banks
of every banked register in triplicated flip-flops) and the sequencer still take about 28,700 LUT
positions between them against a row of 7,500; runs/unit-budget.md lists every unit against its row. The voted control of this revision (table ports, capture, FIFO, scrubber,
framer, sum, time counter, aligner head) brings the CI pack of commit 7dea704 to 71,954 LUT positions
(86%) and 70,927 flip-flops (84%).

## Units alone at the 160 MHz aim

Timing of units alone at the 160 MHz aim: the sequencer reaches 111.7, 117.9, 118.1 and 117.1 MHz on
seeds 1 to 4 (d2dbdc2: 104.5 to 114.6), below the 120 MHz core clock on every seed. One copy placed
alone reaches 162.4, 161.9, 164.3 and 161.1 MHz (`make ooc-seq-core`) with its event tests
registered in 22 bits, and 158.9 MHz on one seed of a netlist one renamed wire apart, where the time
counter's step after the vote was on top. In the whole sequencer the worst paths run from a hold's
agreement compare in `u_events` into the load enable of its copies and tap, with routing 83 to 85%
of every path; figures move 5 to 8% between nearly identical netlists. The per-region time copies,
event valids and descriptor taps are not region-constrained in the full slice: holding them in their
channel's columns slowed router1 about threefold (runs/pnr-sixth.md). The host block reaches 155.9
and 158.2 MHz core (commit cb6a6a6), and 155.0 and 155.1 MHz with the bank refill, which adds 378
LUT4, 3 CCU2C and 150 flip-flops to it (`make ooc-host`, seeds 1 and 2), and 147.3 MHz on seed 1
(150.3 on seed 2) with the voted scrubber (tree of 0810437), whose worst path lies in the register
file's commit and refill state. The aligner reached 166.0 / 161.0 MHz with the voted queue head (tree
of 6d49cbd) and 155.5 / 154.5 MHz once its current factor and valid bit repair from their vote
(53acd06): the valid bit's path runs from the head copies' vote through the factor store's LUT RAM
and the 36-bit parity into the voted register. Records: runs/sequencer-synthesis.md,
runs/regfile-timing.md, runs/control-upsets.md.

## LUT rows missed

LUT rows missed: sequencer with register file (7,500 row) by about four times (21,092 and about
9,000 LUT positions; each sequencer copy with its voters and time counter takes about 4,000 LUT
positions against the 2,500 of a third of the row), host and telemetry (1,200), calibration (by 17%
a channel), aligner (by 24% a channel, 1,977 LUT positions with the voted loader and queue head),
framer (3,101 LUT4 before packing against its 2,200 row with its control voted, 2,287 before; `make
ooc-framer` fails its LUT check), and the capture (801 LUT positions a channel with the drift
follower against 700; 746 before it, while the budget table listed 581).

## Placement

Placement (runs/pnr-second.md, runs/pnr-third.md). nextpnr keeps one reset and clock class per logic
tile, so small classes of synchronous clears leave the heap placer without legal tiles; the floor of
32 flip-flops avoids them. The heap placer leaves about 25% more wire than the static placer and
pulls the calibration and aligner units of all four channels into the middle of the die; with the
region script it finds no legal site for a carry cell. `make pnr` uses the static placer with only
the multipliers and EBRs held to their column regions (runs/pnr-fifth.md); the fabric logic, the
three control copies included, is placed freely. Holding the channels' time copies, valids and taps
in their channel's columns shortened the estimated paths but slowed router1 about threefold, so it
was taken out again (runs/pnr-sixth.md). The static placer was not seen to repeat a run exactly: the
committed flow and an experiment with the same constraints and seed ended at 704,109 and 709,450 of
wire.

## Clock constraints in the route step

Since e52cc48 both nextpnr calls set every clock of the interface table (scripts/pnr_clocks.py), and
scripts/pnr_report.py fails a clock routed against any other frequency or missing from the table.
The edge clocks (adc_eclk, link_eclk) drive only the IDDRX2F and ODDRX2F gearing, which nextpnr does
not time, so their margins rest on the interface budgets. The LPF and the table name the link's two
ECLKSYNCB outputs as one clock, mapped in scripts/pnr_clocks.py.

## PLL input select

The PLL input is selected by a LUT, not a DCSC, because nextpnr has no route from a DCSC output to a
PLL input. The jitter this adds to the PLL reference is not analysed.

## Interface budgets

The budget tables of the interface document are generated by scripts/io_budget.py from one routed
run (`make io-budget-small IO_BUDGET_DOC=1` or `make io-budget PNR_SEED=<n> IO_BUDGET_DOC=1`) and
carry the full-size run, seed 3 of the RTL of 24b5198 (runs/pnr-twelfth.md). The small design was
routed on seeds 1 to 3 (`make io-budget-small BUDGET_SEED=<n>`), with these results:

| Figure (ns) | Small design, seed 1 | Seed 2 | Seed 3 | Full size, 2d12bd3 | Full size, 1ecd075 | Full size, d683946 | Full size, 24b5198 seed 3 |
|---|---|---|---|---|---|---|---|
| ref_clk pad to PLL A CLKI, select LUT included | 5.890 | 5.752 | 5.248 | 4.461 | 3.490 | 3.766 | 3.659 |
| Reference hold margin, before the global network | -0.160 | -0.530 | -0.490 | at most 2.034 | at most 3.017 | at most 2.345 | at most 3.297 |
| 1PPS pad arc spread over the three flip-flops | 0.160 | 0.154 | 0.196 | 0.003 | 0.003 | 0.009 | 0.771 |
| Sum of both 1PPS margins | 0.107 | 0.113 | 0.071 | 0.264 | 0.264 | 0.258 | -0.504 |
| 1PPS hold margin, before the global network | at most 3.133 | at most -3.897 | at most 3.845 | at most -1.584 | at most -0.190 | at most -1.044 | at most -0.486 |
| 1PPS setup margin, before the global network | at least -3.026 | at least 4.011 | at least -3.774 | at least 1.849 | at least 0.455 | at least 1.303 | at least -0.017 |
| Link STOP arcs, bank 2 and bank 3 | 1.213, 1.225 | 1.355, 1.196 | 1.278, 1.290 | 1.993, 2.241 | 2.601, 2.641 | 0.952, 0.992 | 2.594, 2.770 |
| Link RST arcs to the eleven ODDRX2F | 0.777 to 3.092 | 0.764 to 2.907 | 0.644 to 2.972 | 0.449 to 3.354 | 0.838 to 4.239 | 0.497 to 3.165 | 0.673 to 3.668 |

The ADC and link clock figures were the same on all three seeds.

- 1PPS. PLL A aligns core_clk with the reference at its CLKI pin, and neither the route through the
  select LUT nor the global network after the PLL is timed. The two 1PPS margins add up to 0.267 ns
  less the pad arc spread, because the +-3 ns window, the hold time and the assumed duty cycle and
  phase offset take the rest of the 8.333 ns period. Only the spread depends on the routing. The
  falling edge that samples the 1PPS therefore lies inside its window, and the clock path decides
  which margin is negative, so an early 1PPS can be taken a tick earlier than a late one. On seed 3
  of 24b5198 the arcs to the three sampling flip-flops spread 0.771 ns, so the sum is negative and
  the three copies can also take one 1PPS edge on different ticks. Their vote then takes the tick of
  two of them, as for an upset of one copy; this follows from the RTL and is not simulated. The
  placement of the sampling flip-flops is not constrained. A load
  acts on the mark that the 1PPS belongs to, which allows 3 ticks early to 8 late, so the tick in
  doubt moves only `PPS_LATCH` and the holdover drift measured at the 1PPS. No routing holds a +-3 ns
  window to one tick of a falling-edge sample at 120 MHz with these PLL terms.
- Reference. The hold margin is negative on all three small-design seeds before the global network
  delay (on the full-size seed 1 it is unknown), which
  makes it more negative until the sampling edge has passed the whole reference window. A reference
  edge can then be detected on either of two ticks, and a change between them realigns the mark and
  sets `STATUS.MARK_SLIP`. The detected tick also moves by one for every period in the clock path.
- nextpnr returns zero for routes on the global and edge-clock networks and keeps no pip chain for
  them, so those delays are reported as not modelled. The link's SCLK-to-ECLK margin (0.700 ns
  before them) and the lane-to-link_clk eye (1.563 ns before the zero-tap DELAYF of bank 3) are
  therefore unknown, and the receiver's setup and hold are not given.
- Device figures come from the 400 MHz examples of the high-speed I/O technical note. The data
  sheet's switching tables, the PLL static phase offset, the output duty cycle and the CLKOP-to-CLKOS
  skew were not read and are assumed, as are every ADC and board figure.

## Holdover channel

The holdover runs on channel 2's clock alone. Its domain is held in reset while channel 2 is lost,
which returns the PLL input to the reference, and it leaves reset settled, so a hold channel clock
that starts late stops no other channel (`make unit-capture` +hold_late, adc2_late,
adc2_late_window). A hold channel lost in holdover holds every channel until PLL A has been locked for
8.5 us, and channels 0, 1 and 3 then restart by themselves; a hold channel back while the reference
is still missing restarts the divider on the phase that the PLLs held (`make unit-capture`
+hold_realign, four cases that fail on 1ecd075, the third also on d710e93). Open:

- With the reference and channel 2 both lost, the PLLs have no input and the channels are held,
  although channels 0, 1 and 3 still run. The plan takes the holdover clock from a live adc_sclk;
  this design takes it from channel 2 only.
- The divider's start on the held phase can be one ADC period off, because the core takes the
  reference edge on one of two cycles, and the unit run measured it at one phase of ADC 2 only.
- The 8.5 us lock wait and the PLL's behaviour without input rest on the PLL model (a 0.5% slew and a
  held frequency), not on the device.

## Edge-clock pairing

The edge-clock pairing on the right side is mirrored from the plan (ADC 2 on bank 2 ECLK1 and
CLKDIV1, ADC 3 on bank 3 ECLK0 and CLKDIV0). It relies on the order in which nextpnr promotes edge
clocks, steered by zero-delay DELAYFs on the bank 3 link lanes; another nextpnr version may need a
new check.

## ECP5 primitive models

ECP5 primitive behaviour in the simulation models (IDDRX2F word slip, CLKDIVF ALIGNWD and reset,
DELAYF direction, PLL phase slew after an input step, DCCA) is assumed from documentation, not
measured. The MARK_EDGE rule's constant includes clock insertion delays that only the routed design
gives.

## Link gearing start

`link_start` stops both link edge clocks, releases the eleven ODDRX2F and restarts the clocks
together, and the CI cases link_skew and link_skew_clk, which delay the reset release of the bank 3
gearboxes or of `link_clk` by 5 ns, pass with it (runs/link-gearing-start.md). The ODDRX2F start rule
of the model (first word on the first edge-clock rising edge after the release or the restart) is
assumed from documentation, not measured. Both ECLKSYNCB see the STOP release from one voter LUT,
12 ps apart on seeds 1 and 3 of the small-design run, 159 ps on its seed 2, and 248 ps and 40 ps on
the full-size seed 1 of 2d12bd3 and of 1ecd075 (Interface budgets).
Where the ECLKSYNCB samples STOP is not documented in what was read, so that both restart on the same
edge is assumed.

## Clock-domain crossings

Clock-domain crossings are listed and synchronized in the unit sections. scripts/cdc_report.py bounds
each crossing's worst routed path by the shorter of its two clock periods at the frequencies of the
interface table. core_clk_q is core_clk at 270 degrees, so a path from core_clk to core_clk_q is bounded
by three quarters of the core_clk period (6.22 ns) and a path back by one quarter. It takes the clock
names and frequencies from the clock table of the interface document, fails on a clock that the
table does not name, on a path above its bound and on a report without paths, and runs on every
routed seed of `make pnr-seeds` (the run records give its figures).
The external interface budgets are described under Interface budgets.

## Tables at power-up

The NCO, tone NCO, half-band and fractional-delay tables power up with their content, the last two
with the default designs in both banks (rtl/gen/halfband_table.mem and fracdelay_table.mem, written
by scripts/gen_coef_tables.py). The replica, weight and PRI tables power up as zeros, so the host
must load them, and the top-level testbench preloads them by a backdoor, as it does a half-band or
fractional-delay table that differs from the default. With the init, `make synth` of the working
tree of this revision gives 44,716 LUT4, 8,761 CCU2C, 65,718 flip-flops and 114 DP16KD, against
44,701, 8,751, 65,718 and 114 for the same tree without it (commit 3310ebb), and 28 DP16KD carry a
nonzero INITVAL instead of 20. The design was not packed or placed with the init.

## Upset campaigns

Upset campaigns (runs/top-upsets.md). `make upset-campaign` upsets every flip-flop of every
triplicated register that scripts/upset_targets.py finds in the elaborated hierarchy, and every bit
position of every table word kind of each channel and bank and of the slot table, in two runs of
about a million ticks (7.5 minutes of simulation on two jobs). The CI case upset_sample upsets an
eighth of the registers and the transmit and receive slot words. Not reached: single flip-flops
(maintenance request and EBR code registers, scrubber, datapath pipelines, the compare register of
seq_hold), table words during a commit (register and slot upsets do land in it), a table word during
its own write-back, and the echo buffers, framer RAMs and aligner LUT RAMs, which carry no SECDED.
With many words of a table wrong at once, the ecc_single check is per table, not per word, and the
weight, fractional-delay, PRI and slot decoders raise no per-channel error pulse, so for them the
link compare is the only evidence that the corrected word was used. The model passes echo-buffer
upsets to its aligner, and only the reload run with a flip at the last sample of a line uses them.
Each bit is upset at one instant, and the runs rest on today's scrub pass of about 215,000 ticks.
The clock-status synchronizers and each channel's register of their vote are triplicated; `make
unit-capture` and `make unit-faults` upset every copy. Unit testbenches upset one flip-flop of each
kind of protected state. On the tree of commit 7dea704 the campaign listed 809 registers and
upset all 31,971 of their flip-flops and every table and slot bit position, both runs matching every
link word. scripts/upset_targets.py finds kept copies named copy_a to copy_c and sibling instances;
the chains of tmr_sync and the reset synchronizers (chain_a to chain_c) are not in its list, and the
capture unit testbench upsets them instead.

## Slot table scrub

Slot table (design review S8, commit 2aedb05): a slot word is scrubbed only while a read pointer
rests on it, so an unread receive word can wait up to four PRIs plus 1,021 ticks, and two upsets in
that time still drop the window. Line words with a double error are not dropped (the framer must
take every line to release its slot), so such a line leaves with the raw bits. The link view of a
dropped event (the line leaves at the framer's 1,024-cycle time-out with T1 bit 6 and stale result
words) is reasoned from the calibration and framer rules, not simulated; the model has no slot-table
upsets and no top-level case reaches a drop.

## Event pointers

Event pointers (commits f183f11 and af4b218). A pointer that moved on after its event could reach a
slot still holding pulse k-7: the line pointer showed an old line again, and the transmit and
receive pointers showed older pulses' ATTEN between windows for tens of ticks and, after an overrun
skip, passed over the next pulse. Taken and finished bits per slot fix both (unit cases retake,
pointer_corner and overrun_skip, which fail on the earlier RTL). Every unit case but drop now probes
the transmit and receive pointers (each must rest on its event's slot and between events name only
the slots from the old event's to the new one's, with 8 cycles of margin) and checks trm_atten of
channels without a window as well; pointer_corner reaches the transmit corner, and the probe fails
there on the RTL before af4b218. The margins find a wandering or stale pointer, not a shift of a few
ticks, the line pointer is checked only at a slot reuse, and drop runs without the probe.
overrun_skip needs a framer release later than the 128 samples the slot rule assumes. The
side-by-side comparison accepted, without tracing each, 37,959 ticks in which only the new RTL
opened a gate while the old one showed a finished slot; those gates are checked against the model
only by the unit cases. A stale line descriptor taken for a reused slot after an overrun skip
(design review S11, fixed in commit acf16c9) is reached by the unit case slot_reuse, which holds
single lines in the model's framer release until 2 to 14 ticks before the reuse: it fails on the RTL
before acf16c9 through the line, transmit and receive pointers (disabled channel included; leads 2
to 4 fail for the transmit pointer, 2 to 6 for the receive pointers, 2 to 9 for the line) and passes
now. Holding a line for 16 PRIs is far beyond the framer's 1,024-cycle trailer time-out, so the case
is a stand-in that reaches the race, not a framer behaviour.

## Scrubber quiet time

The scrubber keeps the bus quiet for 31 cycles after every write (commit accc6bd), so a port that
wrongly acknowledges a write cannot hand the replaced word to the next read (the PRI, tone NCO and
replica ports used to, runs/top-upsets.md). The guard covers an acknowledge within 31 cycles only,
and the rule that a port answers a read within 31 cycles is trusted, not checked. A host read of
another table can wait up to 31 cycles after a write. The unit case with an acknowledging stub
covers the PRI port only, and the host unit testbench's stand-in tables run with a 4,095-cycle
time-out, which breaks the QUIET rule inside the testbench.

## Channel fault levels

Channel fault levels. Each channel counts the delay of its loss and FCO levels in core_clk cycles
(13- and 14-bit counts with a registered zero test), so a 1PPS correction, holdover repair or host
time load no longer holds a change back. Before, a change whose due tick was stepped over waited
2^32 ticks and blocked its queue (CI case time_load_fault_levels, which fails on the earlier RTL). A
change in flight across a step reaches the framer the step away from its samples, which only a line
in flight during the step can show, and no case covers it. The model follows a step only in its
sequencer, so a case must put the counter back on the tick count before its first pulse, and the
testbench follows the steps the model lists in expected_time.txt. The 52 fault-level flip-flops of
each channel are tmr_reg with voted feedback (104 flip-flops and about 65 LUT4 more a channel);
`make unit-faults` upsets one copy of each register in turn against an unhit twin channel (39 runs,
all of which change a level on the earlier RTL), and the top-level register walks do not reach them.
`make unit-faults` runs in CI (22 to 28 s alone, its Verilator build included). Kept as it was: an
FCO flag rising while another waits is dropped. A third `lost` change within the 4,166-cycle delay
(an ADC clock that drops again soon after a short loss; a restart holds `lost` for about 1,100
cycles) finds the two-entry queue full. It is now merged as in the framer's own queue (a rise
cancels the waiting fall, a fall replaces both), so the late level errs towards lost; before, a
dropped rise left the level low while `lost` was high. The unit-faults cases with three and four
changes fail on the earlier RTL. The model moves every loss interval exactly, so model and RTL
differ in such a case, and no top-level case reaches it.

## Resets of one domain

Resets of one domain (cases resets, resets_core and resets_adc, tests/test_spec_resets.py). The
testbench forces each domain's synchronized reset. In the hardware `rst_n` resets every domain
together, so a single domain is reset alone only by an upset in its reset logic or, for an ADC
domain, by the capture control. The link has no reset of its own. The core case needs the reset to
end on a reference edge, takes no other fault, commit, drift, 1PPS or time load, and must not stop a
line's samples on the link, because the model does not follow where the framer stops inside a line
(a line whose header has left is cut there and is covered). After it the testbench restores the
preloaded registers and `MARK_EDGE` by backdoor, as at power-up, in place of host writes. The first
frame after a core reset starts at the first tick the model is certain of (846 ticks before the
reset ends), since the port's decision is known only to about 24 ticks, and the frames in between
are refused as scenarios, as are frames that run across the start of a `ctrl_clk` reset or start 20
to 60 ns after its end, where the port may or may not have armed. The first ADC samples after an
ADC-domain reset are compared as flagged for 64 ticks, and those between R + 64 and R + 4,096 only
where both fault bounds agree. `tb/link_rx.sv` samples the first word after `link_clk` resumes with
the reset-long period, which is harmless only because the link stays idle long after a core reset.

## Logic-depth report

The logic-depth report (scripts/path_depth.py, runs/path-depth.md) counts levels, not delay, and
abc9 lets most cones grow towards the depth of the deepest one, so below the top of the list the
ranking says more about mapping slack than about the RTL. Cells are placed in units by their source
file or their neighbours, and a boundary cell can be counted in the wrong unit. Registering the
register file's page decode did not lower its depth for the same reason (runs/regfile-timing.md).

## CI length

CI: synthesis (about 11 minutes of one core) sets the length of the run, so a failing case shows
only after it; `CI_JOBS` does not bound the planted-fault check's own four jobs or Verilator's two.

## Working coefficient sets

Working coefficient sets (DDC and aligner) and the DDC seed registers are three copies voted at the
output and repaired by their next load (32 or 19 ticks), not by voted feedback: a second upset of
the same bit in that time defeats the vote. The loaders are triplicated with voted feedback after
the table read. The single read address in front of each EBR moves the read and its target together,
and the aligner loads a word only if its set is the bank's FRAC_SEL, so a single loader upset loads
no wrong word (`make unit-ddc` and tb_coef_scrub in `make unit-aligner`, which fail on the earlier
loaders). The request, write flag, address and read flags that every table port registers in front
of its EBR are triplicated (`make unit-ports`, 1,344 upsets in ten port kinds; 233 of 528 trials
disturb a port on the earlier RTL, `make unit-upsets-old`). Still single: the write and read code
registers of the ports and the code register after each EBR, whose upset SECDED corrects but counts
as a corrected read. The aligner now drops a word read from the old set but decoded after FRAC_SEL
changes and loads it on its next pass. The next-state logic in front of every voted register is
single, so a transient in that logic is not masked.

## Aligner queue head

The aligner's queue head (start, slot, bank) is three copies loaded only from two agreeing reads of
the head word, and the window's factor three copies (design review R13). The read index and the
even-tick flag that time an activation are still single registers, so an upset of either in the
activation tick can start a window early or late. No top-level case upsets the head or factor
copies.

## Fault cases at the top level

Fault cases at the top level (runs/top-fault-cases.md, runs/top-r1-sweep.md). The model bounds the
samples held after a reference switch or a restart by two runs (fewest and most flagged) and
compares only the words on which both agree; in ref_drop 936 of 16,834 words are not fully compared,
and a word that agrees at both bounds could still differ for the set the RTL flags. The settling
hold sets no trailer bit, so in a line that starts after the reference is back the sample flags are
its only sign. T1 bits 0 and 1 follow a line's time span, so a line can hold up to 2 D_c ticks of
outage samples of a channel with echo-buffer delay D_c without bit 0. The switch times in the model
were measured at one ADC 2 phase. The framer's level delay (4,180 cycles) is voted. The R1 sweep
restarts channels by a backdoor pulse on the capture's retrain input; one CI case restarts ADC 3
over SPI, which reaches five of the 12 residues by the clock ratio. Restarts happen only between
windows, without drift and one channel at a time. The lost-sample check uses a 30-tick decimator
span for both half-sample phases, so it can flag one sample the channel does not read, and its two
edge inputs in `make r1-bad` rest on today's restart timing.

## Drift following

Drift following (capture section, Following a drift). A channel follows its ADC phase to the other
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
channels), no case drifts to the end of the followed range, and the R1 sweep has no drift. The new
triplicated registers (write-side step, edge of the next start, mark quarter) are not in the
register walks of `make upset-walk`. The first-start warning is a single flip-flop (status only).

## Reload

Reload (runs/top-reload.md). The top-level reload happens at one tick, after a line's header and
before its samples; the model refuses a reload that cuts a line's samples on the link. The host's
tables and registers come back by backdoor, the 1PPS skew is set against the testbench's ideal
reference edge, and no 1PPS follows the one of the time load. A 1PPS pin moved by a whole reference
period is caught by the time counter check, and the link check then stops the run before the
resumed-pulse check.

## Sequencer time copies

Sequencer time copies (commit e9229b4): `cm_accept`, `cm_reason` and `cm_entry` are valid only with
`cm_ack` and differ from the earlier RTL in the tick after a request; a time load takes the value
held two ticks before its mark; an upset of a registered scrub code word writes the word back with
one wrong bit, which the next read corrects. The side-by-side harness of this change is not
committed.

## Sequencer restructure

The restructure of commit 6c8254f was checked against its predecessor by a side-by-side testbench
that was not committed. Since fed057e `make sbs-sequencer` runs the RTL of d2dbdc2 beside the working
RTL on random stimulus and compares every port at every edge (16 seeds of 2,000,000 ticks, 0
mismatches on the tree of fed057e; `make sbs-sequencer-plant` fails on a gate one tick long), so the
later RTL is held cycle for cycle to d2dbdc2, not to the RTL before 6c8254f. The commit-summary
pipeline has exactly one tick of margin, and a two-tick delay is caught only by a side-by-side run
against a design without that delay. A counter step of 2^21 samples or more while an event is shown
now differs from d2dbdc2 (`+far_loads`), and the model follows the new behaviour. No test upsets the
allocation-test registers or the summary's turn and tag registers by name; the upset campaign
reaches them only where they are voted copies.

## Scrubber decoder

The scrubber keeps its own SECDED decoder: the library stages gave the same logic but cost the host
block about 10 MHz out of context, so only calibration and the sum use them. The sum lost 6 to 8 MHz
out of context with them (still above 160 MHz on both seeds).

## Line coverage

Line coverage counts Verilator's statement lines only (no branch or toggle coverage, continuous
assignments not counted, the four channels share one count). It was 93.5% on the tree of df9de2c
(runs/coverage.md), with the echo buffer's parity path, the reset synchronizers, the seq_hold and
slot-table scrub paths and parts of the time counter and scrubber below 90%. The second, commandable
replica is not started.

## Weaknesses found along the way

Weaknesses found along the way: the holdover counter correction uses the last measured drift without
rate extrapolation; a slot still busy when its pulse is due skips that pulse and sets a sticky flag;
a commit must be requested about 310 us ahead because the check runs twice; a line's pulse count is
rebuilt from its low byte, so a line must leave within 255 pulses; the framer's trailer time-out
(1,024 cycles) can hold a slot longer than the sequencer's slot rule assumes; three or more bit
errors in a SECDED word can be miscorrected; the outcome of a scrub write-back meeting a datapath
read of the same word is not stated for the replica, tone, weight and PRI tables; the interface
document does not say what a frame shorter than 72 bits shifts out.

## Sum and framer control

Sum and framer control (this revision). The sum's tag and output marks and the framer's input
registers, write side, line-end and result queues, result counts, slot flags, output sequencer,
tokens and word marks are voted. `make unit-wsum` and `make unit-framer` upset every bit of one copy
of each and match every word, and `make unit-wsum-single` and `make unit-framer-single` show that
every unit upset (25 in each unit, the earlier ones included) changes the output when it hits all
three copies. The top-level register walk does not name these registers. Single control flip-flops
that remain: the sum's per-sample flags (`in_flag`, `in_blank`, `in_perr`, the decoders'
double-error flags, the `side` hold), which flag or unflag the sample in flight and its line's
trailer. The flag ports and the ECC double-error flag in `bf_top` are now voted. The framer's header
fields, trailer reads and payload select reach only the words of the line in flight, and the link
word and `link_phy` lanes lie behind the parity. The framer meets 160 MHz with little margin (160.8
/ 167.5 MHz, runs/unit-budget.md).

## Registers added for the routed timing

Registers added for the routed timing (commits bba417b, 808ac76 and f1af5ad): each channel takes the
clock status one core_clk cycle after its synchronizers (now three, voted, into a triplicated
register), which the fault cases ref_drop and adc2_stop and the CI cases accept unchanged, and the
DDC's NCO reads the tick through three registers of its own and so sees a time step one tick after
the rest of the channel; no case steps the time during a window, and the model does not follow steps
in the channels. Each channel's descriptor taps add 348 flip-flops a channel (1,392 in all), the NCO
tick registers 96 and the LANE_TRIM registers 24 a channel. LANE_TRIM is sampled into adc_sclk by
one register without a synchronizer, only in the first 32 cycles of each training, so a trim must be
written before the training that uses it. The model does not use LANE_TRIM, and no test sets a trim
other than zero.

## Capture restart state

The capture's core-side restart state, with the ECLK stop, CLKDIVF reset and gearbox reset it
drives, its failure synchronizer and flag, the delay load and both word-align pulses, every reset
synchronizer (three voted chains) and the PLL lock flags are triplicated. `make unit-capture` upsets
every copy of every bit of them, of the clock-status synchronizers, the hold channel's loss flag and
the realignment state (186 upsets, no channel stops). On the RTL of d2dbdc2, which has neither the
loss flag nor the realignment state, 28 of 52 upsets stop a channel or reset a domain (`make
unit-upsets-old`). The top-level walks do not upset them.

## Single flip-flops still found

FIFO, holdover, bus and flag control (this revision). The FIFO's read side, mark samples, edge and
step crossings and stored lap bit, the holdover state machine, the maintenance bus's operation, host
request, answer flags and port request, and the flag ports in `bf_top` are voted (`make
unit-capture`, `make unit-host`, case upset_control). The bus's encoder input and class masks are
three copies reloaded on use without voted feedback, so a second upset in another copy of the same
bit before the next load is not masked. The bus's held host write data stays single like the host
crossing, and an upset of it while a write waits writes a wrong word with a valid code. The Gray
pointer and step are voted at the source and taken by three synchronizers of the vote, a reasoned
argument (specification, Protected state) that only the simulation models check. The top-level
register walk does not name these registers, and the holdover and flag ports are in no
out-of-context run. Kept single with a reason: the ports' and the bus's code registers (one bit in
error), the scrub walk position (a word scrubbed late), the bus's event registers and answer data,
the FIFO's read pipeline and output (the sample in flight), `fill`, the phase monitor synchronizers
and the start warning (status), the capture's move and direction pulses (one tap), alive samples,
`trained`, `fail_seen` and `fco_error`.

## Weaknesses of the size reduction

Weaknesses of the size reduction: the aligner and sum assume the tick advances by one every cycle,
so after a host time load that changes the tick's parity a transient of a few samples differs from
the earlier RTL (the model was not checked against such a load); calibration results after an
illegal replacement of a descriptor more than 64 samples ahead are meaningless, as before, but
different; the DDC adder tree relies on keeping bit 0 of one level out of the carry chain, which a
later yosys may undo; the narrowed commit-check widths rest on a hand bound that the random stimulus
does not reach; the side-by-side comparisons of old and new RTL apply no upsets in the sequencer's
case; the FCO field of LANE_TRIM (4 x 8 live bits) is unused by the datapath and could be narrowed
like TONE_REF.

## Sequencer test gaps

Also open: the sequencer's unit testbench does not cover a change-over refusal that depends on pulse
j's banks (an equivalence run found this gap); the scrub period assumes every table answers three
ticks after a request; an FTW change is safe only because a commit follows the last bank write by at
least one SPI frame (not checked in hardware); a framer reset loses lines in flight without
releasing their slots, so the sequencer must be reset with it; telemetry counters and the host
crossing are not triplicated.

## Banked tables not refilled

Banked tables (PRI, HB, FRAC, REPLICA and WEIGHT) are not refilled after a commit, only the banked
registers are. A changed table is written in full before its group is committed, because its
inactive bank keeps the replaced contents. A table refill through the maintenance bus would hold the
bus for about 1.5 ms for a REPLICA or WEIGHT group and stop the scrub walk for that time.

## Divided clocks and IR drop

The interface document (Divided clocks at a boundary) lists the clock or phase that comes with every
port group of an adc_sclk, link_eclk or core_clk boundary. It was read from the RTL and is not
checked by a script. The IR-drop note of the requirements concerns power-grid design, which this
FPGA design does not do.

## Netlist smoke

`make sim-netlist` builds the synthesized netlist with the top-level testbench and runs smoke
(runs/release-checks.md). On the netlist the setup commit is refused with reason 6 (lead):
COMMIT_STATUS reads 0x003f0064 where the RTL and the model give 0x003f0003, so no pulse follows. The
cause is not found. The candidates are the project's DP16KD model (read-before-write and the narrow
port layout), yosys's CCU2C model under Verilator, the preload mapping of scripts/netlist_preload.py,
or a real difference between the netlist and the RTL in the commit check. The build takes about 26
minutes and 5 GB.

## Reset release on a high input

The falling-edge input flip-flops of the reference and the 1PPS reset to 0 with the core, and the
edge detect compares two synchronizer stages. A pin that is high when the core reset ends therefore
gives one edge that the pin did not make. A false reference edge sets the mark up while the reference
is still declared lost and sets no slip, but a false 1PPS edge latches `PPS_LATCH` at that tick. The
model refuses a reset that ends 1 to 6 ticks after a reference edge, where the reference is high,
instead of modelling whether that level is taken as an edge, so no case runs such a release.

In the four-state run, Icarus 13 hands a concatenation that is not a whole number of 32-bit words to
`$isunknown` with leftover bits above its width, so the control outputs are tested through a net. One
32-bit concatenation is still tested directly in tb/tb_top.sv, which is correct only while it stays a
whole word.
