# Receive beamformer slice

The receive beamformer of a small-satellite L-band SAR on one LFE5U-85F-8BG381: four 120 MSPS ADC
channels captured over LVDS, down-converted and decimated to 60 MSPS complex, calibrated, aligned,
weighted and summed into a composite range line, and sent with one selectable channel over a ten-lane
LVDS link. Control is triplicated and every table carries SECDED with a scrubber.

## Layout

| Folder | Contents |
|---|---|
| doc/ | specification, interface document (pins, registers, link), design review, unit sections in doc/spec/ |
| rtl/ | SystemVerilog of the slice; rtl/lib/ shared cells; rtl/sim/ simulation models of the ECP5 primitives |
| model/bfmodel/ | bit-exact Python model, the reference the RTL matches word for word |
| tb/ | top-level testbench pieces and unit testbenches (tb/unit/) |
| tests/ | pytest suites; tests/cases/ scenarios and the planted-fault table |
| scripts/ | generators (LPF, register map, tables), checks and figure scripts |
| constraints/ | the LPF, generated from the pin table |
| runs/ | records of runs that decided something |

## Build and test

The test command is

    make ci

It checks the LPF and tool options against the pin and clock tables, runs the model's pytest suites,
the library testbench and the planted-fault check. `.ci/run` installs the Debian packages it needs and
calls it. Tools used in place: yosys (with read_slang), nextpnr-ecp5, Verilator 5, Icarus 13.

`build/` is a scratch folder; make it a link to a cache folder if you want results kept across checkouts.

## Status

Figures below name the run record they come from.

| Item | Figure | Record |
|---|---|---|
| Decimator ripple over +-20 MHz | 0.0008 dB (bound 0.1 dB) | runs/ddc-unit-timing-figures.md |
| Decimator plus fractional delay, every delay step | 0.069 dB (bound 0.1 dB) | runs/model-figures.md |
| SINAD at NCO word 13/48 x 2^32, 0.9 FS at +7.31 MHz | 0.10 dB below double precision (bound 0.5 dB) | runs/model-figures.md |
| Calibrated pulse power, gain stepped 1 to 20 dB | 0.133 dB spread (bound 0.2 dB) | runs/model-figures.md |
| DDC alone, out of context | 165 MHz | runs/ddc-unit-timing-figures.md |

## Known issues

- The top level, the top-level testbench, synthesis and place and route of the whole design are not
  in this revision yet.
