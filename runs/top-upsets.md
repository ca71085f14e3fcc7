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

## Campaign over the hierarchy

The walks above reach one word of each table kind and a hand list of 122 registers. The campaign
replaces the hand list with a list taken from the elaborated design, and upsets every bit position
of every protected table word kind in both banks.

### Targets

`scripts/upset_targets.py` elaborates `bf_top` in yosys (`read_slang --keep-hierarchy`, then
`proc`, 25 s) and walks the instance tree. Two shapes count as triplicated:

- Any module that holds registers `copy_a`, `copy_b` and `copy_c` of one width, which covers
  `tmr_reg`, `tmr_reload_reg`, `seq_hold` and `seq_time_copy`, and with them the channels' own
  registers, the descriptor taps, the valid and time copies and the NCO tick registers.
- Sibling instances `<name>_a`, `<name>_b` and `<name>_c` of one module, where every flip-flop of
  the copy is a target. Today these are the three sequencer copies, time counter included.

The script writes the list to `build/top/upset_targets.txt` and the testbench dispatch to
`build/top/upset_dispatch.svh`, which `tb/upset_campaign.svh` includes. Both are made again
whenever a file of rtl/ changes, so a register added later is upset by the next campaign without
an edit. The dispatch inverts one bit of one copy with a mask of the whole variable, because a
register may be a scalar, a packed struct or a packed array, and compares the three copies.

| Cell | Registers | Flip-flops | Repair (ticks) |
|---|---|---|---|
| `tmr_reg` | 323 | 10,338 | 1 |
| `tmr_reload_reg` | 216 | 8,352 | 1 to 128, mean 10.6 |
| sequencer copies | 67 | 5,505 | 1 to 4 |
| `seq_hold` | 6 | 1,449 | 1 to 2 |
| `seq_time_copy` | 9 | 624 | 1 |
| Total | 621 | 26,268 | |

The slowest repairs are the `u_loaded` flags of the NCO banks (128 ticks) and `u_seed_valid`
(62 ticks), which reload only at their own steps.

### How the upsets are made

`make upset-campaign` runs two cases of 980,000 ticks (1,012,560 with the tail) side by side,
then the count check. `upset_campaign_bank0` holds bank 0 throughout. `upset_campaign_bank1`
commits every banked group (PRI, windows, DDC, tone, replica, alignment and weights) at pulse 20,
so bank 1 is in use from about tick 78,000. Both run four channels with a dithered PRI of 24
entries and the FTW at 29.3 MHz, and each takes half of the register list (even and odd targets).
An event `upset_campaign` in `events.txt`, written by the model from the case's `faults`, starts
the campaign at tick 16,000.

- Registers are upset one at a time, spread evenly over the run (about one every 75 ticks), and one
  goes in early whenever the scrubber starts a write-back. The copies must agree before the upset
  and again within 4,096 ticks after it, or the testbench puts the bit back and fails.
- The testbench learns the words each unit reads for its own use. Maintenance reads are not
  counted, replica and tone reads count only when the calibration uses them, and weight word 1023,
  where the address rests between lines, is left out. A word is upset just after the scrubber has
  finished it, so its unit has a whole pass of about 215,000 ticks to read it while wrong before the
  scrubber comes back. If the scrubber writes back the next word, the upset goes in during that
  write-back. A word carries one upset at a time, so a word kind needs as many scrub passes as its
  code bits need words (FRAC reads 8 words a bank, so three passes for 22 bits). Banked words, the
  NCO and the tone are upset only 20,000 ticks after their group switched to the run's bank.
- Slot words are rewritten by the sequencer only while a pointer rests on a valid slot, and line
  words only until the sum takes the line. A bit goes in once the pointer has rested 4 ticks and
  4 ticks after the slot's last write, and it must be repaired within 64 ticks. The line time and
  line rest words take turns, because the time word wins every tick of the shared rewrite.

Every table and slot word then goes through the checks of every upset run: read by its unit while
wrong, clean again, `ECC_SINGLE` of the scrubber equal to the words it repaired, no double error
and sequencer status bit 4. The `ecc_single` check now takes the decoder of the word's own table
(NCO, HB, TONE_NCO, REPLICA) instead of the channel's pulse, since several tables of a channel are
wrong at once.

### Results

The campaign ran on the working tree of d2dbdc2 with these changes:

```
make -j2 upset-campaign                                           10 min 27 s (Verilator build 3 min, models already made)
PYTHONPATH=model python3 -m bfmodel run upset_campaign_bank0.yaml   150 s
PYTHONPATH=model python3 -m bfmodel run upset_campaign_bank1.yaml   238 s
```

The two simulations ran side by side at a load average of 11 to 16 on 15 cores.

| | `upset_campaign_bank0` | `upset_campaign_bank1` |
|---|---|---|
| Register upsets made and repaired | 12,678 of 12,678 | 13,590 of 13,590 |
| Table words upset, read while wrong and repaired | 775 | 775 |
| Slot words upset and repaired | 271 | 271 |
| `ECC_SINGLE` scrubber, datapath | 775, 26,531 | 775, 13,103 |
| `ECC_DOUBLE`, sequencer status bits 5:4 | 0, `01` | 0, `01` |
| Register upsets during a commit, a TRM gate, a scrub write-back | 0, 2,255, 634 | 437, 2,418, 618 |
| Table and slot upsets during a commit, a TRM gate, a scrub write-back | 0, 97, 60 | 9, 141, 60 |
| Link words matched | 111,078 | 109,626 |
| Result | 115,383 passed, 0 failed | 113,898 passed, 0 failed |
| Simulation wall time | 442 s | 442 s |

Each run upsets, in every channel, all 23 PRI bits, 18 HB, 22 FRAC, 35 REPLICA, 39 WEIGHT, 39 NCO and
35 TONE_NCO bits of its bank, and 39 bits of the transmit, four receive and line time words and 37
of the line rest word. The words were read while wrong between 2 (PRI, slot) and 13,460 (FRAC)
times before their repair. The count check over both runs:

```
upset_count: seq_core          5505 flip-flops
upset_count: seq_hold          1449 flip-flops
upset_count: seq_time_copy      624 flip-flops
upset_count: tmr_reg          10338 flip-flops
upset_count: tmr_reload_reg    8352 flip-flops
upset_count: 26268 of 26268 flip-flops upset, 621 registers listed, 1254 table and 271 slot bit positions
upset_count: every listed flip-flop and bit position was upset and repaired
```

`make upset-count-bad` runs the CI sample with target 0 (`u_top.u_chan0.u_align.coefs.g_bank[0].g_tap[0].work`)
left out. The testbench and the count check both fail, as they must:

```
tb_top: FAIL at tick 94560: register campaign ended after 2790 of 2838 upsets
upset_count: FAIL u_top.u_chan0.u_align.coefs.g_bank[0].g_tap[0].work: 48 flip-flops never upset
upset-count-bad: the register left out was caught
```

With the per-table `ecc_single` check, `make -j2 upset-walk` still passes 12 of 12 walks (6 min
25 s). The register walk now upsets 8,115 flip-flops, because its list names the nine voted
registers of the sum and framer that were added after the record above.

`scripts/test_upset_count.py` (in `make test-model`) checks the target search on a small
hierarchy and that the count check fails on a register left out, an unrepaired upset, a missing
table bit position and an unparsed line.

### CI sample

`upset_sample` is the `upset_walk` traffic to tick 94,560 with every flip-flop of one eighth of
the target list (2,838 upsets) and every bit of the transmit and four receive slot words. It
passes in 42 s of simulation (`6053 passed, 0 failed`), and `make -j2 sim-ci CI_JOBS=2` with it
passed 14 of 14 cases in 5 min 8 s. The line words are not in the sample,
because they can be upset only once a pulse.

### Failures along the way

No RTL was changed. Three first attempts failed in the testbench's choice of words:

- At an FTW of 30 MHz the NCO reads only words 0, 256, 512 and 768, so 39 bit positions would
  need ten passes. The cases now use 29.3 MHz.
- In the first bank-1 run, words learned before the commit were upset and never read again, because
  the commit changed the FTW and the tone frequency: `NCO 0 word 0 bit 0 was not read by its unit
  while wrong` and 13 such tone words. Reads are now learned only 20,000 ticks after the switch.
- The line rest word got 2 of 37 bits, and `SLOT 6 word 5 bit 1 is still wrong at the end`. The
  line time word took every rewrite turn, and a line word upset after the take is no longer checked
  until the slot's next allocation writes a new word, which the testbench cannot compare with the
  old clean one. Line words now go in only while the line waits to be taken, taking turns.

| Item | Hand list and walks | Campaign |
|---|---|---|
| Triplicated registers reached | 122 (2,536 bits) | 621 (8,756 bits) |
| Register upsets | 7,608 | 26,268 |
| Table words | one of each kind, bank 0, one channel | every bit position of each kind, channel and bank |
| `ECC_SINGLE` of the scrubber | skipped in walks | checked, 775 a run |
| Upsets during a commit | none | 437 register, 9 slot |

### Not reached

- Single flip-flops are not in the list: the maintenance request registers, the code register
  after each EBR, the scrubber, the datapath pipelines and the compare register `d_prev` of
  `seq_hold`.
- There is no register RAM. The register file is built from `tmr_reg` and is in the list.
- The echo buffers (parity), the framer RAMs and the aligner's distributed RAMs have no SECDED and
  are not table kinds here.
- No table word is upset during a commit. The PRI bank-1 words that the check engine reads while
  the commit is checked are not upset, because a group's words wait 20,000 ticks after its switch.
- A table word is never upset while it is itself being written back, and each bit position is
  upset in one word at one instant.
- Up to 39 words of one table are wrong at once, so the `ecc_single` check of a word is satisfied by
  its table's decoder, not by a read of that word.
- Register and table upsets run side by side. Each is one at a time within its own kind, and a
  single copy or a single bit is masked by the vote or the code.
- Each flip-flop is upset once at one instant, and the 437 register upsets during the commit do
  not reach every register in every commit state.
- The runs rest on today's scrub pass of about 215,000 ticks. A slower scrubber needs longer runs,
  and the testbench would then fail with fewer bit positions upset.

## Rerun on the merged control

`make -j2 upset-campaign` on the tree of commit 7dea704, after the table ports, capture, FIFO,
scrubber, sum, framer, time counter and aligner head were voted: 809 registers listed, 31,971 of
31,971 flip-flops upset and repaired, and 1,254 table and 271 slot bit positions; bank 0 115,383 and
bank 1 113,898 checks passed, 0 failed (513 and 524 s of simulation). Before it, the CI sample
upset_sample had found two voted registers whose copies were not repaired within 4,096 ticks, the
aligner's current factor and the scrubber's encoder input; both now repair from their vote or reload
every idle cycle.
