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
make tmr-sequencer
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
