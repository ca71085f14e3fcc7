# Top-level reload: resynchronization after rst_n

We ran the whole slice in Verilator (tb_top) through a reload after a PRI commit, the case of design
review R4, and compared the resumed pulses with the run without the reload. All twenty 1PPS points,
the reload with an echo-buffer flip and the run without the reload pass, and the resumed-pulse check
was seen to fail on a wrong epoch.

## Set-up

The case is tests/cases/reload.yaml, and `make reload-sweep` derives every point from it.

- The take starts at tick 18,000 on the dithered table 1,600, 1,650, 1,580 and 1,620 samples, all four
  channels enabled with window delays 0, 6, 12 and 18. The host loads the counter at the 1PPS of tick
  6,000 before the start, so every line is time-confirmed with or without the reload.
- A commit at pulse 8 (tick 44,040) brings in the table 1,700, 1,500 and 1,800 with a 120-sample
  transition. It records the epoch {44,040, 8, 0}.
- rst_n falls at tick 61,000, after pulse 12's header has left and before its samples, and the core
  reset ends at tick 62,400. Pulses 12 to 17 are lost.
- From tick 64,600 the host writes TIME_LOAD (68,400) and arms it, the 1PPS comes at 68,400 + d ticks
  with skew s, and the setup follows with the epoch {44,040, 8, 0}. START is written at tick 74,200,
  and the sequencer resumes at pulse 18 (tick 77,440).

The testbench pulls rst_n and releases it 5.5 ticks before the reference edge of tick 62,400, as at
power-up. At the reload it reads the half-band and fractional-delay images of rtl/gen back into their
RAMs, as the bitstream does, and preloads the PRI, replica and weight tables and the banked registers
in place of the host's writes. MARK_EDGE is restored the same way.

Besides the link words, TRM pins, SPI answers and time counter of every case, a reload run compares,
from the START frame on, every transmit gate rise, every channel's window start sample and every line
header's pulse count and time tag with the run without the reload (reload_reference.txt).

## Results

`make reload-sweep` on the working tree of this revision, two jobs:

| Points | 1PPS against the mark | Skew | Result |
|---|---|---|---|
| 0 to 3 | 3 ticks early (68,397) | -3, -1, +1, +3 ns | pass |
| 4 to 7 | 1 tick early (68,399) | -3, -1, +1, +3 ns | pass |
| 8 to 11 | on the mark (68,400) | -3, -1, +1, +3 ns | pass |
| 12 to 15 | 3 ticks late (68,403) | -3, -1, +1, +3 ns | pass |
| 16 to 19 | 8 ticks late (68,408) | -3, -1, +1, +3 ns | pass |
| echo | point 9, bit 3 of channel 3's word at u = 40,797 flipped | -1 ns | pass |
| plain | no reload | | pass, 8,778 words |

Every reloaded point matched 6,396 link words and 28 SPI frames and resumed 4 transmits, 16 windows and
4 lines equal to the run without the reload, and every point but echo expected the same words:

    0      pps: 68397, skew_ps: -3000     36 s  6676 passed, 0 failed  4 transmits, 16 windows and 4 lines resumed against the run without it
    19     pps: 68408, skew_ps: 3000      33 s  6676 passed, 0 failed  4 transmits, 16 windows and 4 lines resumed against the run without it
    echo   pps: 68400, skew_ps: -1000     37 s  6677 passed, 0 failed  4 transmits, 16 windows and 4 lines resumed against the run without it
    plain                                 35 s  9108 passed, 0 failed
    reload-sweep: 22 of 22 runs pass

In point echo the flip reaches the last four composite positions of pulse 19's line as flagged samples
and sets channel 3's parity bit in T0 (c25a1f0000 becomes c35a1f0080), and the RTL matches the model
word for word.

## Fixes on the way

The first model run took the ADC samples of the run after the reload for the whole case. The stimulus
carries each pulse's transmit pulse and calibration tone, and the run after the reload has no pulses
before it, so line 0 differed at link word 12. The ADC files now hold each run's samples on its own
side of the reset.

With the half-band and fractional-delay RAMs initialised from their images, the CI case commit failed
at link word 2916 (expected 83cd5ffa14, got 82cd5ffa13). The RAM's own $readmemh and the testbench's
preload of the commit's half-band bank both ran at time 0 in no fixed order, and in Verilator the image
landed last. The testbench now reads its events from 1 ps on, and commit passes.

The first bad epoch wrote EPOCH_INDEX + 1. The nonzero index costs one more host frame, which moved
START into the catch-up before pulse 18, and the model refused the scenario. The bad epoch now moves
the epoch time by one PRI entry and keeps the count and index.

## Bad inputs

`make reload-bad`:

| Input | Caught by |
|---|---|
| a copy of the model whose host restores the epoch time one PRI entry late | resumed-pulse check: `reload: transmit 1 of 4 is 80840, 80440 without the reload`, 7 failures, while all 6,396 link words match |
| the 1PPS pin 12 ticks late (`+pps_late=12`) | time counter check: `time counter reads 6012` at tick 68,412, then TRM pins and link |

The link check stops the second run at its first wrong word, so the resumed-pulse check does not run
there.

## Not checked

- One reload tick only, after a header and before its samples. A reload that cuts a line's samples on
  the link is refused by the model, because it does not follow where the framer stops.
- The skew is set against the ideal reference edge of the testbench, with the PLL and IDDR simulation
  models and all four ADC phases at 0 ns, without drift.
- The host's tables and registers come by backdoor, not over SPI, and the NCO and tone NCO tables are
  kept through rst_n by the simulator rather than read again.
- The 1PPS after the time load is the only one after the reload, so the 1PPS check after a load is not
  reached. The echo flip is applied once, in one channel and bit.
