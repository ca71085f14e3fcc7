# Line coverage of the top-level testbench

The requirements ask that at a release the testbench cover 90% of the RTL's lines. We measured it
with Verilator's line coverage over the top-level cases on the tree of commit a9ee24b with the
coverage target added. The figure is 92.6% (3,213 of 3,471 lines), so the goal is met.

## Method

```
make coverage
```

The target builds tb_top with `--coverage-line` into build/coverage/obj, with the options of the
`sim-ci` binary otherwise. It runs every case marked for CI and four cases outside CI (ref_drop,
adc2_stop, stagger, phase_sweep), merges the coverage files with `verilator_coverage` and writes an
lcov file, annotated sources (build/coverage/annotated) and the table below (build/coverage/coverage.txt,
by scripts/coverage_report.py). Each case runs in its own folder under build/coverage/cases with
links to the model files and the restart plan that top.mk and r1.mk write in build/cases. A failing
case, a run that writes no coverage file, a missing `verilator_coverage` or an lcov file without a
line of rtl/ fails the target.

A counted line is a statement of a procedural block, task or function. Continuous assignments carry
no coverage point in Verilator, so they are counted neither way. A line is covered when any instance
reaches it, so the four channels share one count. rtl/sim and tb are left out, and the three packages
have no counted line.

From an empty build folder the target took 4 min 40 s on 2 jobs: 93 s for the Verilator build, 5 to
31 s a case for the model and the rest for the runs. The instrumented binary runs about 1.7 times
slower than that of `sim-ci` (smoke 14 s against 9 s, stagger 28 s against 16 s).

| Case | Result | Wall (instrumented) |
|---|---|---|
| smoke | 1328 passed, 0 failed | 14 s |
| pulses_in_flight | 3789 passed, 0 failed | 16 s |
| commit | 4815 passed, 0 failed | 17 s |
| host_stalls_badcrc | 2260 passed, 0 failed | 10 s |
| fco_error | 2258 passed, 0 failed | 10 s |
| resets | 3150 passed, 0 failed | 18 s |
| drift | 2258 passed, 0 failed | 21 s |
| r1_boundaries | 3151 passed, 0 failed | 17 s |
| r1_window_ends | 3151 passed, 0 failed | 16 s |
| ref_drop | 17042 passed, 0 failed | 39 s |
| adc2_stop | 2258 passed, 0 failed | 15 s |
| stagger | 73971 passed, 0 failed | 28 s |
| phase_sweep (ADC 1 restarted 12 times) | 3151 passed, 0 failed | 17 s |

## Result

| File | Lines | Hit | Covered |
|---|---:|---:|---:|
| rtl/adc_capture.sv | 185 | 181 | 97.8% |
| rtl/aligner.sv | 73 | 73 | 100.0% |
| rtl/aligner_coef.sv | 40 | 40 | 100.0% |
| rtl/aligner_echo.sv | 18 | 8 | 44.4% |
| rtl/aligner_fir.sv | 47 | 45 | 95.7% |
| rtl/aligner_wqueue.sv | 9 | 9 | 100.0% |
| rtl/bf_chan.sv | 42 | 39 | 92.9% |
| rtl/bf_top.sv | 97 | 87 | 89.7% |
| rtl/calib.sv | 400 | 398 | 99.5% |
| rtl/calib_div.sv | 19 | 19 | 100.0% |
| rtl/chan_fifo.sv | 171 | 165 | 96.5% |
| rtl/clocking.sv | 97 | 86 | 88.7% |
| rtl/commit_check.sv | 219 | 206 | 94.1% |
| rtl/commit_summary.sv | 55 | 55 | 100.0% |
| rtl/ddc.sv | 96 | 91 | 94.8% |
| rtl/ddc_coef.sv | 37 | 37 | 100.0% |
| rtl/ddc_nco.sv | 53 | 50 | 94.3% |
| rtl/framer.sv | 292 | 287 | 98.3% |
| rtl/framer_ram.sv | 4 | 4 | 100.0% |
| rtl/host_cdc.sv | 90 | 79 | 87.8% |
| rtl/host_spi.sv | 98 | 94 | 95.9% |
| rtl/lib/ram.sv | 26 | 20 | 76.9% |
| rtl/lib/secded.sv | 12 | 0 | 0.0% |
| rtl/lib/tmr.sv | 28 | 23 | 82.1% |
| rtl/link_phy.sv | 4 | 4 | 100.0% |
| rtl/regfile.sv | 236 | 216 | 91.5% |
| rtl/reset_sync.sv | 4 | 4 | 100.0% |
| rtl/scrubber.sv | 184 | 150 | 81.5% |
| rtl/seq_core.sv | 327 | 320 | 97.9% |
| rtl/seq_events.sv | 159 | 131 | 82.4% |
| rtl/seq_hold.sv | 18 | 12 | 66.7% |
| rtl/seq_slots.sv | 17 | 0 | 0.0% |
| rtl/sequencer.sv | 74 | 74 | 100.0% |
| rtl/time_counter.sv | 106 | 74 | 69.8% |
| rtl/wsum.sv | 125 | 123 | 98.4% |
| rtl/wsum_decode.sv | 9 | 9 | 100.0% |
| Total | 3471 | 3213 | 92.6% |

The smoke case alone reaches 89.7%, and the other twelve add 101 lines.
A later run on the working tree, with r1_host_retrain (host restarts over SPI) as a further CI case,
gave the same 3,213 of 3,471 lines over 14 cases in 5 min 49 s.

## Uncovered lines

We read the annotated sources of every file below 90% and sorted all 258 uncovered lines by kind.

| Kind | Lines | Where |
|---|---:|---|
| Upset hooks under `BF_SIM` (`flip`, `upset`, `peek`) | 49 | seq_slots (17), aligner_echo (10), seq_hold, lib/ram, lib/tmr, seq_core, time_counter |
| Constant functions, run only at elaboration | 43 | `taps` of the three SECDED cells, seven mask functions of scrubber, `internal_addr` of regfile |
| Upset handling and error flags | 46 | slot-table write-back of seq_events (28), the sum's ECC, parity and blank flags and the calibration flags held behind them in bf_top (10), scrubber single and double error (5), regfile double-error count and flag clear (3) |
| 1PPS and time load | 30 | time_counter: the 1PPS latch, the mark action, drift repair, a missing 1PPS |
| Scrubber host reads, time-out and full pass | 13 | scrubber |
| Reference phase walk | 11 | clocking: a reference edge off the aligned phase after hold |
| Host port refusals and local writes | 16 | host_cdc refusals while the core side is not ready (11), host_spi local write and busy refusal (4), regfile local-page refusal (1) |
| Failures and refusals | 23 | commit_check refusal reasons (line length, depth, second-stage reason), capture training failure, chan_fifo mark and fill errors and stops before reading |
| Saturation | 12 | ddc, ddc_nco, aligner_fir, wsum |
| Case defaults and corner branches | 15 | framer, seq_core, bf_chan, calib, regfile |

The hooks are simulation-only code, and the constant functions cannot be reached at run time.
Without the hooks the figure is 93.9% (3,208 of 3,417 lines), and without the constant functions as
well it is 95.1% (3,208 of 3,374).

The worst files in detail:

- aligner_echo, seq_slots, seq_hold, lib/ram and lib/tmr lose only their upset hooks. The top-level
  testbench does not implement the upset events of the scenario format, so no hook is called.
- lib/secded has its only counted lines in `taps`, which sets a localparam.
- time_counter (69.8%). No case gives a 1PPS edge or loads the time, so the mark action, the drift
  measurement and repair, and the missing-1PPS advance are never reached at the top level.
- scrubber (81.5%). No word holds an error, the walk never wraps from the last table within a run,
  the host never reads a table through it and no port times out. 16 lines are constant functions.
- seq_events (82.4%). The write-back of a corrected slot-table word needs a single error in a slot
  word, which only an upset gives.
- host_cdc (87.8%). A request is refused when the core side is not ready as it arrives or stops
  being ready while it waits, and the core drops a request withdrawn before its answer. No case
  resets the core while a host request is in flight.
- clocking (88.7%). The reference that returns in ref_drop is on the aligned phase, so the walk
  that steps the divider later or earlier never runs.

## Checks of the target

A corrupted expected file fails the target. We changed word 999 of the smoke case's expected link
words in a scratch copy of the tree and ran `make coverage COV_CASES=smoke`:

```
coverage: case smoke fails
link_rx: FAIL word 999: expected 8305c7e6cf got 8305c7e6ce mask ffffffffff
make[1]: *** [mk/coverage.mk:43: build/coverage/cases/smoke/coverage.dat] Error 1
make: *** [mk/coverage.mk:61: coverage] Error 2
```

A report script that exits with an error fails the target as well (`mk/coverage.mk:64`).

With `verilator_coverage` off the path the target stops with `coverage: verilator_coverage not
found`. scripts/test_coverage_report.py feeds the report an empty file, a line it cannot read, a
record without a source file and a file with testbench lines only, and each fails. It also failed
once with the report counting a line of zero hits as covered.

## Not run

- drift_long, which fails by design.
- The 34 points of `make r1-sweep`. Only its base case, phase_sweep, is run.
- Unit testbenches. Their coverage is not merged, so a line that only a unit testbench reaches
  (the sequencer testbench drives 1PPS, and the unit testbenches call the upset hooks) counts as
  uncovered here.
- Branch and toggle coverage. The lcov file holds the branch points, and the table does not use them.

## Rerun on the voted control

`make coverage COV_JOBS=4` on the tree of commit df9de2c (the RTL of 7dea704): the 20 CI cases and
adc2_stop, ref_drop, stagger and phase_sweep. The reload case failed at first ("cannot open
reload_regs.txt") because the coverage rule linked a fixed list of model files into its folder; it now
links every input file of the model folder except those the testbench writes, and the reload case was
rerun alone by its rule (6,676 checks passed) before the merge and report steps of the target were run
again. Every case passed.

| | Lines | Hit | Covered |
|---|---:|---:|---:|
| rtl/ without rtl/sim | 3,436 | 3,214 | 93.5% |

Files below 90%: aligner_echo.sv 44.4%, bf_chan.sv 81.4%, bf_top.sv 88.9%, clocking.sv 86.1%,
lib/secded.sv 0.0% (the library stages are counted where they are used), lib/tmr.sv 76.2% (upset
hooks), reset_sync.sv 64.3%, scrubber.sv 84.4%, seq_hold.sv 66.7%, seq_slots.sv 41.2% and
time_counter.sv 82.9%. The smoke case on the synthesized netlist is not part of this figure.
