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
216,110.

| Upset | Tick | Reads while wrong | Clean again |
|---|---|---|---|
| FRAC 3 word 128 bit 7 | 15,000 | 21 | 15,372 |
| slot tx word, slot 3, bit 4 | 23,146 | 5 | 23,151 |
| WEIGHT 3 word 5 bit 12 | 60,000 | 46 | 133,174 |
| NCO 0 word 0 bit 9 | 100,000 | 49,520 | 149,520 |
| HB 0 word 4 bit 2 | 160,000 | 1,754 | 216,114 |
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

## Bad input and bit walks

`make upset-bad` runs the CI case with `+upset_double`, which inverts a second bit of every table
word. The first run (on the case before PRI and TONE_NCO moved out) failed as it must, at link word
333 after the slot double error, 11 s into the run:

```
link_rx: FAIL word 333: expected c100000002 got c00000000a mask ffffffffff
```

`make upset-walk` inverts every bit of one word in turn, one bit every 1,400 ticks of the
`pulses_in_flight` case, and the testbench puts the clean word back before the next bit. The NCO
walk (channel 0, word 0) ran once with the testbench binary of this change:

```
tb_top: upsets: 39 table words (39 read while wrong, 0 clean again, 39 walked), 0 registers (0 repaired), 0 echo words
tb_top: ECC_SINGLE scrub 0 datapath 59555, ECC_DOUBLE scrub 0 datapath 0, sequencer status bits 5:4 00, parity errors 0 0 0 0
3790 passed, 0 failed                                                                     24 s
```

The HB, FRAC and TONE_NCO walks are in the target but were not run. REPLICA, WEIGHT, PRI and slot
words are read once a pulse, so their walks need a base case with about 40 pulses in traffic.

## Not covered

- Echo-buffer upsets. The testbench applies them (between the write and the read of the word), but
  the slice model does not pass `echo_upset` to the aligner model, so the expected words carry no
  parity flags and such a case fails.
- Register upsets reach only the paths the testbench names (`u_seq`, `u_regs.commit_reg`,
  `u_regs.g_bank[n].word0/1`, `u_regs.g_live[n].word`, `u_ln_wp/sp/fp`, `u_sum.state_reg`,
  `u_sum.line_reg`). The `tmr_reg` and `tmr_reload_reg` of the channels are not reachable by name.
- A double error in a slot word, which drops an event, because the model does not drop events.
