# Whole-chain model figures

We ran the whole-slice model figures on the working tree over commit 6afe38e, with the model files of
this record (slice, scenario, stimulus, outputs, figures) not yet committed. Each script prints its
table and exits non-zero when its bound is missed. The unit models used are ddc, calib, aligner,
sequencer, framer and host as they stood then; the weighted sum and the capture are the stand-ins
described in the model section of the specification.

| Figure | Command | Result | Bound |
|---|---|---|---|
| SINAD, R7 case (NCO 13/48, 0.9 FS, +7.31 MHz), composite and channel | `python3 scripts/fig_sinad_chain.py` | 73.19 dB against 73.29 dB, loss 0.10 dB | 0.5 dB |
| SINAD, 0.5 FS at -11.2 MHz, delay +15/64 | same | 68.20 dB against 68.37 dB, loss 0.17 dB | 0.5 dB |
| Calibrated pulse power, gain stepped 1 to 20 dB over 20 pulses | `PYTHONPATH=model python3 -m bfmodel.figures.gain` | spread 0.133 dB, every pulse counted | 0.2 dB |
| Ripple, decimator alone, +-20 MHz | `PYTHONPATH=model python3 -m bfmodel.figures.ripple` | 0.0043 dB | 0.1 dB |
| Ripple, decimator and fractional delay, all 32 sets | same | worst 0.0689 dB at -0.25 sample | 0.1 dB |
| R3, commit at pulse 8 with four in flight | `python3 scripts/fig_commit.py` | 13 lines, each equal to its own configuration's single run, bank vector 0x1c from pulse 8, 5 lines differ from the old configuration | every line |
| R8, channel 3 12,000 samples after channel 0 | `python3 scripts/fig_stagger.py` | 3 lines (J = 12,300), tone and correction words of channels 0 and 3 equal their own windows' results and differ between lines | every line |

Lines from the runs:

```
R7 NCO 13/48, 0.9 FS, +7.31 MHz              composite      73.19      73.29     0.10
spread 0.133 dB over 20 pulses, bound 0.2 dB: pass
worst 0.0689 dB, bound 0.1 dB: pass
lines 13, failures 0: pass
```

## Failed runs and fixes

- The first ripple run reported 6.02 dB for every set. The sine fit had a DC column, which takes half of
  the tone at 0 Hz, so the 0 Hz point read 6 dB low. The fit now projects on the tone alone.
- The first gain run spread 2.72 dB in a three-pulse pattern that did not follow the gain. The echo tone
  leaked into the 64-sample tone integration with a phase that changed pulse to pulse. The echo now sits
  three integration bins from the calibration tone, and the spread is 0.133 dB.

## Checks seen to fail

| Check | Bad input | Result |
|---|---|---|
| `fig_sinad_chain.py` | Taylor correction off (`ddc.TWO_PI_X32 = 0`) | loss 4.92 dB in the R7 case, exit 1 |
| `figures.gain` | correction forced to 1.0 (`calib.divide`) | spread 19.0 dB, exit 1 |
| `bfmodel run` | unknown top-level key | "unknown key bogus", exit 1 |
| `bfmodel run` | window 50 samples after a 100-sample transmit | "first configuration was refused by the commit check (guard, entry 0)", exit 1 |
| `bfmodel run` | stop frame whose crossing time decides whether a pulse is allocated | "the schedule depends on when a host frame crosses to the core", exit 1 |

Not run: a failing input for `fig_commit.py`, `fig_stagger.py` and the ripple figure. The CI cases
were run through the model only; no testbench has consumed their files yet.
