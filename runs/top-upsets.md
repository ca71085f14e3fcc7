# Top-level upset runs

The top-level testbench now plays the `table_upset`, `reg_upset` and `echo_upset` lines that the
model writes into `events.txt`. A table upset inverts one bit of a stored code word through the
`flip` hook of its RAM, and a register upset inverts one copy of a `tmr_reg` (or of a `seq_core`
copy) through its `upset` hook. The testbench then watches each table word until it holds its clean
code again, counts the reads of the word by its own unit while it is wrong, and checks one tick after
each register upset that the three copies agree. At the end of a run with upsets it requires:

- every table word clean again, and read by its unit at least once while wrong;
- `ECC_SINGLE` (scrubber half) equal to the number of table words the scrubber repaired, and the
  datapath half equal to the `ecc_single` pulses of the channels;
- an `ecc_single` pulse of the channel during the error for every NCO, HB, TONE_NCO and REPLICA word
  that was read;
- no double error (`ECC_DOUBLE` zero, `FLAGS.ECC_DOUBLE` clear, sequencer status bit 5 clear), and
  sequencer status bit 4 set exactly when a PRI or slot word was read while wrong;
- the link words, TRM pins and SPI answers of the model, which has no upsets.

The slot table has no host address, so the scenario parser now also takes `SLOT` as a table name,
with the replica in the channel field (0 tx, 1 to 4 rx of channel 0 to 3, 5 line time, 6 line
rest) and the slot in `addr`.

## CI case

`upset_tables` is the `pulses_in_flight` traffic run to tick 185,000 (217,560 with the tail), so
that the scrubber reaches every upset word. The HB word is visited only in the second walk, at tick
216,110 (216,207 since the scrubber's quiet time after writes, commit accc6bd, in the CI run of
commit e9229b4, whose figures the table gives).

| Upset | Tick | Reads while wrong | Clean again |
|---|---|---|---|
| FRAC 3 word 128 bit 7 | 15,000 | 21 | 15,372 |
| slot tx word, slot 3, bit 4 | 23,146 | 5 | 23,151 |
| WEIGHT 3 word 5 bit 12 | 60,000 | 46 | 133,205 |
| NCO 0 word 0 bit 9 | 100,000 | 49,582 | 149,582 |
| HB 0 word 4 bit 2 | 160,000 | 1,757 | 216,207 |
| `u_seq` copy b bit 5, `commit_reg`, `g_bank[3].word0`, `g_live[0].word` (CTRL), `u_ln_wp`, `u_sum.line_reg` | 21,000 to 21,500 | | next edge |

```
PYTHONPATH=model python3 -m bfmodel run tests/cases/upset_tables.yaml --out build/cases/upset_tables   36.7 s
tb_top (Verilator)                                                  69.6 s alone, 82 s within make sim-ci
```

In `make sim-ci` the case gave `5 table words (5 read while wrong, 5 clean again)`, `6 registers (6
repaired)`, `ECC_SINGLE scrub 4 datapath 51274`, no double error, sequencer status bits 5:4 `01`,
and `20755 passed, 0 failed`. The slot word is rewritten by the sequencer, not the scrubber.

The simulation takes about 70 s, a little over the 60 s aimed at, because the scrubber needs a
whole walk of 1.79 ms after the HB upset. The FRAC, slot, WEIGHT and NCO upsets alone would fit in
150,000 ticks.

## Failure: a scrub read after a write-back returns the old word

With upsets in REPLICA 2 word 10, TONE_NCO 1 word 0 and PRI word 3 (now `upset_readback`, not in
CI) the scrubber counted two corrections for each. A trace of REPLICA 2 around the scrub shows the
cause. The write-back of the corrected word 10 goes out at tick 51,293, the read of word 11 at
51,295, and that read returns the old (upset) word 10. The scrubber corrects it and writes word 10's
data into word 11 at 51,301, with a valid code, so the error is silent.

```
tb_top: tick 51290: scrubber corrected a word of table 11
dbg 51293 rep2[10]=55dc45b60 rep2[11]=550ab1cac ... req=1 we=1 addr=10
dbg 51294 rep2[10]=51dc45b60 rep2[11]=550ab1cac
dbg 51295 ... req=1 we=0 addr=11
tb_top: tick 51298: scrubber corrected a word of table 11
dbg 51302 rep2[10]=51dc45b60 rep2[11]=51dc45b60
tb_top: FAIL at tick 217560: ECC_SINGLE counts 8 scrubber corrections, 6 table words were repaired
```

The same happened in table 22 (TONE_NCO 1, tick 190,486) and table 0 (PRI, tick 215,086). The
ports of HB, FRAC, WEIGHT and NCO gave one correction each. The fault lies in the maintenance read
path of the calibration tables and the PRI table (a `ram_tdp` port that writes returns the old word,
and a read that follows a write appears to pick that data up), or in the scrubber's read timing
after a write. In the run above it did not reach the link words, because the corrupted words were
not read again before the end, but a corrupted PRI entry changes the schedule. The RTL is not
changed here.

## Fix: a table port acknowledges reads only

The REPLICA and TONE_NCO ports in `calib` and the PRI port in `sequencer` raised `mp_ack` three
cycles after every request, writes included, and the write's read data is the old word
(`READBEFOREWRITE`). After a write-back the scrubber is back in its wait state two cycles later, so
the write's acknowledge, carrying the old upset word, arrived while it waited for the next word and
was taken as the answer. The HB, NCO, FRAC and WEIGHT ports already gated the acknowledge with
`!we`. The three ports now do the same, and the rule is written once in the host specification
(Table maintenance bus). The scrubber is unchanged.

The `calib` unit testbench now takes the first acknowledge after a read request as its answer, as
the scrubber does, counts any other acknowledge as an error, and writes back an upset word and reads
the next one two cycles later in both tables. With the old `calib.sv` it fails on exactly that read:

```
check: testbench reported 3078 errors
check: maintenance reads: got [... ['R', 9498575837], ['R', 9498577885], ['T', 8724531803], ['T', 8724529755]],
       expected [... ['R', 8702723316], ['R', 9498577885], ['T', 29930881576], ['T', 8724529755]]
```

| `upset_readback` | Before | After |
|---|---|---|
| REPLICA 2 word 10 | corrected at 51,288 and again at 51,296 | corrected at 51,288 |
| TONE_NCO 1 word 0, PRI word 3 | not reached | corrected at 190,474 and 215,076 |
| Result | `link_rx: FAIL word 4709: expected c20007ffc9 got c30007ffcb` | `20755 passed, 0 failed` |
| `ECC_SINGLE` scrub | | 3 |
| Wall time | 22 s to the failure | 61 s |

After the fix the case ends with `3 table words (3 read while wrong, 3 clean again, 0 walked)`,
`ECC_SINGLE scrub 3 datapath 38`, no double error and sequencer status bits 5:4 `01`. The run
before the fix now stops at the link words, because the corrupted REPLICA word 11 is read by the
following pulses. `make unit-calib`, `make unit-host`, `make unit-sequencer`, `make tmr-sequencer`
and `make lint` pass. `upset_readback` is still marked `ci: false`.

## Bit walks

`make upset-walk` runs twelve simulations, three at a time with `make -j3`. A table walk inverts
every bit of one code word in turn, one bit a step. At the end of each step the testbench puts the
clean word back if nothing has repaired it and stops watching that bit. Every bit must be read by
the word's own unit inside its own step, and for NCO, HB, TONE_NCO and REPLICA words the channel
must also raise `ecc_single` in that step. As in every upset run, the link words, TRM pins and SPI
answers must equal those of the model.

Words read many times a step walk on `pulses_in_flight`. Words read once a pulse walk on the new
case `upset_walk`, which is the same traffic with a fixed PRI of 1,600 samples (3,200 ticks,
`PRI_LEN` 1) for 42 pulses, so that every read falls at the same phase of the PRI. Each bit goes in
about 200 ticks before its read to leave the scrubber little time to get there first. The reads
are at T - 1,019 (PRI word 0), in the transmit gate (replica word 10), at 2 U_start + 4,174
(weight word 5) and in the eleventh sample of channel 3's tone integration (tone word 358). The
model takes 29 s for the case.

A slot word is read on every tick while its pointer rests on it, so the transmit and receive walks
fit into one rest on slot 3. The line pointer leaves a slot about 20 ticks after its allocation,
when the sum takes the line. The line walks therefore go through the events file and put bit b
into the line word of pulse b + 1 (slot (b + 1) mod 8) at T - 1,012, between the second write of
the allocation (T - 1,014) and the take (T - 1,000). Each of those words must be clean again by
the end, and all were repaired 5 ticks after the upset.

| Walk | Word | Bits | Base case | First bit, step (ticks) | Run (ticks) | Wall | Result |
|---|---|---|---|---|---|---|---|
| NCO | NCO 0 word 0 | 39 | `pulses_in_flight` | 15,000, 1,400 | 74,560 | 30 s | pass, 54,600 corrections |
| HB | HB 1 word 4 | 18 | `pulses_in_flight` | 15,000, 1,400 | 74,560 | 30 s | pass, 788 corrections |
| FRAC | FRAC 2 word 96 | 22 | `pulses_in_flight` | 15,000, 1,400 | 74,560 | 29 s | pass |
| TONE_NCO (as it stood) | TONE_NCO 3 word 0 | 35 | `pulses_in_flight` | 15,000, 1,400 | 74,560 | 30 s | fail, see below |
| TONE_NCO | TONE_NCO 3 word 358 | 35 | `upset_walk` | 24,500, 3,200 | 177,560 | 66 s | pass, 35 corrections |
| REPLICA | REPLICA 2 word 10 | 35 | `upset_walk` | 17,000, 3,200 | 177,560 | 75 s | pass, 35 corrections |
| WEIGHT | WEIGHT 3 word 5 | 39 | `upset_walk` | 28,600, 3,200 | 177,560 | 72 s | pass |
| PRI | PRI word 0 | 23 | `upset_walk` | 16,000, 3,200 | 177,560 | 73 s | pass |
| SLOT_TX | slot 3, transmit | 39 | `upset_walk` | 22,650, 22 | 177,560 | 74 s | pass, 39 repaired |
| SLOT_RX | slot 3, channel 0 receive | 39 | `upset_walk` | 31,700, 50 | 177,560 | 73 s | pass, 39 repaired |
| LINE_TIME | slots 1 to 7 and 0, line time | 39 | `upset_walk` | 16,188, 3,200 | 177,560 | 76 s | pass, 39 repaired |
| LINE_REST | slots 1 to 7 and 0, line rest | 37 | `upset_walk` | 16,188, 3,200 | 177,560 | 76 s | pass, 37 repaired |
| REGS | 122 triplicated registers, 3 copies | 2,536 | `pulses_in_flight` | 16,000, 5 | 74,560 | 31 s | pass, 7,608 repaired |

Corrections are the datapath half of `ECC_SINGLE`. The FRAC and WEIGHT decoders report no single
errors, and PRI and slot corrections show only as sequencer status bit 4, which was set in all
five of those runs. The scrubber reached the walked word once in the REPLICA and WEIGHT runs, each
time after the unit had read it. The whole target took 252 s with `make -j3 upset-walk` on a
machine running place and route (load 15 to 21), so single runs are slower than alone. A typical
summary:

```
tb_top: upsets: 35 table words (35 read while wrong, 0 clean again, 35 walked), 0 registers (0 repaired), 0 echo words
tb_top: ECC_SINGLE scrub 0 datapath 35, ECC_DOUBLE scrub 0 datapath 0, sequencer status bits 5:4 00, parity errors 0 0 0 0
link_rx: PASS 15246 words matched, 162311 idle words dropped
15854 passed, 0 failed
```

## Failure: the walk credited later reads to earlier bits

The tone walk as it stood failed:

```
tb_top: FAIL at tick 74560: TONE_NCO 3 word 0: read while wrong, but no ecc_single from its channel
tb_top: upsets: 35 table words (35 read while wrong, 0 clean again, 35 walked), 0 registers (0 repaired), 0 echo words
3789 passed, 7 failed
```

The tone table is read on every tick, but `ecc_single` rises only for samples inside a tone
integration (48 samples a window), and word 0 falls in channel 3's integration in 10 of the 35
steps. The 13 corrections came in the steps of bits 6, 9, 11, 13, 15, 18, 20, 22, 25 and 27, as
the phase `TONE_FTW x M + 2^21` predicts. Only 7 bits failed because the walk restored bit b and
inverted bit b + 1 in the same tick, so the word never looked clean at an edge and every earlier
bit stayed on the watch list to the end of the run, collecting the reads and corrections of later
steps. The NCO walk recorded before this change was judged the same loose way, although that word
is in fact corrected on every tick of every step (54,600 corrections in 39 steps of 1,400).

The walk now closes each bit at the end of its step, and a walk that ends early fails (`walk ended
after N of W bits`). The tone walk moved to word 358 on `upset_walk`, which is read in every
integration. No RTL was changed.

| TONE_NCO 3 word 0 on `pulses_in_flight` | Committed testbench | This testbench |
|---|---|---|
| Bits read while wrong | 35 | 20 |
| Failures | 7 | 25 (the bits without an integration read) |
| Datapath corrections | 13 | 13 |

The NCO, HB and FRAC walks pass with both testbenches.

A first walk of one line word (slot 3, line rest, ticks 45,100 to 46,950, while the line pointer
waited on the slot before its next allocation) failed with `sequencer status bits 5:4 are 00 after
37 corrected slot and PRI words`. A slot that is not valid is neither corrected nor flagged, and
its next allocation writes the word again, so no output is affected. That walk was replaced by the
line walks above.

## Register walk

`+walk_regs=<file>` inverts every bit of every copy of the registers named in the file, one a step,
and a tick later the copies must agree. It covers every path that the register upset reaches: the
sequencer copy (647 bits with its time counter), `commit_reg`, both banks of the 49 banked
registers, the 17 live registers, the three line-queue pointers and the two weighted-sum
registers. The upsets run from tick 16,000 to 54,035, through the transmits of pulses 1 to 9 and
the starts of lines 0 to 7.

The testbench now takes each width from the RTL and refuses an index outside the register. An
index past a 4-bit register wraps onto another bit in Verilator, and past a 20-bit one it changes
nothing, which the committed testbench counted as repaired. With one index too many for `u_ln_wp`,
the CTRL word, `RANGE_DELAY` bank 0 and the sequencer copy, the committed testbench gave `2037
registers (2037 repaired)` and `3790 passed, 0 failed`, and this one gave 12 failures such as:

```
tb_top: FAIL at tick 16040: register upset u_ln_wp 0 4 names no flip-flop with a hook
tb_top: FAIL at tick 23400: register upset u_seq 0 647 names no flip-flop with a hook
```

The walk of nine of these registers was also run with a scratch copy of `tmr_reg` in which copy a
reloads itself instead of the vote. It failed as it must: 115 times `copies of u_ln_wp still
differ`, TRM pins wrong from tick 37,150, and `link_rx: FAIL word 1101`.

A walk that is still running when the case ends fails. Started at tick 60,000 of
`pulses_in_flight`, the NCO walk gave `walk ended after 11 of 39 bits` and the register walk
`register walk ended with 4695 upsets left`.

## Double errors

`make upset-bad` runs the CI case with `+upset_double`, which inverts a second bit of every table
word. It still fails at the first double error, 11 s into the run:

```
link_rx: FAIL word 333: expected c100000002 got c00000000a mask ffffffffff
upset-bad: the double errors were caught
```

`upset_tables` and `upset_readback` still pass with this testbench (`20755 passed, 0 failed` each).

## Not covered

- Only one word of each table kind is walked, in bank 0 and one channel. The slice holds about
  27,000 protected table words, and at one simulation a word that is out of reach at the top level.
- A bank 1 word is read only after a commit, and no walk base case commits.
- The testbench counts a read of a WEIGHT, FRAC, PRI or slot word as an address match on the
  unit's port (the weight and tone ports are enabled on every tick), since those decoders raise
  no per-channel pulse. For them the link compare is the evidence that the corrected word was used.
- Walk runs skip the check of the scrubber's `ECC_SINGLE` count, because the testbench restores
  the words itself.
- Each register bit is upset at one instant. `pulses_in_flight` has no commit, so the check and
  pending states of `commit_reg` and the sequencer are not walked.
- The channels' own `tmr_reg` and `tmr_reload_reg`, the `seq_hold` copies and the per-copy
  registers of the time counter are not reachable by the register upset. Each needs a path and
  width in `reg_bits` and a line in `reg_upset`, and instances inside a generate loop need a
  block like `g_bank_upset`.
- Echo-buffer upsets. The testbench applies them (between the write and the read of the word), but
  the slice model does not pass `echo_upset` to the aligner model, so the expected words carry no
  parity flags and such a case fails.
- A double error in a slot word, which drops an event, because the model does not drop events.
