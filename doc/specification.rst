=======================================
Receive beamformer slice: specification
=======================================

The slice takes four ADC channels of an L-band SAR receiver at 120 MSPS, turns each into calibrated,
aligned 60 MSPS complex samples, weights and sums them into a composite range line, and sends the
composite line together with one selected channel to the downstream processor over a ten-lane LVDS link.
A triplicated sequencer runs the pulse schedule, the receive windows and the time counter. Every table is
held in SECDED code words and scrubbed. The device is one LFE5U-85F-8BG381.

This document holds every number that verification needs. Ports, registers and the link format are in
the interface document. The common rules come first, then the unit sections in signal-flow order.

Units and rates
===============

We count in ticks of ``core_clk`` (120 MHz, 8.333 ns). One ADC sample arrives per tick and channel, and
the decimated stream carries one sample every two ticks.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - In
     - Out
     - MULT18X18D per instance
     - Instances
   * - ADC capture, deskew, word alignment, channel FIFO
     - ``adc_sclk[c]``, ``core_clk``
     - 3 lanes at 480 Mb/s
     - 12-bit real, 120 MSPS
     - 0
     - 4
   * - DDC and half-band decimator
     - ``core_clk``
     - 12-bit real, 120 MSPS
     - 16-bit I and Q, 60 MSPS
     - 12
     - 4
   * - Calibration correlators and divider
     - ``core_clk``
     - 16-bit I and Q, 60 MSPS
     - correction factor per window
     - 6
     - 4
   * - Window gate, echo buffer, correction, fractional delay
     - ``core_clk``
     - 16-bit I and Q, 60 MSPS
     - 16-bit I and Q, 60 MSPS
     - 9
     - 4
   * - Weighted sum
     - ``core_clk``
     - four channels
     - 16-bit I and Q, 60 MSPS
     - 6
     - 1
   * - Framer, line buffers, link
     - ``core_clk``, ``link_eclk``
     - two streams at 60 MSPS
     - 40-bit word per tick on 10 lanes
     - 0
     - 1
   * - Sequencer, time counter, register file, host port
     - ``core_clk``, ``ctrl_clk``
     -
     -
     - 0
     - 1

Multiplier arithmetic
---------------------

The requirement table budgets 114 multipliers as 14 per DDC, 6 per calibration unit, 7 per aligner and
6 for the sum. We keep the total and move two from each DDC to each aligner:

* DDC: 2 for the Taylor correction of the NCO, 2 for the mixer, 8 for the folded half-band shared
  between I and Q over two ticks. That is 12.
* Calibration: 6, shared between the tone correlator (4 products a sample) and the three-lag replica
  correlator (12 products a sample over two ticks). The interlock keeps transmit and receive apart on a
  channel, so the two never run together.
* Aligner: 2 for the complex correction over two ticks and 7 for the fractional-delay FIR (14 real
  products a sample over two ticks). That is 9.
* Sum: three-multiplier complex products, 12 a sample for four channels over two ticks, so 6.

This gives 4 x (12 + 6 + 9) + 6 = 114. The move is needed because a fractional-delay FIR on the 5
multipliers left after the correction cannot hold 0.1 dB of ripple over +-20 MHz at 60 MSPS. The best
5-tap designs ripple 0.25 dB at a quarter-sample delay and 0.66 dB at half a sample. With half a sample
taken by the decimation phase, a 7-tap FIR only has to cover +-0.25 sample, and the aligner section
gives the ripple it reaches.

Time base and sample index
==========================

* The time counter counts ticks in 64 bits. ADC sample n is the sample whose FCO frame starts at the
  ADC pins when the counter reads n, plus the channel's clock phase inside the phase window of the
  capture section at the start. The phase may drift after the start within the range that section
  states.
* The decimated sample m of channel c is computed from mixed inputs with indices up to 2m + p_c, where
  p_c is the channel's half-sample phase (``HALF_c``).
* Schedule values are in 60 MSPS samples: PRI entries, delays and lengths. The schedule starts at an even
  tick, so transmit k starts at an even tick T_k and its sample index is T_k/2.
* Indices that name a 60 MSPS sample are compared on their low 32 bits modulo 2^32. No window lies more
  than 2^31 samples from the present.

Schedule, windows and lines
===========================

* T_(k+1) = T_k + 2 PRI[i_k], with i_k = (i_epoch + k - k_epoch) mod ``PRI_LEN``. The pulse count is 32 bits.
* The transmit gate of pulse k covers samples T_k/2 to T_k/2 + ``TX_LEN`` - 1.
* The window of channel c for pulse k opens at M_c = T_k/2 + ``RANGE_DELAY`` + ``WIN_DELAY_c`` and lasts
  ``WIN_LEN_c`` samples. A disabled channel has no window.
* The calibration tone is injected and integrated over the first ``TONE_LEN_c`` samples of each window,
  with ``TONE_LEN_c`` at most 1,920.
* A decimated sample y_c[m] is blanked (zero and flagged) if any input tick of its decimator span,
  2m + p_c - 30 to 2m + p_c, lies inside a transmit gate. The commit check refuses every configuration in
  which this can happen, so blanking is a backstop.
* Channel c's sample y_c[m] sits at composite index u = m + D_c, where D_c = ``INT_DELAY_c`` (0 to 2,047).
* Composite line k spans u from U_start = min(M_c + D_c) to U_end = max(M_c + D_c + ``WIN_LEN_c``) over
  the enabled channels, J = U_end - U_start samples, at most 65,535. A channel contributes zero at
  positions outside its own window, so a line of staggered windows has a gap in each channel's part.
* Lines never overlap, and at least 32 samples separate U_end of one line from U_start of the next. The
  commit check enforces both.

Each pulse takes one of eight slots when it is scheduled. The slot holds the pulse count, T_k, the PRI
index and the bank vector, and it is released only after the line's trailer has left the framer. A line
still draining from the echo buffer therefore keeps its own bank and count while later pulses are sent.

Banks and register groups
=========================

Banked registers and tables fall into the groups below. Each group has two banks. The host writes the
inactive bank of a group, and a commit at pulse count K toggles the active bank of exactly the groups
written since the last commit. Every slot carries an 8-bit bank vector with one bit per group, and each
unit takes the bank of each group it uses from the slot of the event it is processing.

.. list-table::
   :header-rows: 1

   * - Group
     - Name
     - Contents
   * - 0
     - SCHED
     - PRI table (64 x 17 bits), ``PRI_LEN``, ``TX_LEN``, ``RANGE_DELAY``
   * - 1
     - WINDOW
     - ``WIN_DELAY_c``, ``WIN_LEN_c``, ``CHAN_EN_c``, ``ATTEN_c``, ``CHAN_SEL``
   * - 2
     - DDC
     - ``FTW_c``, ``HALF_c``, half-band coefficients of each channel
   * - 3
     - TONE
     - ``TONE_FTW_c``, ``TONE_LEN_c``, ``TONE_REF_c``
   * - 4
     - REPLICA
     - replica table of each channel, ``REPLICA_LEN``
   * - 5
     - ALIGN
     - ``INT_DELAY_c``, ``FRAC_SEL_c``, fractional-delay table of each channel
   * - 6
     - WEIGHT
     - weight table of each channel, ``WEIGHT_STEP``, ``SUM_SHIFT``
   * - 7
     - spare
     - always bank 0

A group's inactive bank is still in use while a valid slot names it, and a host write to it is refused.
Once it is released, the register file refills the group's banked registers in it from the active bank,
so the next commit changes only the registers that the host writes. Banked tables are not refilled.
Tables that the host does not write keep their contents across a commit, because only written groups
toggle.

NCO phases are tied to time. The DDC NCO phase of bank b at input sample n is (``FTW_c[b]`` x n) mod 2^32,
and the tone NCO phase at decimated sample m is (``TONE_FTW_c[b]`` x m) mod 2^32. Both banks keep their
phase at all times, and a reset, reload or bank change leaves every line's phase exactly as it would have
been without it. Two slices on the same schedule and time count therefore stay coherent across a reload.

Protected state
===============

A register is protected state when one upset of it has effects that outlast the samples in flight,
that is when it can write a table word, add or drop a sample, a line or a mark, move the index of a
sample, or restart a channel. Every other register belongs to the data path, and an upset there spoils
only the samples that pass through it at that time. We protect state as follows.

* Live control state is triplicated in ``core_clk`` with voted feedback: the sequencer, window scheduler,
  slot valid, bank and generation bits, time counter, commit state and the active register values. Each
  copy computes its next state from the vote of all three, so an upset copy is repaired on the next edge.
  The count and lag of the time counter are the exception: each copy advances them on its own registers
  and reloads from a registered vote of the three when it differs, within six edges (design review,
  R14). The copies are separate kept instances.
* Tables are SECDED words in RAM, corrected on every read and scrubbed in the background: PRI table, NCO
  and tone tables, half-band and fractional-delay coefficients, replicas and weights.
* The slot fields of the sequencer (transmit time, pulse count byte, PRI index and value of each slot) are
  a SECDED table in LUT RAM, written from the vote of the three copies and corrected on every read. It has
  no scrub walk; each entry is rewritten at every allocation of its slot (design review, S8).
* Working copies that the datapath reads every tick (half-band and fractional-delay coefficients, for both
  banks) are three copies loaded from the corrected tables and voted at the output, without voted
  feedback. The periodic reload repairs an upset copy within 32 ticks (DDC) or 19 ticks (aligner).
* Every other register of protected state is triplicated or recomputed from triplicated state: NCO
  phase accumulators, word-alignment state, delay settings, decimation phase, echo-buffer addresses,
  the capture's restart sequence and the pins it drives, the holdover state machine, both sides of
  the channel FIFO's control (write state, pointer, mark count, word delay and step, read state,
  pointer, wait count, mark toggle, fill test and stale test), the maintenance bus's operation, host
  request, encoder input, class masks and port request, each channel's flag port in ``bf_top``, the
  ECC double-error flag, and the request, write flag, address and read flags that each table's
  maintenance port registers in front of its EBR. The write code and read code registers of a port and the bus stay single,
  because an upset there gives one bit in error, which SECDED corrects.
* A synchronizer of protected state (the clock status, the capture's training failure, the FIFO's
  mark samples, armed flag, write pointer and edge step, and the reference sample of the holdover)
  is three synchronizers voted at the output, and the vote is registered by its user. The copies
  can resolve a change one cycle apart, the same uncertainty as one synchronizer, and the vote
  changes once. A multi-bit Gray value is voted at its source, and the three synchronizers sample
  the vote. The vote of three copies that change on the same edge changes once and without a
  glitch. Copies that resolve a moving bit a cycle apart each hold one of two neighbouring values,
  and the bitwise vote is then one of them as well.
* Data-path registers and data RAM (echo buffers, line buffers, accumulators) are not protected. An upset
  there disturbs only the samples in flight, and a parity bit in the echo buffer flags it in the line's
  trailer.
* Upsets in hard cells (IDDRX2F gearing, DELAYF) are caught by the FCO check, flagged and realigned.
  Configuration upsets are left to the external supervisor, which reloads the image.

Faults and restart
==================

* Lost ADC clock. A toggle monitor in ``core_clk`` declares channel c lost. Its capture domain is held in
  reset, its samples are zero and flagged, and only its bit of the trailer's channel mask is set. When the
  clock returns, capture retrains, the FIFO restarts on the mark, and the channel rejoins at its next
  window.
* Lost reference. A monitor in the holdover channel's ``adc_sclk`` domain sees no reference edge for two
  periods and switches both PLLs to the holdover clock, a live ``adc_sclk`` divided by 12. Every line is
  flagged while the reference is missing. When it returns, the sequencer corrects the time counter from the
  1PPS latches taken during the outage and flags lines as "time unconfirmed" until the next 1PPS confirms
  the count.
* Reload. The host loads the time counter at a 1PPS, restores its tables, its registers and the last
  schedule epoch, and starts. The sequencer steps from the epoch through the PRI table to the present and
  resumes at the next scheduled pulse. NCO phases follow from the time count, so the data take stays
  coherent. The section Reload below gives the host's steps.

Resets of one domain
====================

Each clock domain has its own reset, asserted asynchronously and released synchronously on its own
clock. The board reset ``rst_n`` resets every domain together. A reset of one domain alone comes from
an upset in that domain's reset logic, or from the capture control for an ADC domain, and the
testbench forces it on the domain's synchronized reset. It leaves the other domains running, and no
port accepts a transfer while the logic behind it is in reset. The link gearboxes (``link_phy``) leave
the ``core_clk`` reset through ``link_start``, which releases them while their edge clocks are stopped
(framer section, Link gearing). The unit sections state the details, and the table
gathers them with what the first access after each reset meets.

A reset is protected state, because one raised tick restarts a channel or the whole core. Every
reset synchronizer is therefore three chains voted at the output, and the PLL lock flags that release
the core and control resets are kept three times and voted.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Domain
     - What the reset does
     - What the ports do during it
     - First access after it
   * - ``adc_sclk[c]`` of one channel
     - Asserted while the channel's core-side control is not running (core reset, lost clock, restart,
       retrain). Clears training and the FIFO write side. The other channels carry on (capture).
     - The FIFO read side drains for 16 cycles and then reads nothing, so the channel's samples reach
       the DDC as zero with ``x_ok`` low (capture). Every DDC output whose span holds such a sample has
       ``y_ok`` low (ddc), the correlators take it as zero and flag the event (calib), and the aligner
       writes it flagged (aligner).
     - The ADC lanes run on through the reset, and their words feed training. The first good sample
       follows training and one FIFO start. Training takes about 1,000 cycles and never fewer than 64
       ticks (32 cycles of delay-line load and two taps of 16), so the samples of the first 64 ticks
       after the reset are zero and flagged. Host frames and link words are not affected.
   * - ``core_clk``, with the link
     - Released once PLL A has first locked after ``rst_n``. Clears the capture control of every
       channel, which holds every ``adc_sclk`` domain in reset (capture), the DDC accumulators and
       working coefficients (ddc), the calibration trackers (calib), the aligner's window queue and
       factor valid bits (aligner), the framer's buffer and slot flags (framer), every live and banked
       register, the active banks, dirty bits, commit state and telemetry counters (host), and the
       sequencer's slots, pointers and schedule, so every pulse in flight is dropped and ``CTRL.RUN``
       reads 0 (sequencer). The time counter reads 0 through the reset and in the first tick after it
       (sequencer). Table contents and the echo buffer are kept. A later loss of lock is only reported
       (capture).
     - The host port refuses requests during the reset and for 16 cycles after it (host). The DDC,
       calibration and aligner maintenance ports drop requests. The framer holds ``ln_ready`` low
       during the reset and one cycle after it, and the sum takes no line descriptor (wsum). A line
       loses every word that has not left, and ``link_clk`` and the lanes stay low. The word on the
       lanes when the reset is asserted may be cut short. ``trm_tx_gate``,
       ``trm_rx_gate``, ``trm_cal_en`` and ``trm_atten`` are low from the second tick of the reset
       (sequencer).
     - A frame that the port decides while it still sees the core not ready is answered with status
       0xA5 and has no effect. The first frame served is the first one decided after that, 16 cycles
       plus the two-flop crossing after the reset. The TRM pins stay low and the link sends idle words
       until the host has set up and started the schedule again, and the first link word is the header
       of its first line. The ADC words after the reset go into training. The DDC flags its outputs
       until it has reseeded, the calibration unit takes no event before the first DDC sample, and the
       aligner opens no window until it has cleared its echo buffer (ddc, calib, aligner).
   * - ``ctrl_clk``
     - Released once PLL B has first locked. Resets the SPI port and its side of the crossing, and
       clears ``HOST_ERRORS``. Nothing in the core is reset (host, capture).
     - A frame running at the reset is lost, and a frame that starts during it is not taken, reads as
       all ones and has no effect. A request already handed to the core is completed there and its
       answer is lost (host).
     - The port arms after it has seen chip select high on two ``ctrl_clk`` edges, so a frame whose
       chip select falls before the second edge after the reset ends (within 20 ns for certain) is not
       taken either. A frame that starts 60 ns or more after the reset ends is served and carries
       status 0xA0 with zero address and data. The core, the ADC words and the link words are not
       affected.
   * - holdover divider
     - Reset by ``rst_n`` and while channel 2's clock is lost. It selects the reference with the clocks
       settled (capture).
     -
     -

After a core reset the slice starts again from its host setup, because the registers and the commit
state return to their reset values. The sequencer section states what the reset does to the time
counter, the slots and the TRM outputs. The framer loses the lines in flight and does not release their
slots, so the sequencer must be reset with it (framer).

Reload
======

The external supervisor reloads the image after a configuration upset. The reload resets every domain
at once, as ``rst_n`` does, and everything in flight is lost: the TRM pins fall, a line whose header has
left is cut there, and the slots, banks, registers and time counter start from their reset values. The
NCO, tone NCO, half-band and fractional-delay tables come back with the bitstream, the last two with
the default designs in both banks. The PRI, replica and weight tables power up as zeros.

The host keeps the epoch that the last commit recorded (the ``LAST_EPOCH_*`` registers, read after
every commit) and the mode it set, and after the reload it:

1. writes ``TIME_LOAD_HI`` and ``TIME_LOAD_LO`` with the tick count that belongs to the coming 1PPS
   and arms the load (``TIME_LOAD_ARM``) before that 1PPS;
2. writes the PRI, replica and weight tables, any half-band or fractional-delay set other than the
   default, and the banked registers of the mode, and commits (taken at once with the schedule stopped);
3. writes the live registers (``MARK_EDGE`` and ``LANE_TRIM``), the epoch and ``CTRL``;
4. writes ``START`` once the load has acted, that is after the 1PPS mark.

The load acts on the mark that the 1PPS edge belongs to. An edge from 3 ticks before to 8 ticks after
the mark belongs to it. In simulation, with ideal clock delays, an edge within 3 ns of its reference
edge at the pins is sampled on the same tick whatever its skew. In the routed design the sampling
edge lies inside that window, so such an edge can land on either of two ticks (interface document,
1PPS budget), which moves ``PPS_LATCH`` by a tick but not the load. After the load the counter reads
what it would have read without the reload. The sequencer then steps from the epoch through the table that
the commit brought in, 10 ticks a pulse, and allocates the first pulse whose allocation tick, 1,024
ticks before its transmit, has not passed. A pulse due within the catch-up and that lead after
``START`` is skipped, so every later pulse keeps its count, transmit tick, window sample indices and
time tag.

The top-level case ``reload`` checks this. The model predicts the reloaded run word for word, and the
testbench compares the pulses after the reload with the run without it, from the ``START`` frame on:

* the tick at which the transmit gate rises,
* the window start sample of every channel's receive descriptor,
* the pulse count and time tag of every line header.

``make reload-sweep`` runs the case with the 1PPS at 3 and 1 ticks early, on the mark, and 3 and 8 ticks
late, each at -3, -1, +1 and +3 ns of skew, plus the same reload with an echo-buffer bit flipped at the
last sample of a resumed line and the run without the reload.

Latency
=======

Every unit states its latency as the tick at which a sample index appears at its output. Channel c's
decimated sample y_c[m] becomes composite index u = m + D_c in the aligner.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Point
     - Tick
     - Section
   * - ADC sample n leaves the channel FIFO (``x``)
     - n + ``LAT_CAPTURE``, with ``LAT_CAPTURE`` = 17
     - capture
   * - y_c[m] leaves the DDC
     - 2m + ``LAT_CAPTURE`` + 14
     - ddc
   * - composite sample u leaves every aligner
     - 2u + ``LAT_ALIGN``, with ``LAT_ALIGN`` = 4,168
     - aligner
   * - composite sample u leaves the sum
     - 2u + ``LAT_ALIGN`` + 12
     - wsum
   * - words of position u leave the framer
     - not a fixed tick: the line buffer holds the position until the header and any backlog have gone
     - framer
   * - ADC pins to link pins
     - the composite word of position u starts at the link pins in the middle of tick 2u + 4,188, and
       its selected-channel word one tick later, while the line buffer holds no backlog
     -

The constants are those of ``rtl/bf_pkg.sv``. The framer states no fixed delay. In normal operation the
header leaves ahead of the line's first position and fewer than two positions wait in the buffer, and
a word is on the pins from the middle of the second tick after the framer gives it (framer, Link
gearing). The time tag of each line names the tick of
its first composite position, so a receiver does not need the pin-to-pin figure to place a line.

Derivations
===========

The main sizes and margins are derived once, in the unit section that owns them.

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - Quantity
     - What is shown
     - Derived in
   * - Link capacity
     - Both streams fill the payload of every link word while a line streams, so header and trailer go
       out only in the gaps.
     - framer, Link capacity
   * - Gap between lines
     - The gap the framer needs for header, trailer and overhead, and the margin that ``LINE_GAP`` leaves.
     - framer, Minimum gap between lines
   * - Line buffer
     - Depth, fill in normal operation, growth from late descriptors and timed-out trailers, and the
       overflow rule.
     - framer, Line buffer depth and fill
   * - Echo-buffer delay
     - ``ECHO_BASE`` against tone length and divider time, and that the buffer never overwrites a sample
       still to be read.
     - aligner, Echo buffer arithmetic; calib, Latency and outputs
   * - Channel FIFO depth
     - The fill at the start, the accepted range, and the mark count that catches a slip.
     - capture, Latency and Fill check
   * - Decimator span and guard
     - The 31-tick span, the blanking rule that covers it for both half-sample phases, and the guard of
       the commit check.
     - ddc, Bank of each sample; aligner, Window gate and blanking; sequencer, Commit
   * - Scrub periods
     - The walk over every table word, and the refresh of the working coefficients and NCO accumulators.
     - host, Scrub period; ddc, Coefficient table and NCO phase tied to time; aligner, Fractional-delay
       table
   * - Slot lifetime
     - The time from allocation to the release after the trailer, which the slot rule of the commit
       check bounds.
     - sequencer, Commit

Figures where the requirements disagree
=======================================

* The requirement table splits the multipliers 14, 6 and 7 a channel. We use 12, 6 and 9 for the reason
  above, with the same total of 114.
* The requirement table counts 106 RAMs. Counting each table by its port mode gives 4 a DDC, 6 a
  calibration unit (4 for the double-buffered replica at 18 bits a port, 2 for the tone NCO), 9 an aligner
  (8 for the echo buffer, 1 for the fractional-delay table), 24 for weights, 16 for line buffers and 4 for
  control and telemetry, 120 in all. The 208 EBRs of the device hold this.
* The board constraint says that all four windows open on the same sample after every restart, while
  each channel has its own window delay. We keep the board constraint in the sense the downstream processor
  needs: a given register setting opens every window on the same sample index after every reset, relock or
  reload, and equal window delays open all four on the same sample.

.. include:: spec/capture.rst

.. include:: spec/ddc.rst

.. include:: spec/calib.rst

.. include:: spec/aligner.rst

.. include:: spec/wsum.rst

.. include:: spec/framer.rst

.. include:: spec/sequencer.rst

.. include:: spec/host.rst

.. include:: spec/lib.rst

.. include:: spec/model.rst
