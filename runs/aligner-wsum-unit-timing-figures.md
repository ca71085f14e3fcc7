# Aligner and weighted sum: unit testbenches, out-of-context timing and figures

We ran both units alone: the model-driven unit testbenches, nextpnr out of context at the 160 MHz aim,
the fractional-delay design and the composite ripple figure. Everything was run from the repository root
with `LAT_CAPTURE` = 17 and `LAT_ALIGN` = 4168.

```
make unit-aligner unit-wsum            # lint first, then Icarus against the models
make ooc-aligner ooc-wsum              # seed 1
make ooc-aligner ALIGNER_SEED=2 ALIGNER_BUILD=build/aligner/seed2
make ooc-wsum WSUM_SEED=2 WSUM_BUILD=build/wsum/seed2
/usr/bin/python3 scripts/design_fracdelay.py
/usr/bin/python3 scripts/fig_fracdelay.py --plot build/aligner/fracdelay.png
```

## Results

```
tb_aligner: 6005 of 6005 words and 15 of 15 events compared, 0 errors   (arrival 2m + 31, + 15, + 46)
tb_wsum: 1850 of 1850 words and 8 of 8 events compared, 0 errors
fractional delay alone: worst ripple 0.0749 dB at set 0 (f = -0.250000), phase error 0.0092 rad
composite ripple over +-20 MHz, 81 tones, 64 delay steps (DDC half-band + 7-tap fractional delay, bit-exact)
  half 0 set  0 (delay -16/64): 0.0750 dB
  half 1 set  0 (delay -48/64): 0.0748 dB
worst composite ripple 0.0750 dB, limit 0.1 dB: PASS
```

| Unit | Fmax seed 1 | Fmax seed 2 | TRELLIS_COMB | LUT4 after synthesis | FF | EBR | MULT18X18D |
|---|---|---|---|---|---|---|---|
| aligner, one channel | 166.9 MHz | 171.0 MHz | 1,959 | 995 | 2,565 | 9 | 9 |
| aligner, four (x4) | | | 7,836 | 3,980 | 10,260 | 36 | 36 |
| requirement row, four | | | 6,400 LUT | | | 32 | 28 |
| weighted sum | 173.1 MHz | 173.1 MHz | 2,047 | 1,175 | 3,364 | 20 | 6 |
| requirement row | | | 3,500 LUT | | | 24 | 6 |

TRELLIS_COMB counts every packed LUT position, including the two of each carry cell and those that
LUT RAM takes (34 DPR16X4 in an aligner), so it is the figure to hold against a LUT row.

The aligner testbench covers two banks with delays 2,047 and 0, a line still draining while the next
window of the channel is written with the other bank, a span blanked by a transmit gate, four echo-buffer
upsets (a data bit, W, a cleared word, P), factors early, on the last allowed tick and one tick late, a
one-sample window, `y_ok` low, maintenance reads, a corrected table upset, and one upset in each kind of
protected state (voted registers, queue and decision words, working coefficients), which must leave the
outputs unchanged. Arrivals of 2m + 14 and 2m + 47, just outside the skid range, fail with 1,163 errors.
A second copy of the current-bank register upset alongside the first fails with 207 errors. A corrupted
expected word and a planted sign error in the correction each fail the testbench.

The sum testbench covers two weight banks with different step, shift and selected channel, a line
longer than 1,024 weight steps, saturating sums, staggered channel windows, blanked and parity flags, a
single (corrected) and a double (flagged) weight upset, a line taken on the last allowed tick, and lines
presented too late, which are skipped whole. A planted sign error in the imaginary part fails it.

## Timing and size

The first aligner met 170.4 MHz with 2,017 packed LUTs, but synthesis had merged the three copies of
each working coefficient, because `keep` sat on the variables only. With `keep` on the always blocks,
as the library does, the copies stayed (448 more flip-flops) and the echo-buffer read path failed.

| Run | Change | Fmax seed 1 | TRELLIS_COMB |
|---|---|---|---|
| 1 | first version, working copies merged by synthesis | 170.4 MHz | 2,017 |
| 2 | decision RAM holds 3 bits, skid buffer 16 deep, tick adders trimmed | 166.1 MHz | 1,820 |
| 3 | copies kept | 153.5 MHz | 2,015 |
| 4 | echo buffer as eight 512 x 36 blocks with output registers, read one tick earlier | 163.7 MHz | 2,253 |
| 5 | 2,048 x 9 blocks (2:1 select), I and Q interleaved in the tap line, decision word SECDED | 167.6 MHz | 1,947 |
| 6 | write offset 50 to centre the skid range on the DDC | 166.9 MHz | 1,959 |

The run-3 critical path ran from the EBR output (4.26 ns clock to out) through the 8:1 bank select into
the read register. The run-6 critical path is a correction multiplier (5.97 ns).

The sum met 168.0 MHz until its line tags moved to the tick of the line actions, after which seed 1 gave
154.4 MHz on a single-tick decode of the 39-bit weight word (six LUT levels, 6.48 ns). The decode now
registers its syndrome between two ticks (170.1 MHz), and a hold register moves the outputs to even
ticks, where the top level merges the sum's flags with the calibration's (173.1 MHz).

## Not met or not run

- The aligner's packed LUT count is 7,836 for four channels against the row's 6,400. The two voted
  working sets and their bank select take about 336 positions a channel. Holding only the set of the
  bank in use would save them, but needs a bank-switch sequence that a busy maintenance port cannot
  starve.
- The aligner uses 36 EBRs against 32 (the fractional-delay tables are outside the row) and 36
  multipliers against 28 (the planned move of two multipliers from each DDC).
- Only seeds 1 and 2 were run. No top-level run includes these units yet.

## Slimming for the whole-slice placement

Both units were cut with no change at their ports, because the whole slice did not legalise
(runs/pnr-first.md). In the sum, the selected channel and its flags are formed at the input stage and
travel in one 46-bit side pipe, the tag pipe moves on odd ticks only (8 stages instead of 15), the
pre-adders sit in the multiplier input stage, channels 2 and 3 take their weight word on even ticks
only, and rounding and saturation are a shift and a sign test. In the aligner, the tap line feeds the
multipliers directly, one odd-tick hold register replaces the skid and stage-2 data registers, the read
word feeds the correction multipliers directly, the flag pipes step per tick pair, and one subtraction
gives both the inside and the last test.

| `make ooc-<unit>`, 160 MHz aim | Fmax seed 1 / 2 | TRELLIS_COMB | LUT4 | CCU2C | FF |
|---|---|---|---|---|---|
| aligner before | 166.9 / 171.0 MHz | 1,959 | 995 | 323 | 2,565 |
| aligner after | 166.9 / 172.2 MHz | 1,812 | 988 | 267 | 2,441 |
| sum before | 171.4 / 173.1 MHz | 2,049 | 1,177 | 367 | 3,365 |
| sum after | 172.8 / 169.3 MHz | 1,671 | 1,045 | 264 | 2,494 |

The sum's seed-2 critical path is the same multiplier path as before (`m_dw` to `k2`, 2.45 ns of
routing). `make unit-aligner` (6,005 words, 15 events) and `make unit-wsum` (1,850 words, 12 events)
match the model with no error. A scratch testbench ran the committed and the new RTL side by side and
compared every output every tick: the sum on the unit stimulus and 13 random seeds with no difference,
the aligner on the unit stimuli and two perturbed versions (400 random parameter, maintenance, factor
and upset events each) with differences only at ticks 7 and 8, inside reset, where the new RTL shows X
in simulation and the old one 0. Planted faults (tag stage, flag-pipe length, double-error tick) were
caught. The old sum testbench missed a double-error flag on the wrong tick for channels 2 and 3, so its
stimulus generator now adds a second double-error upset on channel 3, which fails on that fault.

Several of the changes assume the tick advances by one every cycle, as the `even` phase already does.
After a host time load that changes the tick's parity, the transient of a few samples differs from the
old RTL. nextpnr packs about one more CCU2C per carry chain than synthesis reports (347 against 299 in
the aligner).

## Library decoder stages in the weight-table decode

Commit 5671d26 replaces the hand-written decoder of wsum_decode with the library stages. `make
ooc-wsum` before and after, on a copy of the tree with only that change:

| | LUT4 | CCU2C | FF | Fmax seed 1 / 2 (MHz) |
|---|---|---|---|---|
| before (a51114a) | 1,045 | 264 | 2,494 | 172.8 / 169.3 |
| after | 1,035 | 268 | 2,494 | 166.8 / 161.1 |

The sum still meets the 160 MHz aim on both seeds but lost 6 to 8 MHz. Its worst paths are a RAM read
and a multiplier, not the decoder, and two seeds cannot tell this from placement noise. `make
unit-wsum` passes, and a side-by-side run over four seeds of 200,000 cycles with random errors gave no
difference; a planted wrong limit failed.

## Voted line-take pipeline

The sum's line state was voted, but the registers that decide when that state changes were single
flip-flops: the phase `even`, the ready flag `alive`, the sample index `front_u`, the offset stage
(`f1_offset`, `f1_near`, `f1_behind`), the stale mark `f1_stale` and the four line flags `f2_in`,
`f2_first`, `f2_last` and `f2_past`. One upset of any of them for a single tick could release a line
early, skip it whole or drop a sample. All 57 bits are now `tmr_reg` instances. They load a new value
every tick, so the copies need no load multiplexer and each bit costs two flip-flops and a voter. The
weight address (`f2_offset`, `f2_wbank`) stays a single register, because it only picks the weight of
one sample.

The unit testbench gained a register upset event, and `gen.py` places one upset of one copy of each
voted register in a tick where the same upset of the single flip-flop changes the lines that leave
the sum. A scratch copy of the testbench that inverts the flip-flops of the committed `wsum.sv`
directly ran each upset alone:

| Upset (tick relative to the judging of sample u) | Committed RTL | Voted RTL |
|---|---|---|
| none | pass | pass |
| `f2_first` at the first sample of line 0 | 400 errors | pass |
| `even` in the even tick of a sample | 6 errors | pass |
| `front_u` bit 20, two ticks ahead | 250 errors | pass |
| `f1_offset` bit 15, one tick ahead | 200 errors | pass |
| `f2_past`, mid-line | 149 errors | pass |
| `f2_last`, mid-line | 100 errors | pass |
| `f1_behind`, 20 samples before line 1 | 1,100 errors | pass |
| `f1_near`, mid-line | 500 errors | pass |
| `f1_stale` at the first sample of line 3 | 301 errors | pass |
| `f2_in`, mid-line | 5 errors | pass |
| `alive` on the last allowed take of line 4 | 50 errors | pass |
| `state_reg`, `line_reg` (already voted) | pass | pass |

`make unit-wsum` applies all 13 upsets in one run (`1850 of 1850 words and 12 of 12 events
compared, 0 errors`). Upsetting two copies of `f2_past` and `front_u` in the same tick fails it with
1,350 errors, so the hooks reach the copies.

| `make ooc-wsum`, 160 MHz aim | Fmax seed 1 / 2 | TRELLIS_COMB | LUT4 | CCU2C | FF |
|---|---|---|---|---|---|
| committed RTL | 166.8 / 161.1 MHz | 1,669 | 1,035 | 268 | 2,494 |
| voted line-take pipeline | 170.9 / 172.1 MHz | 1,723 | 1,089 | 268 | 2,608 |

The 114 new flip-flops show that synthesis kept the three copies apart. The tag pipe and the output
registers (`s_valid`, `s_first`, `s_last`, `s_slot`, `fl_slot`) are still single flip-flops, and so
are the framer registers that take them. The new registers are not in the top-level register walk,
whose list of paths is held in the top-level testbench.
