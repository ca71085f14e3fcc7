# Register file timing and cost

The `core_clk` side of the host block reached 101.9 MHz out of context against a 160 MHz target. The
worst path ran from the decoded request and the commit state through the accept decision to the load
multiplexers of the triplicated registers, with 8.3 of 9.8 ns in routing. The write enables were
combinational and each one spread over the whole register array, and the address decode (`reg_decode`,
`tab_decode`) was a single cycle of about eight LUT levels.

## Fix

- The address decode takes two stages: one-hot register page and table region, then kind, index and
  table word. An exhaustive check over all 65,536 addresses against `reg_decode` and `tab_decode`
  found no mismatch (and reported mismatches when the reference was deliberately offset).
- One-hot word selects are registered, and the access decision and the write enables are registered from
  them. Every word has its own pair of enable flip-flops (decide state and access rule), so an enable has
  at most 96 loads near its word and no single upset in the pipeline writes a register.
- The read multiplexers are AND-OR trees per kind on the one-hot selects, registered in the decide cycle
  and merged in the execute cycle.
- The scrubber's last-word compare is registered.
- A register access now takes 7 `core_clk` cycles instead of 5.

## Results

```
make unit-host                       tb_host: PASS, 109 frames
nextpnr seed 1  core_clk: 131.4 MHz against 160.0 MHz NOT MET   ctrl_clk: 125.9 MHz met
nextpnr seed 2  core_clk: 130.0 MHz against 160.0 MHz NOT MET   ctrl_clk: 135.5 MHz met
```

| | before | after |
|---|---|---|
| `core_clk` Fmax, seed 1 | 101.9 MHz | 131.4 MHz |
| `core_clk` Fmax, seed 2 | not run | 130.0 MHz |
| `ctrl_clk` Fmax, seed 1 | 152.9 MHz | 125.9 MHz |
| `regfile` alone, LUT4 / FF / CCU2C | 8,383 / 7,048 / 200 | 8,097 / 7,419 / 200 |
| whole host block, LUT4 / FF / CCU2C | 10,169 / 7,862 / 267 | 9,985 / 8,234 / 265 |
| worst `core_clk` path | regfile decode to register load | scrubber wait state to walk position |

Without the read path the register file synthesizes to 4,785 LUT4 before and about 4,950 after, so the
read multiplexers went from about 3,600 to about 3,150 LUT4. The rest is the triplicated storage
(2 LUT4 a bit) and is untouched.

The worst path after the change runs in the scrubber (1.8 ns logic, 5.8 ns routing), from the
acknowledge multiplexer over 25 ports and the wait counter of the waiting state to the walk position and
state. The worst register file path is below it and was not listed by nextpnr.

## Unchecked

- `core_clk` still misses 160 MHz by about 20 %. Registering the selected acknowledge in the scrubber is
  the next step, and the register file has not been timed alone at its own worst path.
- `make unit-host-icarus` was not run after the change.
- The FF count grew by about 370 (selects and enable pairs). The block stays above its LUT allowance;
  only a change of the storage scheme brings it down.

# Register file trim for the whole-slice placement

The whole slice did not legalise (runs/pnr-first.md). TONE_REF_I and TONE_REF_Q became 16-bit
registers (the datapath only ever used bits 15:0), which removes 256 banked bits. Word selects are one
LUT each from shared kind and index decodes, the two bank read trees are merged (the bank choice is
registered from the next value of the active banks, so a read still gets the bank of its decide cycle
when `cm_done` lands in the select cycle), and the read parts shrink from 6 x 32 to 3 x 32 + 16
flip-flops. In the scrubber the table select is one-hot, one decoder of the widest class replaces the
five, its syndrome is registered in the decode cycle, and per-table constants are constant tables.
Port timing is unchanged: 7 cycles a register access and 8 a scrub word.

| `make ooc-host` | before | after |
|---|---|---|
| LUT4 / CCU2C / FF | 9,985 / 265 / 8,234 | 8,504 / 242 / 7,442 |
| LUT positions (LUT4 + 2 CCU2C) | 10,515 | 8,988 |
| core_clk seed 1 / seed 2 | 131.4 / 130.0 MHz | 152.0 / 152.0 MHz |
| ctrl_clk seed 1 / seed 2 | 125.9 / 135.5 MHz | 160.1 / 172.1 MHz |
| regfile alone LUT4 / CCU2C / FF | 8,097 / 200 / 7,419 | 7,132 / 200 / 6,617 |
| scrubber alone LUT4 / CCU2C / FF | 1,495 / 38 / 375 | 991 / 15 / 385 |

`make unit-host` and `make unit-host-icarus` pass 111 frames. A new frame writes 0xFEDC8765 to a
TONE_REF register and reads it back; against the old RTL it fails at frame 13. `make test-model` passes
539 tests. An elaboration check guards the order of the internal registers and failed in Verilator
and yosys with one entry swapped.

core_clk still misses the 160 MHz aim. The worst path (6.6 ns, 4.7 ns routing) runs in the scrubber
from the check cycle's correction decision and the port acknowledge to the enables of the walk
position. The scrubber's port time-out is not exercised by the unit test, before or after. About 3,640
LUT4 and 5,470 flip-flops are the triplicated storage of 1,822 bits and about 2,400 LUT4 the read
multiplexers. The FCO field of LANE_TRIM (4 x 8 live bits) is never used by the datapath and could be
narrowed the same way.

# Registered acknowledge in the maintenance bus

The whole-slice depth count (runs/path-depth.md, rows 8, 9, 13, 14, 17 and 18) found the scrubber
ORing the acknowledges of all 25 table ports, from both sides of the die, into its state machine and
the register file's table request in one cycle. Out of context, where `mp_ack` is an input pin, the
same logic gave the worst `core_clk` path on seed 1, from a bit of the one-hot port select through the
acknowledge OR and the next state into the enable of the syndrome register:

```
Source mp_ack_LUT4_D_Z_TRELLIS_FF_Q_DI_..._TRELLIS_FF_DI.Q      (scrubber.sv:249, port)
Sink   maintenance.syndrome_d_LUT4_Z_2_C_..._TRELLIS_FF_Q.CE
1.65 ns logic, 4.89 ns routing                                 6.55 ns, 7 LUT levels
```

## Fix

- The acknowledge of the current port is registered (`ack`, taken only in the waiting state) together
  with the code word, which is now held from the acknowledge on. The state machine, the walk position
  and the time-out see only registers.
- The read request leaves from the idle cycle and the separate read state is gone. A word therefore
  still takes 5 + L cycles (8 with the usual L = 3), and the scrub walk stays at 1.79 ms. A walk of 9
  cycles a word (2.02 ms) would have moved the second visit of HB 0 word 4 in the CI case
  `upset_tables` from tick 216,207 to beyond the end of the run at 217,560.
- The time-out compare moved by one, so a port may still take 31 cycles. The next request after a
  write now reaches a port QUIET + 1 cycles after it, so QUIET must be at least TIMEOUT (31 and 31).

A side-by-side run of both scrubbers in the unit testbench, with every bus, answer, strobe and register
event written to a trace, gave identical traces except that every read request leaves one tick
earlier. A read that the stand-in table holds back until a host write waits finishes one tick later,
and so does the host write behind it. That moves the walk by a tick against the committed one, and a
later host read that waited for a scrub word was answered 7 ticks earlier. At the top level, `upset_tables` and `upset_readback` print the
same log with either scrubber, every repair tick, read count and `ECC_SINGLE` figure included.

## Register file

We also tried fix 5 of runs/path-depth.md, with the register page decode as one registered word per
page (32 x 11 bits, ORed in the decode cycle) instead of four parts of eight pages. It passed every
test, but the count from the crossing's address register into the page decode stayed at 8 LUT levels.
A test module with only the committed decode maps it in 5 levels, and adding an unrelated deep cone
(a 64-bit square reduced to its parity) to the same module makes it 8. We take this to be the area
recovery of abc9, which lets a cone grow to the depth of the deepest one in the netlist, so another
register stage would not bound the depth either. The per-page version moved `core_clk` only within
the seed spread (161.8 / 159.1 MHz against 155.9 / 158.2 with the committed register file), and we
left `regfile.sv` as it was. The unit testbench now checks that the request from the crossing stays
unchanged from `hq_valid` to its answer, because the decode reads it over several cycles.

## Results

| `make ooc-host` (synth_ecp5 -nowidelut, nextpnr seeds 1 / 2) | before | after |
|---|---|---|
| `core_clk` | 152.8 / 153.7 MHz | 155.9 / 158.2 MHz |
| `ctrl_clk` | 147.2 / 167.6 MHz | 157.1 / 133.8 MHz |
| LUT4 / FF / CCU2C | 8,475 / 7,443 / 242 | 8,511 / 7,443 / 242 |
| `scrubber` alone, LUT4 / FF / CCU2C | 1,013 / 386 / 15 | 1,007 / 386 / 15 |
| worst `core_clk` path, seed 1 | port acknowledge to syndrome enable, 6.55 ns | SECDED encoder to write code, 6.42 ns, 8 LUT |
| worst `core_clk` path, seed 2 | commit state to refusal decision, 6.51 ns | commit state to table decision, 6.32 ns, 7 LUT |

`make unit-host` passes 111 and 22 frames. The scrub case gained the port time-out: the TONE_NCO 3
stand-in answers a host read 4,095 cycles after it sees it (served) and then 4,096 cycles after
(refused). The committed scrubber passes it too, as it should. With the time-out compare planted one
cycle early the case fails at the first of the two reads. With a crossing that toggles an address bit
while a request is served, the new request check fails. In a copy of the tree, `make sim-ci` passes 12
of 12 cases and `make upset-walk` 12 of 12 walks, and `make lint` is clean.

## Unchecked

- `core_clk` still misses the 160 MHz aim out of context. The remaining worst paths are the
  SECDED encoder of the write code and the register file's decision logic.
- Path-depth row 6 (crossing address into the page decode) is not fixed, for the reason above. A
  delay target for abc9 in the synthesis script might bound such cones. We did not try it.
- The whole-slice depth count was not rerun.
