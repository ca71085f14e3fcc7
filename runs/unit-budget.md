# Units alone against the requirement table

Each unit was synthesized alone with `synth_ecp5 -nowidelut` and placed out of context by its
`make ooc-<unit>` target at a 160 MHz aim (a third above the 120 MHz core clock). The figures are
copied from the unit records named in the last column; nothing here was rerun. TRELLIS_COMB counts
every packed LUT position, the two of each carry cell included, and is the figure to hold against a
LUT row. Rows of the requirement table cover four channels; the per-channel share is the row divided
by four.

| Unit | Fmax (MHz) | LUT (COMB or LUT4 + 2 CCU2C) | EBR | MULT | Requirement share | Record |
|---|---|---|---|---|---|---|
| ADC capture, one channel (placed on its pins), with the drift follower | 172.5 / 178.8 adc_sclk, 167.5 / 168.5 core_clk | 801 | 0 | 0 | 700 LUT | runs/capture-drift-follow.md |
| DDC and decimator, one channel | 162.7 / 171.7 | 2,543 | 4 | 12 | 3,200 LUT, 4 EBR, 14 MULT | runs/ddc-unit-timing-figures.md |
| Calibration, one channel | 170.2 / 171.2 | 2,796 | 6 | 6 | 2,400 LUT, 4 EBR, 6 MULT | runs/calib-unit-timing-figures.md |
| Aligner, one channel | 166.9 / 172.2 | 1,812 | 9 | 9 | 1,600 LUT, 8 EBR, 7 MULT | runs/aligner-wsum-unit-timing-figures.md |
| Weighted sum | 166.8 / 161.1 | 1,671 | 20 | 6 | 3,500 LUT, 24 EBR, 6 MULT | runs/aligner-wsum-unit-timing-figures.md |
| Framer and line buffers | 165.6 (seed 1 only) | 2,106 LUT4 | 16 | 0 | 2,200 LUT, 16 EBR | runs/top-fault-cases.md |
| Host port, register file, scrubber | 155.9 / 158.2 core, 157.1 / 133.8 ctrl | 8,511 LUT4 + 484 | 2 | 0 | 1,200 + 3,000 LUT and part of 7,500 | runs/regfile-timing.md |
| Sequencer, time counter, commit check, slot table, per-region time copies | 115.6 / 117.6 (seeds 3 and 4 not run) | 21,167 | 2 | 0 | 7,500 LUT with the register file | runs/sequencer-synthesis.md |

Where a row is missed (figures after the size reduction; the first figures are in the records):

- Calibration is 17% over its LUT share (2,799 against 2,400) and now meets the 160 MHz aim. Its EBR
  count is 6, as the specification counts it (two more than the row, for the tone NCO table).
- The aligner is 13% over its LUT share; the triplicated working coefficient sets of both banks take
  about 336 packed LUTs a channel. It uses 9 EBR and 9 multipliers, as the specification counts them.
- The register file keeps both banks of every banked register in triplicated flip-flops, about 3,640
  LUT4 and 5,470 FF, and its read multiplexers take about 2,400 LUT4.
- The sequencer is still more than twice its share on its own. Out of context it reaches 115.6 and
  117.6 MHz on seeds 1 and 2 (commit e9229b4), so the 120 MHz core clock is not met, and the 160 MHz
  aim is far away.

## After the voted loaders, fault levels and take pipeline

The DDC and aligner loaders, the channels' fault levels, the sum's take pipeline and the framer's
level delay became tmr_reg with voted feedback. `make ooc-<unit>` at 160 MHz, seeds 1 / 2, against
the committed files synthesized and packed the same way:

| Unit | Fmax (MHz) | LUT positions before / after | Flip-flops before / after |
|---|---|---|---|
| DDC | 168.5 / 166.6 | 2,543 / 2,563 | 3,936 / 3,996 |
| Aligner | 164.3 / 168.9 | 1,811 / 1,875 | 2,441 / 2,537 |
| Sum | 170.9 / 172.1 | 1,669 / 1,723 | 2,494 / 2,608 |
| Framer | 162.9 / 170.4 | 2,192 / 2,373 (2,106 / 2,287 LUT4 before packing) | 1,414 / 1,556 |
| Fault levels of one channel (synthesis only, the channel needs its pins) | | +65 LUT4 | +104 |

The framer is now 87 LUT4 over its 2,200 row, and `make ooc-framer` fails its LUT check. Each voted
bit that holds its value needs a voter and a load multiplexer where the single flip-flop used its
clock enable. The whole slice was not synthesized with these changes for this table.

## After the voted tag pipe, output marks and framer control

The sum's tag marks and output marks and the framer's control registers became tmr_reg (the sum's
tag stages tmr_reload_reg). `make ooc-wsum` and `make ooc-framer` at 160 MHz, seeds 1 / 2. The
before figures were rerun in a scratch copy of the committed tree.

| Unit | Fmax before (MHz) | Fmax after (MHz) | LUT positions before / after | LUT4 before packing, before / after | Flip-flops before / after |
|---|---|---|---|---|---|
| Sum | 170.9 / 172.1 | 173.2 / 169.7 | 1,723 / 1,800 | 1,089 / 1,166 (after synthesis) | 2,608 / 2,742 |
| Framer | 162.9 / 170.4 | 160.8 / 167.5 | 2,373 / 3,191 | 2,287 / 3,101 | 1,556 / 2,797 |

The sum costs only 77 LUT positions and 134 flip-flops, because its tag stages keep their clock
enable and its output registers load every tick. The framer is now 901 LUT4 over its 2,200 row and
still fails the LUT check of `make ooc-framer`. Most of its cost is the voter of each of about 560
new voted bits and the load multiplexer of every register that used a clock enable.

The first framer build reached 133.3 / 133.1 MHz. Its worst path ran from a copy of the read pointer
through its voter, the `wp - rp` fill and the line count into a `wcount` copy (7.50 ns, 4.62 ns of
it routing). Later builds showed the same pattern on other paths, each a voter in front of logic that
was already near the limit: the result count update behind the store write, the read decision
through the LUT RAM read of the count at the head, the completion test through the slot
multiplexer, and the header word multiplexer behind the token voters. We registered those decisions
from the candidates of the next cycle (framer specification, Protection), and picked the data
selects from plain copies. With each change the unit test still matched every link word. Two tries
made things worse and were taken back: the store decode placed after the arbiter (109.1 MHz), and
a registered arbiter choice with a fill count for each result queue (143.8 / 156.2 MHz).

The result is thin. The last nine builds, which differ only in small restructuring, landed between
143.8 and 167.5 MHz on these two seeds, with 4 to 5 ns of routing on each worst path. The final
build has its worst path on seed 1 from a copy of `in_first` through the line count into a `wcount`
copy (6.22 ns, 5 LUT levels and a 16-bit carry chain). Seeds 3 and 4 were run on an earlier build only
(150.4 and 159.7 MHz) and not on this one. `make synth` of the whole slice with these changes gives
45,461 LUT4, 8,758 CCU2C, 333 TRELLIS_DPR16X4 and 67,093 flip-flops and passes scripts/check_lsr.py
(smallest synchronous class 32). It was not packed or placed.

## Whole slice by unit

`scripts/unit_budget.py` on the packed netlist of the CI synthesis of commit 7dea704 (`nextpnr-ecp5 --pack-only --write`), each
packed cell counted in the unit its hierarchical name gives; runs/pnr-seventh.md has the same table for
the placed netlist of d2dbdc2.

| Unit | LUT positions | Flip-flops | Requirement LUT estimate |
|---|---|---|---|
| ADC lane capture, deskew, word alignment (with the channel FIFO) | 3,143 | 2,928 | 2,800 |
| DDC and polyphase decimator | 9,656 | 16,356 | 12,800 |
| Calibration correlators | 10,531 | 10,193 | 9,600 |
| Fractional-delay aligner, window gate, echo buffer | 7,389 | 10,678 | 6,400 |
| Weighted channel sum, weight tables | 1,694 | 2,745 | 3,500 |
| Sequencer: three copies | 12,907 | 4,881 |  |
| Sequencer: events, commit check, time core and voters | 8,636 | 10,218 |  |
| Register file | 6,824 | 7,314 |  |
| SECDED scrubber | 1,299 | 790 | 3,000 |
| Output link framer and line buffers | 3,098 | 2,875 | 2,200 |
| Host port and telemetry crossing | 487 | 421 | 1,200 |
| Channel control (fault levels, taps, clock status) | 1,556 | 869 |  |
| Clocking | 135 | 174 |  |
| Unnamed (top level or renamed by the tools) | 4,599 | 485 |  |
| Sequencer, time counter, register file and voters together | 28,367 | | 7,500 |
| Total | 71,954 | 70,927 | 49,000 |

Against d2dbdc2 the voted control added 1,071 LUT positions to the capture with the FIFO, 651 to
the aligner, 770 to the framer, 220 to the scrubber and 383 to the host crossing, while the sequencer
and register file together grew by 538.
