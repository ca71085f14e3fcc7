# Link gearing start: word phase from the reset release

The ten link lanes and `link_clk` leave their ODDRX2F gearboxes in two banks, and every word arrives
whole only if all eleven left reset on the same edge-clock phase. The earlier ODDRX2F model found the
word start anew in every ECLK cycle from the SCLK level, so no simulation could show a gearbox that
started on the other phase. We changed the model to keep the phase of its reset release, added two
checks to the top-level testbench and two cases that release one bank's reset late. Both cases fail
on the RTL of c351071, which releases the gearboxes while their edge clocks run, and pass with
`link_start` (tree of 28d3677).

## Model and checks

- The ODDRX2F model loads a word on the first ECLK rising edge after RST falls and on every second
  one after it. `+oddr_release_match=<path text>` with `+oddr_release_ps=<ps>` delays the falling RST
  of every instance whose path contains the text, to stand for a longer reset route.
- The testbench samples every lane and `link_clk` in the middle of each bit time on the grid of
  `core_clk` edges and compares them with the framer's word of two ticks before and the pattern 1100.
- At the first `link_clk` rise after each core reset, the eleven models must have loaded their first
  word on one ECLK edge, half a `core_clk` period after a `core_clk` rising edge.
- A case's `plusargs` list goes to the binary through `plusargs.txt`.

## Results

`make sim-top` of the two new cases on the RTL of c351071:

    tb_top: FAIL at tick 2: the lane 5 gearbox loaded its first word at 10008.333 ns, 0.000 ns after core_clk rose, the first of the link at 10004.167 ns
    tb_top: FAIL at tick 4: word of tick 1 off the core_clk grid at the pins: 0000000000, link_clk 0011, expected 0000000000, 1100
    link_rx: FAIL idle word after word 0 is not zero: 0000000303

and for `link_clk` alone:

    tb_top: FAIL at tick 2: the link_clk gearbox loaded its first word at 10008.333 ns, 0.000 ns after core_clk rose, the first of the link at 10004.167 ns
    link_rx: FAIL parity of word 0: got 1021000303

The other 20 CI cases pass with the new model and checks, 44,389 to 217,557 words on the grid each,
`resets_core` and `reload` with a second gearbox start after their core reset. The first `make sim-ci`
failed `resets_core` and `reload` on one word each: the word on the pins when the core reset rose was
cut short and compared. Words cut by a core reset are no longer compared.

The grid check was also run on smoke from a copy of the testbench that expects each word one tick
early. It failed 1,249 of 60,789 words while `link_rx` matched all 1,286 of its words, so the
check holds the whole-tick latency as well as the phase:

    tb_top: FAIL at tick 29006: word of tick 29003 off the core_clk grid at the pins: 0000000000, link_clk 1100, expected 53a5010c1f, 1100

Releasing lane 7 alone 5 ns late failed smoke at the gearbox start (tick 1) and at the first
non-idle word in `link_rx`.

The model moves the word start at the pins by half a word against the earlier model. Neither figure
was stated in a test before, and the old one is read from the old model's code, not measured.

| Figure | Earlier model | This model |
|---|---|---|
| framer's word of tick t on the pins from | start of tick t + 3 | middle of tick t + 2 |
| `link_clk` rise after the `core_clk` rising edge | 0 ns | 4.17 ns |
| link words and their order | | unchanged, every CI case matches the model |

`make unit-gearbox` passes in Icarus and Verilator, and its run with the reference gearbox's reset
delayed fails (405 failures). `make unit-framer`, `make unit-framer-icarus`, `make lint`,
`make lint-framer`, `make lint-capture` and the four-state Icarus run (19 passed) pass.

## With the start sequence

`link_start` stops both link ECLKSYNCBs, releases the gearbox reset 8 `core_clk` cycles later and
restarts the edge clocks 8 cycles after that. On the tree of 28d3677 both cases pass, and the model's
log shows the late release taking effect:

    ODDRX2F model: tb_top.u_top.u_link.g_lane[5].g_own.gear releases its reset 5000 ps late
    link_skew: 1340 passed, 0 failed
    link_skew_clk: 1340 passed, 0 failed

## Latency at the pins

The specification gives the composite word of position u at the link pins from the middle of tick
2u + 4,188. The framer gives position u in tick 2u + 4,186. That tick was read from the pin times of
smoke, pulses_in_flight and adc2_stop with the earlier gearbox model, whose words started at the start
of tick t + 3, and the present model moves the start to the middle of tick t + 2 (table above). The
testbench checks every word at the pins against the framer's word of two ticks before, so the figure
holds as long as the CI cases pass on the grid.

## Not checked

- The ECP5 gearbox's own start rule is assumed, as for the other primitive models, and not measured.
- The netlist run compares `link_clk` alone on the grid and has no gearbox start check, and it was not
  run.
