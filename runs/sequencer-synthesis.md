# Sequencer synthesis run time, size and timing

`synth_ecp5` of the sequencer did not finish. abc9 was still in `&mfs` after 40 minutes, and a
`-noabc9` run was still in abc after 21 minutes. One copy of `seq_core` on its own maps in about one
minute, so the logic of a copy is not what stalls abc.

## Cause

read_slang inlines the whole hierarchy at elaboration unless it is given `--keep-hierarchy`. The
`keep` and `keep_hierarchy` attributes on `u_copy_a`, `u_copy_b` and `u_copy_c` therefore never
reached yosys: after `read_slang` the design held a single module `sequencer`. abc then saw the three
copies as one netlist of about 36,000 LUT4 in which every next-state function appears three times
over the same voted inputs. We take it that the equivalence-based passes (`&mfs` in abc9, the
fraig and choice steps of the abc script) spend their time on these triplets, but we did not profile
abc itself. With the stock script the run never ended. When we forced the merging with a plain
`fraig` (the merged variant below), it finished in under a minute and
left 14,519 LUT4 against 24,978 from a structural mapping of the same flat netlist. The copies
then share logic and are no longer distinct.

A flat synthesis of the restructured RTL, the way `mk/top.mk` reads the sources today, was still in
abc9 when it was stopped at 900 s. The whole-slice synthesis must read the sources with
`read_slang --keep-hierarchy` as well. The full slice elaborates with that option (1,044 modules
after uniquification, no error), but we have not run the full synthesis with it.

## Fix

- `mk/sequencer.mk` and `scripts/check_tmr.py` read with `--keep-hierarchy`. Each copy is mapped
  on its own module, and the run takes 172 to 191 s.
- Event timing in `seq_core`: `now/2 - (start + len)` is taken from `rel = ahead - start` as
  `len < rel <= 2^31 + len`, so the gate and the end of every tx and rx event share one 16-bit
  compare on the low half and zero tests on the high half. This removes two 32-bit adders and a
  32-bit compare per event (five events per copy). A random check of the identity over 2 million
  operand sets found no difference.
- The line span (`seq_core`) and the commit-check summaries add `RANGE_DELAY` once after the
  minimum and maximum, which narrows the per-channel adders and compares from 23 to 18 bits.
- The time counter shares one 64-bit adder between counting, the 1PPS correction and the holdover
  repair. The next transmit time adds the PRI entry and the transition interval before the 64-bit add.
- The commit check registers the summaries of pulse 0 and of pulse j directly, selected from the
  banks the step needs, instead of registering old and new summaries and selecting both afterwards.
  The selection is one tick old. `m` and `i` change only at a step, and the next step comes four
  ticks later, so the selection is always in time.

No latency, state layout or port changed. `SW` stays 1172, so the upset indices of the unit
testbench still land on the same state bits.

## Results

All figures are from `synth_ecp5 -nowidelut` with the copies kept (before: the original RTL with
`--keep-hierarchy` added for the measurement only).

| | before | after |
|---|---|---|
| synthesis, flat read (old flow) | not finished (> 40 min) | not finished (stopped at 900 s) |
| synthesis, copies kept | 181 s | 172 s (`make tmr-sequencer`), 191 s (`make ooc-sequencer`) |
| LUT4 | 24,701 | 21,044 |
| CCU2C | 6,015 | 4,763 |
| LUT4 + 2 x CCU2C | 36,731 | 30,570 |
| nextpnr TRELLIS_COMB | 35,808 (first fix step only) | 32,240 |
| TRELLIS_FF | 7,935 | 7,524 |
| DP16KD | 2 | 2 |
| one copy: time counter, LUT4 + 2 x CCU2C | 999 | 797 |
| one copy: commit check | 3,678 | 2,679 |
| one copy: rest of `seq_core` | 7,239 | 6,504 |
| top level: output voters, PRI table port, TRM registers | 785 LUT4, 120 FF | about the same |

The requirement row gives 7,500 LUT4 to the triplicated sequencer, time counter, register file and
voters together. The sequencer alone needs about 32,000 TRELLIS_COMB, more than four times the
row, and the register file already takes about 8,000. The row is not met, and restructuring the
logic cannot meet it. By our estimate about 2,000 LUT4 of every copy are the vote and load of its
1,172 state bits and about 1,500 are the eight-way slot reads of the event and line pipelines. The
commit check takes 2,679 (measured). Meeting the row needs a change of the architecture, which must be reviewed first. These are
the candidates we see:

- Move the slot fields out of the triplicated flip-flops into SECDED RAM, the way the PRI table
  already is. This removes 560 voted bits and the slot read multiplexers from every copy.
- Run the commit check once, with triplicated control state, instead of in every copy.

## TMR netlist check

```
make tmr-sequencer   (netlist before the last change, copies 3,776 LUT4)
  normal:  u_copy_a 6,760 LUT4 1,587 CCU2C 2,468 FF, u_copy_b 6,753 / 1,587 / 2,468,
           u_copy_c 6,765 / 1,588 / 2,468; sequencer 21,063 LUT4, 7,524 FF; three copies present
  merged:  u_copy_a 5,103 LUT4, u_copy_b 2,904 LUT4, u_copy_c 5,795 LUT4; sequencer 14,519 LUT4;
           FAIL: copies missing or merged: u_copy_a (lut), u_copy_b (lut); exit 1 (expected)
```

The check now judges LUT4 and flip-flops separately and also requires that 80% of all LUT4 sit
under a copy. In the merged variant the attributes are removed and the copies are flattened before
mapping. A plain structural mapping (`strash; if`) of that netlist still passed the check, because
nothing had merged the copies. With `fraig` before the mapping, the logic of the copies is shared
and the check fails as intended. The flip-flops were not merged in either variant.

## Timing out of context

`make ooc-sequencer`, nextpnr-ecp5 at 160 MHz, seeds 1 and 2 in parallel, about 9.5 minutes each:

```
seed 1  Max frequency for clock 'clk': 36.27 MHz (FAIL at 160.00 MHz)  8.19 ns logic, 19.39 ns routing
seed 2  Max frequency for clock 'clk': 35.56 MHz (FAIL at 160.00 MHz)  8.88 ns logic, 19.24 ns routing
```

The worst path on both seeds starts at a state flip-flop of one copy, is voted in another copy,
selects the bank vector of the line slot (`sb[lnp]`), selects the window parameters of that bank,
forms the line span (four channels, minimum and maximum) and ends at `lnq_len`. That is 65 to 75
logic steps (LUT and carry). The first fix step (event timing, line span and time counter only)
gave 35.67 MHz on the same path. The
copies were placed without regions, so the vote crosses the device. The 120 MHz core target is far
away. Every voted state bit crosses between copy regions once per tick, so with disjoint regions the
logic after the vote must be only a few levels deep. The line and event pipelines need registered
stages (slot read, parameter select, span), and the commit check needs its compares split from the
step decision. Both change the cycle at which descriptors and commit results appear. The unit
testbench compares commit results by cycle, so the model must change with them.

## Checks

- `make unit-sequencer`: 9 of 9 cases pass after every change.
- `make lint-sequencer` is clean. `iverilog -g2012` and `read_slang` accept the RTL.
- A scratch testbench ran the original RTL (renamed) and the restructured RTL side by side on
  random stimulus: configurations, commits with and without the check, transition intervals,
  table writes with bit errors, reference outages, 1PPS jitter, host loads, stops and restarts,
  and random line takes and releases. Every output was compared every tick. Twelve seeds of
  400,000 ticks each gave no mismatch, with 19 to 107 pulses, 26 to 115 commit results, 1 to 13
  refusals during a change-over, and 575 to 1,989 check steps in which pulse 0 and pulse j use
  different banks per seed. With the pulse-j selection broken on purpose, the unit testbench
  still passed all nine cases, but this comparison failed on three of four seeds. The unit
  testbench does not cover a change-over refusal that depends on the banks of pulse j.

## Not checked

- Whole-slice synthesis with `--keep-hierarchy`. Only its elaboration was run.
- Timing with the copies in their floorplan regions. Out of context, the placer puts them anywhere.

# Sequencer restructure for timing and size

The sequencer met 36 MHz out of context against a 160 MHz aim, and the whole slice must run
core_clk at 120 MHz. It also took 21,044 LUT4 and 4,763 CCU2C.

## Cause

Every copy of `seq_core` formed all derived values itself from the vote: the tx, rx and line
descriptors, the line span, the window starts, the commit check summaries and the check steps.
Each of these hung directly off the vote, so the vote's crossing between copies (1 to 2 ns of
routing) came on top of 60 or more logic steps. The worst path ran from a state flip-flop of
one copy, through the vote in another, the slot read `sb[lnp]`, the parameter select and the
four-channel line span, to `lnq_len`. The same logic existed three times, and the commit check
(2,679 LUT4 per copy) was the largest part of it.

Once the derived values were moved out, the next worst paths were all of one kind: a decision
formed from the vote (allocation due, step, start, crossing, the check's next read address)
that then selects hundreds of state bits spread over the die. Their routing alone took 6 to 8 ns.

## Fix

- `seq_events` (new) forms the descriptors once, from the vote formed in `u_copy_a`,
  registered on entry. Slot read, parameter select, window offset and start take one tick
  each, the line span nine. Each result goes to `seq_hold`: three kept copies that load only
  while two successive results agree, compared against the value being loaded. The ports
  take the vote of the three, and each copy times its events from its own copy.
- `commit_check` is one engine. The copies run it until two successive passes agree and keep
  the result of each pass in their voted state (15 bits). Its summaries are formed in six
  registered steps, every rule is a compare of the offset against a registered threshold, the
  verdict comes two ticks after the step, the next read address is planned ahead, and its
  inputs are registered.
- In the copies, the distance of the next tick's half-sample count from each event start is
  registered (carry-save over the counter, the prepared step and the start). The time counter
  prepares its step a tick ahead. The allocation test is formed in two registered 32-bit
  halves. Allocation, step and start are decided a tick ahead into registers of the copy, and
  the next transmit time is formed in the data tick for both outcomes of the crossing test.
- `scripts/check_tmr.py` counts `u_events` and `u_check` apart and takes the 80% share of the
  copies over the LUT4 outside them.

Cycle changes, mirrored in `model/bfmodel/sequencer.py`: a pulse is allocated three ticks
later (1021 ticks before T_k), the step comes one tick after its table data, a start one tick
after `sched_start`, and `cm_ack` after two passes, each with eleven ticks of preparation and
the verdict two ticks after its step. The lead rule of the check asks for 264 samples instead of
256, because an rx descriptor now appears 8 ticks (4 samples) after the end of the previous
window instead of right after it. With the
old and new model run on the unit cases, the pulse list, tx, rx and line descriptors, TRM pin
edges, commit outcomes and epochs are the same. Only the cycles of `cm_ack`, `cm_done` and the
allocations move. The port list of `sequencer` is unchanged.

## Results

`synth_ecp5 -nowidelut` with the copies kept, `make ooc-sequencer` (nextpnr-ecp5 at 160 MHz,
seeds 1 and 2). "Before" is the state at the top of this record.

| | before | after |
|---|---|---|
| LUT4 | 21,044 | 16,418 |
| CCU2C | 4,763 | 3,188 |
| LUT4 + 2 x CCU2C | 30,570 | 22,794 |
| nextpnr TRELLIS_COMB | 32,240 | 23,796 |
| TRELLIS_FF | 7,524 | 14,163 |
| one copy, LUT4 / CCU2C / FF | 6,760 / 1,587 / 2,468 | 3,769 / 598 / 1,996 |
| `u_events`, LUT4 / CCU2C / FF | (in the copies) | 3,172 / 297 / 5,498 |
| `u_check`, LUT4 / CCU2C / FF | 3 x 2,679 LUT4-equivalent | 1,521 / 1,097 / 2,557 |
| top level: voters, PRI table port, TRM registers | 785 LUT4, 120 FF | 419 LUT4, 120 FF |
| synthesis time | 191 s | 94 to 110 s |
| Fmax seed 1 / seed 2 | 36.27 / 35.56 MHz | 110.20 / 113.33 MHz |

```
seed 1  Max frequency for clock 'clk': 110.20 MHz (FAIL at 160.00 MHz)
seed 2  Max frequency for clock 'clk': 113.33 MHz (FAIL at 160.00 MHz)
```

The steps on the way, seed 1 / seed 2 with the same flow: descriptors and check engine moved
out, 76.92 / 74.99 MHz; event distances carry-save, next transmit time, step and engine start
registered, seed 2 88.30 MHz (seed 1 not kept); allocation and start decided a tick ahead,
92.77 / 88.85 MHz; the check's next read address planned and its inputs registered,
106.11 / 111.81 MHz; the slot bits under each pointer registered, the figures above.

The flip-flops doubled. The pipelines carry each descriptor record through their steps so that
fields and results always come from one snapshot, and the descriptor copies hold three times
482 bits. Flip-flops are not the scarce resource on the device (14,163 of 83,640), and we left
them so.

The LUT4 of a copy now go to the vote and reload of its 1,119 state bits (about 1,100), the slot
writes and pointer selects, the five event distances (carry-save, about 330 LUT4 and 85 CCU2C),
the time counter, the allocation test and the next transmit time (three 64-bit adders). The
requirement row gives 7,500 LUT4 to sequencer, time counter, register file and voters together.
The sequencer alone now takes 16,418 LUT4 plus 3,188 CCU2C, and the register file about 8,000,
so the row stays missed by about a factor of three. Moving the 560 slot bits into SECDED RAM,
as proposed above, would remove their vote and write logic from all three copies and the
8-way slot reads from `u_events`.

## Timing left

The sequencer does not yet reach the 120 MHz core clock out of context, and it is far from the
160 MHz aim. Both seeds end in a copy with four to six LUT levels after the vote. Seed 2 runs
from `kn` through the vote, the slot-free select and the allocation decision into `alloc_we_q`
(8.82 ns, 7 ns of it routing, the voted `kn` also feeds `u_events` and is pulled across the
die). Seed 1 runs from the mark phase through the time counter's next state into the prepared
step `adv_q` (9.07 ns). Before the last change the worst path was the slot select under an rx
pointer (9.42 ns). The placer spreads one copy over 30 to 60 columns, so every hop costs 1.5 to
2 ns. What remains, in our view: place each copy in its own region, give `u_events` its own
register of `kn` in the copy, and form the slot-free and phase-11 decisions one tick earlier,
as was done for allocation, step and start.

## TMR netlist check

```
make tmr-sequencer   (netlist before the last change, copies 3,776 LUT4)
  normal:  u_copy_a 3,784 LUT4 598 CCU2C 1,966 FF, u_copy_b 3,776 / 598 / 1,966,
           u_copy_c 3,776 / 598 / 1,966; u_events 3,172 / 297 / 5,498;
           u_check 1,524 / 1,097 / 2,557; three copies present
  merged:  u_copy_a 3,617 LUT4, u_copy_b 2,401, u_copy_c 2,326; FF 1,851 / 1,870 / 1,977;
           FAIL: copies missing or merged: u_copy_b (lut), u_copy_c (lut), u_copy_a (ff),
           u_copy_b (ff); exit 1 (expected)
```

## Checks

- `make unit-sequencer`: 12 of 12 cases pass. New cases: `upset_hold` (120 flips in the
  descriptor copies and compare registers) and `random1`, `random2` (random windows, delays,
  channel sets, tables and transitions committed while running; 17 commits with refusals by
  guard, lead and gap at offsets 0 and 1 and six accepted change-overs).
- `upset_hold` fails as intended when the descriptor copies are not voted (pins and rx
  descriptors differ) and when the agreement test is removed (tx lead errors, wrong
  descriptors). The new RTL against the old model fails on the cycles of `cm_ack` and `cm_done`.
- `make lint-sequencer` is clean, `iverilog -g2012` and `read_slang` accept the RTL.
- The model tests (`pytest tests/`, 524) pass with the changed model.

## Not checked

- An upset inside the check engine. The time redundancy (a third pass when two disagree) has
  no test, because the unit testbench compares `cm_ack` by cycle with the model.
- Whole-slice synthesis and timing with the new files, and timing with the copies in regions.
- The rx descriptor lead at the limit of the lead rule. The unit cases keep far more than 256
  samples.

# Sequencer trim for the whole-slice placement

The whole slice did not legalise (runs/pnr-first.md). The sequencer was trimmed with no change at its
ports. The slot of the next pulse count is registered one-hot from each copy's own next state, which
takes the vote and the eight-way slot read out of the allocation path. The time counter prepares its
step from the present state (no mark action, repair or recovery can fall on that tick). The next
transmit time is formed as `tn + 2 (transition + PRI)` without its own 64-bit register. RANGE_DELAY
joins the rx select step and the line's slot time, which removes the `rd2`..`rd6`, `a3` and `ue7`
registers. The commit check's thresholds and offsets were narrowed to 25 and 20 bits (hand bounds: an
offset holds at most seven entries, below 2^20; `x - th` lies between -1.19M and 9.57M, below 2^24).
Three sums of host inputs are formed once for the three copies.

| `make ooc-sequencer`, 160 MHz aim | before | after |
|---|---|---|
| LUT4 / CCU2C / FF | 16,418 / 3,188 / 14,163 | 16,438 / 2,973 / 13,718 |
| LUT positions (LUT4 + 2 CCU2C) | 22,794 | 22,384 |
| one copy LUT4 / CCU2C / FF | 3,769 / 598 / 1,996 | 3,764 / 516 / 1,940 |
| seq_events LUT4 / CCU2C / FF | 3,172 / 297 / 5,498 | 3,208 / 314 / 5,251 |
| commit_check LUT4 / CCU2C / FF | 1,521 / 1,097 / 2,557 | 1,507 / 1,052 / 2,527 |
| Fmax seed 1 / seed 2 | 110.20 / 113.33 MHz | 111.36 / 113.69 MHz |

The worst path (seed 2, 8.80 ns, 6.41 ns of it routing) is now the 1PPS miss test of the time counter:
`tick - expected` and the compare with half a second run two carry chains in series.

`make unit-sequencer` passes all 12 cases, `make tmr-sequencer` passes on the normal netlist and
fails on the merged one (exit 1). The RTL list of scripts/check_tmr.py lacked commit_summary.sv and
seq_hold.sv, so `make tmr-sequencer` failed to elaborate before this change. The side-by-side
testbench compared the committed and the new RTL on random stimulus, every output every tick: seeds
1 to 8 at 400,000 ticks and 9 to 12 at 200,000 during the work, and seeds 1 to 6 at 400,000 on the final
RTL, with no difference (7 to 67 refusals, 15 to 50 commits done, 1 to 3 crossings with a transition a
seed). With the length of a line without a channel changed from 1 to 0, seeds 1 to 3 failed. The
stimulus applies no upsets and rarely reaches the extreme values that the narrowed widths depend on.

The sequencer stays about three times its share of the control row and below 120 MHz out of context.
The large cut is an architecture change: the 560 slot bits of each copy in SECDED RAM behind a
maintenance port, as the PRI table is. Changes that move descriptor or `cm_ack` cycles were not made.

# Slot fields in a SECDED table

The slot fields T_k/2, pulse count low byte, PRI index and PRI value (about 480 bits) left the voted
state of every copy for `seq_slots`: eight entries of two SECDED words (39 and 37 bits), one LUT RAM
replica per read port (tx, four rx, line; the tx and rx replicas hold only the time word). Each copy
registers a write request from its own state and the table takes the vote of the three requests one
edge later, exactly when the old voted state reached `seq_events`. The read register sits after the
LUT RAM and the decode takes the next existing pipeline step, so no descriptor moves by a tick. An
entry is written at allocation with a zero PRI value and rewritten with it at the step. Copy state
drops from 1,119 to 639 bits.

| `make ooc-sequencer` | before (57f8d1f) | after |
|---|---|---|
| LUT4 / CCU2C / DPR16X4 / FF | 16,459 / 2,973 / 0 / 13,718 | 13,380 / 2,965 / 69 / 12,116 |
| TRELLIS_COMB / RAMW (nextpnr) | 23,379 / 0 | 20,722 / 69 |
| one copy LUT4 / FF | 3,777 / 1,940 | 2,931 / 1,540 |
| seq_events LUT4 / CCU2C / FF | 3,208 / 314 / 5,251 | 2,584 / 306 / 4,849 |
| Fmax seeds 1 / 2 / 3 / 4 | 111.94 / 113.40 / 112.18 / 112.47 MHz | 104.34 / 113.34 / 112.54 / 115.55 MHz |

The seed-1 worst path after the change (vote of `kn`, the `late_rel` carry, `cm_state`) runs through
logic that did not change; we take the drop for placement variation, which is not proven.

`make unit-sequencer` passes 12 of 12 cases. Its upset case now flips table bits of every replica
(data and check bits of both words) and checks that status bit 4 rises and bit 5 stays low, and two
upsets hit one copy's `tn` and `kn` in the tick it forms its write request. Each new check was seen to
fail once (correction removed, table written from one copy instead of the vote, ECC flag
disconnected). `make tmr-sequencer` passes on the normal netlist and fails on the merged one. The
side-by-side comparison against 57f8d1f ran seeds 1 to 12 at 400,000 ticks and seeds 21 to 24 with a
reset in mid-run, with no difference; dropping the PRI rewrite at the step and removing the
not-written mask were both caught.

# Sequencer trim for the core clock

The sequencer packed to 20,739 TRELLIS_COMB and met 120 MHz out of context only narrowly (121.92 /
120.16 MHz on seeds 1 and 2 here, 104 to 116 MHz in the runs recorded above). We
measured where the logic goes before changing anything, using the mapped netlist of `make
ooc-sequencer`. Every LUT4 and CCU2C was traced back to the registers it feeds, and a cell that
feeds several groups was split evenly between them.

| module (before) | LUT4 | CCU2C | LUT4 + 2 CCU2C | FF |
|---|---|---|---|---|
| each copy (`seq_core` with its time counter) | 2,935 | 516 | 3,967 | 1,540 |
| `u_events` (pipelines, slot table, descriptor copies) | 2,583 | 306 | 3,195 + 69 DPR16X4 | 4,849 |
| `u_check` (engine and both summaries) | 1,510 | 1,052 | 3,614 | 2,527 |
| top level (output vote, PRI table port, TRM registers) | 501 | 59 | 619 | 120 |

| inside one copy (before) | LUT positions | FF |
|---|---|---|
| time counter, vote and next state of its 213 bits | 650 | 213 |
| time counter, prepared step | 312 | 67 |
| event distances (five carry-save subtractions) | 588 | 333 |
| gates, cal enables and output registers | 248 | 58 |
| allocation test | 202 | 37 |
| next transmit time (two 64-bit adders) | 173 | 143 |
| vote and load of the schedule, epoch, commit, slot and pointer state (426 bits) | 1,205 | 426 |
| slot table write request and encoders | 100 | 80 |
| decisions a tick ahead, slot under each pointer, PRI decode | 217 | 175 |
| outputs formed from the vote (pulse count, status, commit result, epoch) | about 270 | 0 |

In `u_check` the two summaries took 1,601 positions, the thresholds 840, the step compares 519 and
the selection of the summaries for pulse 0 and pulse j 351. In `u_events` the four receive
pipelines take 1,000 and the line pipeline 900, most of it SECDED decode, parameter selects and the
span. The worst path on seed 2 ran from the counter through the 1PPS miss test (the subtraction
`tick - expected`, then its compare with half a second, two carry chains in series) into the
expectation, 2.26 ns logic and 6.06 ns routing. Seed 1 ran from `cm_state` through the commit
result test into the next `cm_state`, 1.65 ns logic and 6.55 ns routing, most of it a detour to
the output voter of `cm_ack`.

## Changes

- The time counter keeps the expectation as its distance from the counter (`lag`, 32 bits in place
  of `expected`). The lag follows each count, is set to 12 - TICKS_PER_PPS by a host load, which
  always comes with a take, and drops by TICKS_PER_PPS when the expectation moves on. The miss test
  now compares a voted register with a constant, the prepared step is 11 - lag, and the sum
  `TIME_LOAD + TICKS_PER_PPS` is gone from the top level.
- The allocation test works on `now - tn` in two registered halves and decides the sign of
  `now + 1024 - tn` from bits 63 to 10 without the carry chain of the upper half. A script compared
  it with the 64-bit sign on 2 million operand pairs, edge values around 2^10, 2^32 and 2^63
  included, with no difference.
- A step and a start share one selection of the time, count and index that they load, and the epoch
  record takes the same values.
- The pulse count `kn - t_ok` is formed once after the output vote instead of in every copy.
- The voted descriptors at the ports leave out the fields that no port shows (valid, generation and
  the receive enable, tone and attenuation).
- `commit_summary` is one pipeline that takes the old and the new bank vector on alternate ticks,
  with a tag that follows each vector through the six steps. This relies on the parameters holding
  still during a check, as the old summaries already did, and on the register file locking the
  committed groups. The new summary settles seven ticks after the request at the latest, one tick
  before the shape test reads it.
- The span test of each event takes "before the end" and "not past the end" from the carry of
  two 17-bit compares, instead of testing a difference for zero after its chain. This was the
  worst path of one run (distance register, span, receive gate, interlock).

We also tried forming the half-sample count of the next tick once per copy, so that every event
distance is a plain subtraction. That saved another 1,000 positions (18,882 TRELLIS_COMB), but the
path from the counter vote through two carry chains into `rx_rel` became the worst one (115.78 MHz
on seed 1), and we went back to the carry-save form.

## Results

`make ooc-sequencer` flow (synth_ecp5 -nowidelut with the copies kept, nextpnr-ecp5 at 160 MHz,
seeds 1 and 2 side by side). The middle column is the state before the summary and span changes.

| | before (a51114a) | without shared summary | after |
|---|---|---|---|
| LUT4 / CCU2C / FF | 13,397 / 2,965 / 12,116 | 12,674 / 2,882 / 12,176 | 12,353 / 2,781 / 11,955 |
| LUT4 + 2 x CCU2C | 19,327 | 18,438 | 17,915 |
| nextpnr TRELLIS_COMB | 20,739 | 19,826 | 19,267 |
| each copy LUT4 / CCU2C / FF | 2,935 / 516 / 1,540 | 2,718 / 487 / 1,560 | 2,708 / 532 / 1,560 |
| `u_events` LUT4 / CCU2C / FF | 2,583 / 306 / 4,849 | 2,510 / 306 / 4,849 | 2,497 / 306 / 4,849 |
| `u_check` LUT4 / CCU2C / FF | 1,510 / 1,052 / 2,527 | 1,510 / 1,052 / 2,527 | 1,237 / 816 / 2,306 |
| top level LUT4 / CCU2C | 501 / 59 | 501 / 63 | 501 / 63 |
| Fmax seed 1 / seed 2 | 121.92 / 120.16 MHz | 120.80 / 122.74 MHz | 125.64 / 125.88 MHz |

```
after, seed 1  Max frequency for clock 'clk': 125.64 MHz (FAIL at 160.00 MHz)  1.65 ns logic, 6.30 ns routing
after, seed 2  Max frequency for clock 'clk': 125.88 MHz (FAIL at 160.00 MHz)  2.39 ns logic, 5.55 ns routing
after, seed 3  Max frequency for clock 'clk': 120.95 MHz (FAIL at 160.00 MHz)  2.53 ns logic, 5.74 ns routing
after, seed 4  Max frequency for clock 'clk': 118.55 MHz (FAIL at 160.00 MHz)  1.65 ns logic, 6.78 ns routing
```

The 69 DPR16X4 of the slot table are unchanged. Inside a copy the time counter now takes 715
positions for its state and 239 for the prepared step, the allocation test 136, and the vote and
load of the schedule and epoch state 565 instead of 734. The span compares add 49. In `u_check`
the summaries take 849 positions instead of 1,601.

Placement alone moves Fmax by about 8%. The same logic, synthesized before the summary results
were rewritten as plain arrays for Icarus (no change in function), placed at 115.62 / 119.52 MHz on
seeds 1 and 2, and seeds 3 and 4 of the final netlist give 120.95 and 118.55 MHz. The 120 MHz core
clock is therefore met on seeds 1 to 3 and missed by 1.2% on seed 4, and the 160 MHz aim is far
away. The worst paths no longer run through the time counter or the commit result. On seeds 1 and
4 they run from a receive descriptor through the agreement compare of its `seq_hold` (abc maps
the 77-bit compare as seven LUT levels) into the load enables of the three copies, 2.2 ns away. On
seed 3 the counter vote feeds an event distance (vote, take select, carry-save LUT, carry chain),
and on seed 2 the SECDED decode of a receive slot read feeds the table error status.

The sequencer stays more than twice its share of the control row. What is left in every copy is
mostly the vote and load of its 639 state bits, the 64-bit time arithmetic and the five event
distances. The single units are dominated by SECDED decode, parameter selects, the commit check
thresholds and compares. Larger cuts need the changes named earlier in this record, which move
`cm_ack` or descriptor cycles.

## Checks

- `make unit-sequencer`: 12 of 12 cases pass after every step, `make lint-sequencer` is clean and
  `iverilog -g2012` accepts the RTL. The upset case now also flips a bit of the lag in one copy,
  which is repaired on the next edge.
- A side-by-side testbench ran the committed RTL (modules renamed) against the new RTL on random
  stimulus and compared every output every tick. Seeds 1 to 8 ran 400,000 ticks each and seeds 21
  and 22 ran 400,000 ticks with a reset at tick 171,000, all with no difference. The stimulus of
  the earlier comparisons never dropped a whole 1PPS, so it never reached the miss test. It now
  drops one second in six, which gives 38 to 57 missed 1PPS, 13 to 30 host loads and 3 to 6
  holdover repairs per seed, besides 10 to 111 commit results.
- The same testbench compares the thresholds, shape inputs and enables of the check engine
  wherever the engine uses them (2,156 to 7,346 uses a seed), because few random configurations
  make a late summary visible at the ports. With the miss threshold changed from `>` to `>=`, the
  outputs differed on seeds 1 and 2 (status bit 7 one tick early). With the summary pipeline
  delayed by two ticks, the engine inputs differed on seeds 1 and 2 (20 and 25 uses), and with
  one tick of delay they did not, which is the margin stated above.
- `make tmr-sequencer` passes on the normal netlist (copies 2,702, 2,708 and 2,708 LUT4 with
  1,560 FF each) and fails as intended on the merged one (`u_copy_b` and `u_copy_c` LUT4,
  `u_copy_a` FF, exit 1).

## Not checked

- Upsets in the summary pipeline. A flipped tag puts one result into the wrong summary for two
  ticks, which the second check pass covers, but no case flips it.
- A host write to a bank under check. The shared summary answers one tick later than the two
  summaries did.
- Whole-slice synthesis, placement and timing with these files.

## Slot-table write-back (commit 2aedb05)

The scrub-on-read write-back and the double-error drop of design review S8 add a 7:1 request
multiplexer, two encoders and a write-port multiplexer after the vote, all in `u_events`, and split the
line replica into a time RAM and a rest RAM. `make ooc-sequencer` on snapshots before and after:

| | LUT4 | FF | DPR16X4 | TRELLIS_COMB |
|---|---|---|---|---|
| before (6c8254f) | 12,353 | 11,955 | 69 | 19,267 |
| after | 12,761 | 12,064 | 70 | 19,681 |

| Fmax (MHz) | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| before | 125.64 | 125.88 | 120.95 | 118.55 |
| after | 118.01 | 125.52 | 123.58 | 124.67 |

The worst paths after the change are the hold's compare into the line copies' load enable and the
slot decode into the single and double error flags; none runs through the new logic. The mean over
four seeds did not move, and 120 MHz is still missed on one seed.

## Event pointers and finished slots

The tx and rx pointers moved to the next slot when their event ended and took any valid slot
there as current. Because the framer holds a slot until the line's trailer has left, that slot
could still hold pulse k - 7. The pointer showed it again, found its event already over, and went
round every held slot, one about every nine ticks, until it came to a released one. No gate or
valid flag rose, but `trm_atten[c]` showed the older pulses' ATTEN between windows. We worked the
corner through the RTL and reproduced it in the unit testbench (framer release 64 ticks after the
line's last position):

| Parameter | Value |
|---|---|
| PRI table | 500, 500, 500, 500, 500, 500, 500, 1600 samples, start at tick 6000 as pulse 100 |
| TX_LEN, RANGE_DELAY | 20, 40 |
| channel 0 | WIN_DELAY 0, WIN_LEN 100, INT_DELAY 2047 (b_0 = 140, u_e = 2187), the only channel enabled |
| ATTEN | 3, 5, 7, 9 in bank 1; a WINDOW commit at pulse 112 brings 17, 19, 21, 23 |

Window 115 of channel 0 ends at tick 23480. Slot 4 still holds pulse 108 until tick 24806, and
pulse 116 is allocated at tick 25379. The committed RTL shows ATTEN 3 on channel 0 from tick 23492
and then alternates between 3 and 17 every 36 ticks until the release. The disabled channels
alternate after every allocation from tick 19200 on. The run has 187 attenuation changes, against
3 with the fix. Two more effects came out of the side-by-side runs below:

- After a backward step of the counter, a finished event shown again lies in the future. The
  committed pointer opened its gate a second time and held up the events behind it (one run
  waited on a transmit 180,000 samples ahead).
- After an overrun skip, a pointer that reaches the skipped pulse's released slot only after the
  next pulse is allocated waits there and passes over that pulse at the following allocation.

Each copy now keeps a finished bit per slot for the tx pointer and for each rx pointer (40 bits,
voted like the rest of its state). A bit is set when the pointer finishes the slot's event and
cleared at allocation. A pointer on a slot that is invalid or finished steps on one slot per tick
while some valid slot still has an unfinished event for it, and otherwise waits for the next
allocation as before. The line pointer steps over taken slots in the same way. The new fields sit
at the top of the copy state, so the upset indices of the older fields keep their places, and the
state grows from 647 to 687 bits.

`make ooc-sequencer` (seeds 1 and 2) on the committed RTL of 541fdb1 and on the new RTL:

| | before (541fdb1) | after |
|---|---|---|
| LUT4 / CCU2C / FF / DPR16X4 | 12,875 / 2,781 / 12,088 / 70 | 13,549 / 2,781 / 12,208 / 70 |
| each copy LUT4 / FF | 2,734 / 1,569 | 2,963 / 1,609 |
| nextpnr TRELLIS_COMB | 19,795 | 20,469 |
| Fmax seed 1 / seed 2 | 118.91 / 124.05 MHz | 125.38 / 117.12 MHz |

```
before, seed 1  Max frequency for clock 'clk': 118.91 MHz (FAIL at 160.00 MHz)  2.47 ns logic, 5.94 ns routing
before, seed 2  Max frequency for clock 'clk': 124.05 MHz (FAIL at 160.00 MHz)  1.48 ns logic, 6.59 ns routing
after, seed 1   Max frequency for clock 'clk': 125.38 MHz (FAIL at 160.00 MHz)  2.53 ns logic, 5.45 ns routing
after, seed 2   Max frequency for clock 'clk': 117.12 MHz (FAIL at 160.00 MHz)  2.36 ns logic, 6.18 ns routing
```

The worst path on seed 2 runs from the state of `u_copy_a` through the counter vote into the time
counter's carry chain, and on seed 1 from the counter vote of `u_copy_b` into an event distance.
Neither passes through the pointer logic. The mean of the two seeds moved from 121.5 to
121.3 MHz, which is placement variation, and 120 MHz is still missed on one seed. The sequencer
grows by 674 LUT4 (5%).

### Checks

- `make unit-sequencer`: 17 of 17 cases pass, including `pointer_corner` and `overrun_skip`, which
  the committed RTL fails (attenuation of channel 0 at cycle 15756, and the rx descriptors and
  line of the pulse after the skip). The `upset` case now hits one rx finished bit (its index
  435), which is repaired on the next edge.
- `make lint-sequencer` is clean and `iverilog -g2012` accepts the RTL.
- A side-by-side testbench ran the committed RTL (modules renamed) against the new one, 400,000
  ticks a seed, seeds 1 to 8 and seeds 21 and 22 with a reset at ticks 171,000 and 172,000. It
  compares every output every tick while both copies hold the same pointers, attenuation words
  and presentations. Where they part, the committed copy must be presenting or standing on a slot
  whose event it has finished (a corner), or waiting on a free slot while a later slot has its
  event to show (a hole, after which both copies are reset and compared again 16 ticks later).
  After a corner the descriptor fields, valid flags and attenuation may differ, and a gate only
  while the committed copy presents a finished slot. A monitor also counts every presentation of
  a finished slot by the new copy, which must be none.

| Stimulus | strict ticks | corners | holes | other partings | ticks showing a finished slot, committed / new |
|---|---|---|---|---|---|
| random (as in earlier comparisons) | 3,750,582 | 35 | 46 | 0 | 30,800 / 0 |
| framer releasing after the line's end | 2,467,673 | 53 | 16 | 0 | 2,426,431 / 0 |
| framer keeping slots until needed, legal host writes | 3,794,541 | 46 | 17 | 0 | 109,611 / 0 |

- The comparison failed as it should on three planted differences: `trm_cal_en` one sample long
  (strict mismatch at tick 5126), the finished bit ignored on channel 1 (15,691 ticks showing a
  finished slot) and the committed RTL in place of the new one (40,784 tx and 112,942 rx ticks).
- `make tmr-sequencer` passes on the normal netlist (copies 2,963, 2,957 and 2,957 LUT4 with
  1,609 FF each) and fails as intended on the merged one.

### Not checked

- After a corner in the side-by-side runs, a gate that only the new copy opens is accepted while
  the committed copy presents a finished slot on that channel (37,703 ticks in the framer runs and
  256 in the third set). The one we traced lay behind a committed pointer held up by a finished
  transmit. The new copy's gates are checked against the model only in the unit cases.
- The random host writes of the first two stimulus sets change banks in use, which the register
  file refuses. Holes come from the random stimulus's early releases and overruns, so each seed
  was compared in pieces between resets.
- Whole-slice synthesis, placement and the top-level cases with these files.

# Time ports and commit answer from registers

Whole-design placement estimates `core_clk` near 50 MHz, and runs/path-depth.md puts the sequencer
at the start of the deepest paths between units. `tick` and `mark` left the sequencer after two LUT
levels (the vote in the copy and `u_out_vote`) and reached about 200 loads a bit over the die. The
sum `time_value + 12` fed the copies in one tick, and `cm_accept` and `cm_reason` came out of a
32-bit subtraction after the vote, 6 LUT and 16 carry levels before the register file's commit
register.

## Changes

- Every consumer region has its own `seq_time_copy`: three kept registers, each loaded from one
  copy's next count, and their vote. The next count is what the copy state is loaded with, so the
  registers hold exactly today's count and the ports do not move by a tick. The ports are `tick`
  (64 bits, register file, sum and framer) and `chan_tick[c]` (33 bits) with `chan_mark[c]` for
  each channel. The common `mark` port is gone, and `bf_top` must connect the new ports. An upset
  of one register shows for one tick and is outvoted in its region.
- Each copy registers `time_value` and `time_value + 12` in every tick and loads those, so the
  host value must hold from the arm until two ticks before the load.
- Each copy forms the commit answer from its own registers, loaded from its next state: in a check,
  in a later pass, the previous pass's result and the late test. The late test compares the next
  tick's pulse count with K - 1 on three subtractions selected by the next state. `cm_accept`,
  `cm_reason` and `cm_entry` are now one LUT after registers, and no answer moves by a tick. They
  differ from the committed RTL only in the tick after a request, when `cm_ack` is low.

Then the worst paths out of context, each without a change of cycle at the ports:

- the scrub write-back encoded its word between the request register and the LUT RAM write port.
  The code is now formed from the newer request and registered with the older one, and the data
  compare of the two requests is registered when the newer one is formed;
- the line pipeline decoded the count's low byte and subtracted it in one step. The subtraction
  now takes two steps;
- the check engine's line-length test reads a register instead of a 23-bit compare;
- the time counter's mark action and drift repair read a registered phase-11 test of the copy;
- the slot table's error flags are registered per read port before they are combined;
- each copy keeps the vote of the three next counts in a register of its own, which equals the
  vote of the counter in the following tick. The event distances and the allocation test start
  from it instead of from the vote, which took 2 to 3 ns of routing between copies before their
  carry chains.

## Results

`make ooc-sequencer SEQ_BUILD=build/seq_time/...` (synth_ecp5 -nowidelut with the copies kept,
nextpnr-ecp5 at 160 MHz, seeds 1 and 2 side by side). Before is the committed RTL of 148d0da.

| | before | time ports and commit answer | after |
|---|---|---|---|
| LUT4 / CCU2C / FF | 13,549 / 2,781 / 12,208 | 13,803 / 2,877 / 13,108 | 14,033 / 2,876 / 13,317 |
| nextpnr TRELLIS_COMB | 20,469 | 20,939 | 21,167 |
| each copy LUT4 / CCU2C / FF | 2,963 / 532 / 1,609 | 3,004 / 564 / 1,709 | 3,054 / 564 / 1,774 |
| `u_events` LUT4 / FF | 2,934 / 4,955 | 2,934 / 4,955 | 2,973 / 4,975 |
| Fmax seed 1 / seed 2 | 125.38 / 117.12 MHz | 115.62 / 118.06 MHz | 115.62 / 117.61 MHz |

```
after, seed 1  Max frequency for clock 'clk': 115.62 MHz (FAIL at 160.00 MHz)  1.65 ns logic, 6.99 ns routing
after, seed 2  Max frequency for clock 'clk': 117.61 MHz (FAIL at 160.00 MHz)  1.65 ns logic, 6.85 ns routing
```

The steps between gave 109.67 / 118.98 (scrub code and count), 117.59 / 120.47 (line length,
phase 11), 117.44 / 120.80 (scrub compare) and 123.50 / 115.35 MHz (error flags), and 121.51 /
115.22 MHz on seeds 3 and 4 of that last netlist. Each step removed the path it was aimed at, and
the next worst path lay in logic that had not changed: the hold's agreement compare into the copies'
load enables, the slot decode into the error flags and, on three of those runs, the counter vote of
one copy into an event distance of another (2.1 to 2.9 ns of routing after the vote). After the
last change the worst paths on both seeds run inside one copy, from an event distance through the
span test into the finished bits and `rx_valid` (5 LUT levels with one hop of 2.7 to 3.0 ns across
the copy). Routing is 75 to 80% of every worst path, the copies are placed without regions and
spread over 40 to 60 columns, and the figures move by 5 to 8% between netlists that differ in a
few cells. The 120 MHz core clock is not met on every seed, and the 160 MHz aim is far away.

We also tried taking the event distances and the allocation test from the copy's own count. An
upset of the count then shows again in the copy state about four ticks later, for one tick, and
the unit case `upset` failed on it (copies diverge at cycle 15009). The register of the voted next
counts has no such effect, because an upset state bit never reaches it.

The 600 flip-flops of the time copies are placed freely out of context, because their ports have
no loads there. The cross-die paths they are meant to cut (rows 1 to 5 of runs/path-depth.md) show
only in a whole-design run.

## Checks

- `make unit-sequencer`: 17 of 17 cases pass. The testbench compares every time port with the
  copies' vote on every falling edge, and the `upset` case flips seven time copy registers. With the
  vote of a region replaced by its first register the case fails (tick or mark of channel 0 at
  cycle 5101, channel 3 at cycle 8403).
- `make lint-sequencer` is clean, and `iverilog -g2012` accepts the RTL with and without `BF_SIM`.
- A side-by-side testbench (build/seq_time/equiv) ran the committed RTL, modules renamed, against
  the new RTL and compared every output every tick, the time ports against the old `tick` and
  `mark`, and `cm_accept`, `cm_reason` and `cm_entry` in the ticks of `cm_ack`. The load value is
  held from the arm on, as the register file holds it. Seeds 1 to 8 and 21, 22 (with a reset) ran
  400,000 ticks each with no difference, and again with an upset every 200 ticks on average (the
  same copy state bit in both, a time copy register in the new one). A run covers 38 to 157
  answers, 1 to 40 of them late, and 11 to 34 host loads. With the late test reading the wrong
  subtraction when the pulse count is held, seed 1 failed at cycle 314,062.
- With the `bf_top` patch in an export of 148d0da, `make lint` and `make sim-ci` pass (12 of 12 cases
  word for word).
- `make tmr-sequencer` passes on the normal netlist and fails as intended on the merged one.
  scripts/check_tmr.py now also counts the flip-flops of each time copy (192 and 4 x 102). A
  netlist synthesized without `keep` on them kept 3 of the 600, and the check failed on it.

## Not checked

- Whole-design synthesis and placement with the time copies, and so the depth and delay of the
  paths they cut.
- Timing with the copies in their floorplan regions.
- The hold's agreement compare and the event span test stay on the worst paths. A hold that loads
  the vote of three successive results would take the compare off the load enables, but it moves
  every descriptor by a tick.

# Event tests in narrow registered flags

On the committed RTL (d2dbdc2) the sequencer maps to 14,250 LUT4, 2,876 CCU2C and 14,733 flip-flops,
21,384 TRELLIS_COMB after packing, and each copy to 3,064 LUT4, 564 CCU2C and 1,774 flip-flops.
Each copy formed a 32-bit distance from the next tick's sample count to every event start under
its pointers (a carry-save row and a 33-bit chain each), and in the next tick ran the span test on
it, two 17-bit chains and a 16-bit zero test, before the pointer, finished-bit and valid logic.
One copy placed alone reached 134.9 to 160.8 MHz over seeds 1 to 4, with that path on top on
seeds 1, 2 and 4.

## Changes

- Each copy tests every event under its pointers in the tick before it acts, and registers the
  signs straight off the carry chains. The tick that moves a pointer, sets a finished bit or
  raises a valid reads three or four flip-flops per event instead of a distance.
- The tests are 22 bits wide (`EW` in seq_pkg), enough for the longest transmit-to-line-end span
  the registers allow (below 1,181,696 samples). The sum of the time counter's two ahead terms is
  formed once per copy, and each receive test is one chain after it. The transmit end tests take
  the length in two rows of carry-save on the terms, because a chain after a chain failed timing.
- `seq_events` adds the window end (`stop`) and the calibration end (`cal`) to each rx descriptor
  in its fourth step, which only delayed the start before, so no descriptor moves by a tick. The
  rx descriptor drops TONE_LEN and grows from 77 to 110 bits in each hold copy.
- The PRI index after a step is registered from the index and banks of the tick before.
- `seq_hold` compares in groups of 16 bits kept apart, so the agreement is a tree of about five
  levels instead of a chain of eight. It saved 82 LUT4 in `u_events` and moved no figure beyond
  the spread between seeds (115.41 / 117.98 / 119.66 / 107.30 MHz without it).
- The copies keep no count per slot of the ticks since its transmit, which the plan asks for.
  The events reach a copy one at a time under five pointers, so a count per slot needs a
  selection of eight 22-bit counts for each pointer, about 800 LUT4 per copy with `-nowidelut`
  before any compare, and a narrow count cannot follow a counter step the way the 32-bit
  distances did. The tests against bounds fixed at the descriptor give the same ports.

The 22-bit tests read like the 32-bit distances for every distance below 2^21 samples. They
differ after the counter steps by 2^21 samples (35 ms) or more while an event is shown, which only a
host load far from the running count or a 1PPS correction of that size can do. The model now takes
the same 22-bit distances and never reopens an event once it has passed its end, as the finished
bits of the copies never did.

## Results

`make tmr-sequencer` and `make ooc-sequencer` (synth_ecp5 -nowidelut with the copies kept,
nextpnr-ecp5 out of context at 160 MHz, seeds 1 to 4, two at a time), and `make ooc-seq-core`
(one `seq_core` with its time counter as the top, so the peers' state arrives on ports and the
route between copies is not in these figures). Before is the RTL of d2dbdc2, built the same way.

| | before | after |
|---|---|---|
| sequencer LUT4 / CCU2C / FF | 14,250 / 2,876 / 14,733 | 13,630 / 3,018 / 14,559 |
| sequencer TRELLIS_COMB | 21,384 | 21,092 |
| each copy LUT4 / CCU2C / FF | 3,062 / 564 / 1,774 | 2,855 / 582 / 1,496 |
| each copy in LUT positions (LUT4 + 2 CCU2C) | 4,190 | 4,019 |
| `u_events` LUT4 / CCU2C / FF | 3,191 / 306 / 6,367 | 3,226 / 394 / 7,027 |
| one copy alone, seeds 1 to 4 | 134.92 / 155.52 / 160.80 / 149.21 MHz | 162.36 / 161.94 / 164.34 / 161.13 MHz |
| sequencer, seeds 1 to 4 | 104.46 / 114.63 / 111.57 / 111.71 MHz | 111.73 / 117.88 / 118.08 / 117.10 MHz |

```
copy alone, seed 3  Max frequency for clock 'clk': 164.34 MHz (PASS at 160.00 MHz)
copy alone, seed 4  Max frequency for clock 'clk': 161.13 MHz (PASS at 160.00 MHz)
sequencer, seed 2   Max frequency for clock 'clk': 117.88 MHz (FAIL at 160.00 MHz)  1.29 ns logic, 7.19 ns routing
sequencer, seed 4   Max frequency for clock 'clk': 117.10 MHz (FAIL at 160.00 MHz)  1.48 ns logic, 7.07 ns routing
```

Alone, the copy (2,834 LUT4, 582 CCU2C, 1,496 flip-flops as a top of its own) meets 160 MHz on all
four seeds. The same logic before a rename of one wire gave 160.85 / 159.16 / 158.86 / 163.64 MHz,
and on seeds 2 and 3 of that run the worst path was the time counter's 64-bit step after the vote
(time_counter.sv, the counter's own loop). The event tests were on top of no seed. In the whole sequencer no path of a copy is on top. On every seed the worst
path is a hold's agreement compare in `u_events` (channel 0's rx hold on seeds 2 to 4, the line hold
on seed 1) into the load enable of its copies and channel tap, 6 LUT levels with 7.1 to 7.5 ns of
routing, 2.1 to 2.8 ns of it on the enable's fan-out across the die. The rx hold compares 110 bits
now, 77 before. The copies, holds and taps are placed without regions out of context, so these
figures say more about spread than about logic.

A copy with its voters and time counter takes about 4,000 LUT positions, against the 2,500 that
a third of the control row would allow. Of a copy's 2,855 LUT4, the vote of its 687 state bits takes
687 and the time counter with its count vote about 570 (and 190 CCU2C). The rest is the schedule,
the commit answer and the wide arithmetic the plan keeps wide (the next transmit instant, the
allocation test, the late test on the commit count), the pointers and the slot table encoders. The
event tests changed little of it.

## Checks

- `make sbs-sequencer` (tb/unit/sequencer/tb_sbs.sv, committed with this change) ran the RTL of
  d2dbdc2 beside the new RTL on seeds 1 to 16, 2,000,000 ticks each, and compared every output port
  after every edge: no difference. Together the seeds hold 7,818 transmits, 15,082 windows, 10,573
  calibration gates, 9,344 lines, 9,394 allocations, 4,851 overrun skips, 1,485 slot reuses within
  16 ticks of the release, 34,020 ticks of interlock, 1,926 commit answers (1,267 accepted, 258 of
  them with the check off, 162 late, and refusals by length 14, no channel 36, guard 297, depth 7, lead 44,
  gap 96 and slots 3), 1,184 commits taking effect, 1,012 starts, 263 stops, 104 resets, 309 host
  loads, 2,435 1PPS edges and 479 reference outages.
- `make sbs-sequencer-plant` builds the new RTL with `trm_cal_en` held one tick longer at the end of
  each calibration gate. The comparison fails at cycle 5,799 of seed 1 (`trm_cal_en` reference 0,
  working 5), and the target passes.
- With `+far_loads`, which lets a host load land anywhere while events are shown, seeds 1 to 4
  differ from d2dbdc2 (first at cycles 432,024, 756,006, 948,025 and 36,022), as the 22-bit tests
  say they must. Before the harness held far loads back, seed 4 showed the same at cycle 444,018
  with a transmit 1,998,640,908 samples ahead of the counter.
- `make unit-sequencer`: 19 of 19 cases pass. The upset_hold case uses the new hold widths.
- tests/test_event_bounds.py steps the counter back by one PRI over finished events. It passes
  on the new model, and two of its four tests fail on the model of d2dbdc2, which opened the last
  pulse's gates a second time.
- `make test-model`: 605 passed. `make tmr-sequencer` passes on the normal netlist (three copies
  of 2,855 / 2,837 / 2,837 LUT4) and fails as intended on the merged one. `make lint` is clean
  (Verilator and Icarus).
- `make sim-top CASE=smoke`, `pulses_in_flight` and `commit` pass (1,328, 3,789 and 4,815 words).

## Not checked

- The 1PPS corrections and loads of the side-by-side stimulus step the counter by at most 1.5
  million ticks while events are shown, so the band edge of the 22-bit tests is not exercised
  against the reference. No upsets are applied in the side-by-side runs.
- Timing with the copies in their floorplan regions and whole-design placement with these files.
- Reason 3 (line length) is never reached by the random commits of the side-by-side stimulus.
- The hold compares stay on the worst path of the whole sequencer. Loading the window and
  calibration ends beside the compare, from adders on the compare register, would take the rx hold
  back to 77 compared bits; it was not tried.
