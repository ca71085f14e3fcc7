# Top-level runs of the cases outside CI

We ran the four top-level cases that CI does not run against the model. Two of them, `ref_drop` and
`adc2_stop`, were new scenario files. Each run was

```
make sim-top CASE=<case>        # model run, then tb_top in build/cases/<case>
```

The first round used the Verilator binary of build/top/obj/tb_top as it stood. The second round,
after the fixes below, used a binary built from commit a51114a with the changed framer, channel
wrapper and model.

| Case | First round | After the fixes |
|---|---|---|
| phase_sweep | 2258 passed, 0 failed (14 s) | replaced by the R1 sweep (runs/top-r1-sweep.md) |
| stagger | 73971 passed, 0 failed (16 s) | 73971 passed, 0 failed |
| ref_drop | fails at link word 1020 | 17042 passed, 0 failed (34 s), model 25 s |
| adc2_stop | 2258 passed, 0 failed, lost mask not compared | 2258 passed, 0 failed, lost mask compared |

## Phase sweep

The first round ran the single point of the old `phase_sweep` case and four more points from copies
of it (0.5 ns steps across the four channels), each 2258 passed, 0 failed, with no restart. The case
is now the base of `make r1-sweep`, which runs 34 phase points with one channel retrained at all 12
training-end residues in each (runs/top-r1-sweep.md).

## Reference drop

The reference stops at tick 22900, inside pulse 2's windows (ticks 22800 to 23200), and returns at
tick 142900. No 1PPS is given, so time stays unconfirmed and T1 bit 1 is set on every line.

```
link_rx: FAIL word 1020: expected 80f365fad0 got 85f365fad0 mask ffffffffff
```

Word 1020 is composite sample 61 of line 2 (tick 22922). The RTL flags it and the model did not. On
each reference switch `clocking` raises `clk_unsettled` for 4 us, and `bf_chan` holds every channel
with `lost || clk_unsettled`. The channels then retrain and restart on the mark. Channel 0's
decimated samples were missing for m = 11464 to 11983 and again for m = 71552 to 72067, so the held
inputs ran from tick 22928 (32 ticks after the last reference edge) to 23937 and from tick 143104
(196 ticks after the first returning edge) to 144105.

The hold is stated in the capture section (Holdover), and a stopped channel gives zero samples with
`x_ok` low, which every unit must treat as flagged. So the RTL was right and the model lacked the
hold. The exact end of a hold depends on the retraining, which the model does not follow. The model
now runs the data path twice, with the fewest and the most samples flagged that the capture section
allows (whole-slice model section, Compare masks), and compares every word on which the two runs
agree. This replaced the old rule that compared a line meeting a fault only on its header and the
trailer words of untouched channels.

The reference-lost flag was OR-ed at the framer input, about 4,180 cycles after the samples were
taken, so it landed one line late in both model and RTL. Line 1 (sampled before the loss) carried
it, and lines 31 and 32 (sampled during the loss) did not. The framer now delays `ref_lost` and
`time_unconf` by `LAT_ALIGN` + 12 cycles, so a line is flagged when the level was high within its
own time span. The model gives T1 = 0x3 on lines 2 to 32 and 0x2 elsewhere, and the RTL agrees.
The same change moved the FCO pulse of `bf_chan` from tick 2u + `LAT_ALIGN` + 8 to + 12, where the
position reaches the framer, and the model's sum latency from 8 to 12 ticks to match.

Checks that the case fails on the old behaviour:

| Run | Result |
|---|---|
| new expected files, RTL of a51114a (framer without the delay) | `FAIL word 856: expected c100000002 got c000000003` (T1 of line 1) |
| new RTL, model without the settling hold | `FAIL word 1020: expected 80f365fad0 got 85f365fad0` |
| new RTL, new model | 17042 passed, 0 failed |

Of the 16834 link words, 936 are not fully compared: 26 positions at the start of each hold in
lines 2 and 32, and the samples, tone results and T0 tone-low bits of lines 3 and 33, which fall
inside the 4,096 ticks the model allows for a restart.

## ADC 2 clock stop

ADC 2's clock stops from tick 27000 to 27100, inside pulse 2's windows. Before the fixes the compare
mask of that line left out every sample word, T0, T1 and channel 2's result words. With the two
bounds the line is compared on T0 and T1 in full (T0 = 0x5a1f4000, lost = 0x4, channel 2 alone),
on channel 2's result words, and on 128 of its 200 positions of both streams, including the
positions while the clock is stopped, which are zero and flagged.

| Scratch copy of the expected file | Result |
|---|---|
| T0 of line 2 expecting lost = 0xC | `FAIL word 1298: expected c35a1fc000 got c35a1f4000` |
| one flagged channel 2 word with payload bit 0 set | `FAIL word 1129: expected a400000001 got a500000000` |

## ADC 2 clock missing from power-up, and loss counts after a reset

`adc2_absent` powers up with ADC 2 sending no DCO. On c351071 the holdover domain, which runs on ADC 2's
clock, never left reset, its unsettled flag held every channel, and every word was zero and flagged:

    STATUS 0x0240004b (CHAN_LOST bit 2, CHAN_ALIGNED 0), expected 0xb40 under mask 0xff4
    link_rx: FAIL word 12: expected 87fa700193 got 8400000000

`loss_counts` and `loss_counts_reset` read every event counter after a power-up reset and a reset in
mid-stream, and REF_LOSSES after one 20 us outage. On c351071 ten reads failed: CLOCK_LOSSES of every
channel and REF_LOSSES read 1 after the reset, and REF_LOSSES 2 after the outage.

The fix (2d12bd3) holds `clk_unsettled` low while the hold channel is lost and resets the loss edge
detectors to the level the reset sets. On the tree of 786a771:

| Case | Result | Wall |
|---|---|---|
| adc2_absent | 2788 passed, 0 failed | 21 s |
| adc1_absent (control, passed on c351071 as well) | 2788 passed, 0 failed | 24 s |
| loss_counts | 6774 passed, 0 failed | 28 s |
| loss_counts_reset | 7711 passed, 0 failed | 27 s |

All four are CI cases. The testbench holds rst_n low about 10 us at power-up, until PLL A has locked,
not the 2 us of the fault report; the holdover reset does not depend on that length. When ADC 2's
clock returns after such a start, the holdover domain leaves reset with its 4 us unsettled window
after channel 2 is no longer lost, so the other channels stop and retrain once; no case runs that.

## ADC 2 clock starting while lines stream

`adc2_late` and `adc2_late_window` power up as `adc2_absent` does and start ADC 2's clock, frame clock
and data at tick 61800, between the windows of pulses 2 and 3, or at tick 62450, inside pulse 3's
windows. Channel 2 leaves its lost state and trains by itself, so the host does nothing after the
setup. Each case has a restart plan made of the setup RETRAIN writes to channels 0, 1 and 3
(mk/r1.mk), so the testbench fails on any other stop of a channel and checks every capture sample
against its index. Both cases were run with

```
make sim-top CASE=adc2_late
make sim-top CASE=adc2_late_window
```

on the RTL of 1ecd075 and on a checkout of e7eb36a with the same case, testbench and make files.

On e7eb36a the holdover domain left reset unsettled as soon as ADC 2's clock ran, and `clk_unsettled`
rose when channel 2 was no longer lost. Channels 0, 1 and 3 stopped 136 ticks after the clock started,
not after the 4 us window, and ran again 1,016 ticks later:

    tb_top: ADC 0 stopped at tick 61936, trained at 62931 (residue 3), running at 62952, samples 61931 to 62937 lost
    tb_top: FAIL at tick 62000: ADC 0 restart overlaps a transmit gate or window, sample 61982 lost, gate open in tick 62000
    spi_host: frame 50 at tick 62500: read a304000240000bab4c expected a3040000000b003618 mask ffffff00000bb40000
    link_rx: FAIL word 742: expected a3036bfa1c got a500000000 mask ffffffffff

The STATUS read returns CHAN_ALIGNED 0 where 0xb is expected. The mend of 1ecd075 lets the domain
leave reset settled.

| Case | e7eb36a | 1ecd075 | Wall | Channel 2's first good sample |
|---|---|---|---|---|
| adc2_late | stops of 0, 1 and 3 at tick 61936, 1 STATUS read wrong, link word 742 fails | 3555 passed, 0 failed | 29 s | tick 63039 |
| adc2_late_window | stops of 0, 1 and 3 at tick 62586, 1 STATUS read wrong, link word 918 fails | 3555 passed, 0 failed | 29 s | tick 63687 |

Channel 2 gives its first good sample about 1,240 ticks after its clock starts, inside the model's
4,096-tick rejoin bound. A plan that also lists the RETRAIN write to channel 2, which finds the channel
lost and stops nothing, fails with `ADC 2: 1 restarts planned, 0 stops and 0 training ends seen`.

Not checked:

* The composite of the four lines within 4,096 ticks of the start is not compared, because the rejoin
  is bounded and not modelled. In those lines the two channels of 0, 1 and 3 that are not selected are
  held only by the capture index check, the restart plan and the STATUS reads.
* The first link failure ends a run, so on e7eb36a the later words and the plan check at the end were
  not reached.
* A start inside a transmit gate was not run.

## CI cases and unit runs

| Run | Result |
|---|---|
| `make sim-ci` (seven cases) | every case 0 failed: commit 4815, drift 2258, fco_error 2258, host_stalls_badcrc 2260, pulses_in_flight 3789, resets 3150, smoke 1328 passed |
| `make unit-framer` | PASS 32613 words |
| the same stimulus against the framer of a51114a | `FAIL word 2573: expected c100000008 got c000000009` |
| framer stimulus with 60 fast level changes (scratch) | PASS, and FAIL at word 5851 when the model keeps three pending changes |
| `make test-model` | 546 passed (one framer layout test moved its reference level by the new delay) |
| `make lint` | clean |
| `make ooc-framer`, seed 1 | 165.6 MHz, 2106 LUT4, 1414 FF, 16 EBR (before: 162.4 MHz, 2004 LUT4, 1343 FF) |

Words not fully compared, before and after the two bounds:

| Case | Link words | Before | After |
|---|---|---|---|
| fco_error | 2215 | 1227 | 707 |
| resets | 3101 | 1227 | 230 |
| adc2_stop | 2215 | 409 | 144 |

## Not checked

* The hold's end and a restart's end are bounded, not modelled, so up to 4,096 ticks after each are
  compared only where both bounds agree.
* A line whose time span starts after the reference is back can hold samples of a channel with an
  echo-buffer delay D_c (INT_DELAY) taken up to 2 D_c ticks earlier, during the outage, without T1 bit 0.
* The time step after a holdover with a 1PPS during the outage.
* Holdover while ADC 2 itself is lost, which the capture section lists as not proven; the model
  refuses such a scenario.
