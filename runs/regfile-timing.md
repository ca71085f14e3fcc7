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
