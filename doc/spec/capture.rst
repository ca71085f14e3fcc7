ADC capture, channel crossing and clocking
==========================================

Each ADC sends a 12-bit sample per frame on three LVDS lanes at 480 Mb/s, with a 120 MHz frame
clock (FCO, pattern 1100) and a 240 MHz DDR bit clock (DCO). We capture every lane, the FCO
included, through a DELAYF and an IDDRX2F clocked by the DCO edge clock, align the words in the
channel's own ``adc_sclk`` domain, and cross each channel into ``core_clk`` through a 16-word
FIFO that is started on the reference mark. The result is a fixed pin-to-core latency:

* ADC sample *n* leaves the channel FIFO in the core cycle where ``tick == n + LAT_CAPTURE``,
  with ``LAT_CAPTURE = 17``, for every ADC clock phase 0 <= phi < 8.333 ns at the start, after every
  reset, relock, retrain and training end. It stays so while the phase drifts within the range
  given under Following a drift, also past the ends of the window.

The capture of one channel is ``adc_capture`` (``rtl/adc_capture.sv``), the crossing is
``chan_fifo`` (``rtl/chan_fifo.sv``) and the clocks come from ``bf_clocking``
(``rtl/clocking.sv``; ``clocking`` is a SystemVerilog keyword, so the module carries the
``bf_`` prefix).

Lanes and words
---------------

The IDDRX2F delivers four bits per ``adc_sclk`` cycle with Q0 the first bit in time. The
sample is assembled as below, MSB first on every lane.

.. list-table::
   :header-rows: 1

   * - Lane
     - Q0
     - Q1
     - Q2
     - Q3
   * - data lane 0
     - D11
     - D10
     - D9
     - D8
   * - data lane 1
     - D7
     - D6
     - D5
     - D4
   * - data lane 2
     - D3
     - D2
     - D1
     - D0
   * - FCO
     - 1
     - 1
     - 0
     - 0

The word is registered twice in ``adc_sclk`` (lane register, word register) before the FIFO.

Training
--------

Training runs after every channel reset and takes about 1,000 ``adc_sclk`` cycles (8 us).

* All four DELAYF lines are loaded to tap 0, then stepped up together, one tap every 16
  cycles. After 8 cycles of settling the FCO word is compared with the word seen at tap 0 for
  8 cycles. The first tap where it differs puts an FCO transition on the sampling edge.
* The FCO lane is set half a bit (42 taps of 25 ps) away from that tap, earlier if the tap is
  at least 42 and later otherwise, so the centre stays between 0 and 83 taps. Each data lane
  takes the centre plus its signed trim from ``LANE_TRIM_c`` (clamped to 0..127). Trims must
  stay within half a bit, because all four gearboxes share one word slip. ``LANE_TRIM_c`` is sampled
  into ``adc_sclk`` while the delay lines load (the first 32 cycles of training) by a register
  without a synchronizer, so it holds still through the moves. A trim must be written before the
  training that is to use it, and a trim written during those 32 cycles can be taken torn.
* The gearboxes are slipped one bit at a time with ``ALIGNWD`` until the FCO word reads 1100.
  With the DCO rising in the centre of bits 0 and 2, a slip count of 0 or 1 means ``adc_sclk``
  rises in the centre of bit 0 of the frame after the one just captured. A count of 2 or 3
  means the CLKDIVF is in the other half, so we slip the CLKDIVF by one ECLK period (its own
  ``ALIGNWD``) and keep slipping the gearboxes. After 12 attempts training fails.
* Once trained, every FCO word is checked. A bad frame marks its word, the channel stops and
  trains again.

The architecture asks for a CLKDIVF reset when the slip count shows the other half. We slip it
with ``ALIGNWD`` instead, because a reset stops ``adc_sclk``, which clocks the training logic
and may be feeding the holdover divider. The SCLK phase against the frame ends the same either
way. A CLKDIVF reset (with the ECLK stopped around it) is still made after a clock loss.

Training state that would outlast the samples in flight (training state, FCO centre, slip
count) is held in ``tmr_reg``. Sweep counters and the tap copies are not, because an upset
there only spoils one training, which the FCO check then repeats.

The delay load and the two word-align pulses (``delay_loadn``, ``iddr_align``, ``cdiv_align``) and
the failure flag are ``tmr_reg`` as well, because an upset of one of them while the channel runs
reloads the lane delays, slips the word or raises a failure, and the channel retrains. An upset
move pulse shifts one lane by a single tap (25 ps), well inside the half-bit margin, so the move
and direction registers stay single.

On the core side the restart sequence is one ``tmr_reg`` of 26 bits: the state, the step, quiet
and alive counts, the restart kind, and the ECLK stop, CLKDIVF reset and gearbox reset that it
drives to the pins. Any of them could otherwise stop the channel or spoil its samples on a single
upset. The training failure flag crosses into ``core_clk`` through three voted synchronizers
(``tmr_sync``), because one raised tick restarts the channel. The three alive samples stay single,
since an upset adds or hides one toggle and the quiet count stays far below ``LOST_CYCLES``, and
so do ``fail_seen`` and ``fco_error``, whose upset changes only the FCO error count.

Crossing and sample index
-------------------------

The core pulses ``core_mark`` in every cycle where ``tick mod 12 == 0``. While a channel runs,
``chan_fifo`` flips a mark toggle on the edge after each mark, that is at the start of tick
12k + 1. A copy of the toggle is launched again on ``core_clk_q`` (PLL A CLKOS2, 270 degrees)
for the phase monitor.

In the ADC domain the toggle is sampled on both ``adc_sclk`` edges, the falling sample being
retimed to the rising edge, and each path has a second synchronizer stage. ``MARK_EDGE_c``
picks the path and a delay of zero to two words. The write side arms when training ends, starts
at the first toggle change on the chosen path, and writes one word a cycle from then on. It
counts words modulo 12 and stops the channel if a later mark does not arrive on count 0. While it
runs, the path follows the phase monitor (Following a drift).

The read side starts ``READ_WAIT = 11`` cycles after the mark that produced the first toggle
change. It reads one entry ahead of the output, then registers the entry and the output, so
entry 0 appears as ``x`` in tick 12k + 15.

Latency
~~~~~~~

Let T = 8.333 ns, and let u = phi + K, where K is the time from the start of a frame at the pins
to the ``adc_sclk`` rising edge that samples the mark, less the time from the core edge to the
mark transition. In the simulation models K = T/8 = 1.042 ns (half a bit, with no insertion
delays). Frame *m* reaches the gearbox outputs at the rising edge R_m = (m + 1) T + u and the
word register two edges later.

* Rising path: the first R_j after the toggle at (12k + 1) T has j = 12k for u < T and
  j = 12k - 1 for T <= u < 2T. The start is seen after R_(j+1), when the word register holds
  frame j - 1, so entry 0 is frame j - 1 - d for a word delay d.
* Falling path: the first falling edge after the toggle belongs to j = 12k for u < T/2,
  12k - 1 for T/2 <= u < 3T/2 and 12k - 2 above. It is seen one rising edge later, so entry 0
  is frame j - d.

We choose d so that entry 0 is always frame 12k - 2. Then

    LAT_CAPTURE = 1 (toggle) + 11 (READ_WAIT) + 3 (look-ahead, read, output) + 2 = 17.

Phase window and MARK_EDGE
~~~~~~~~~~~~~~~~~~~~~~~~~~

The window is the specification's, 0 <= phi < 8.333 ns. The quarter Q = floor(u / (T/4)) gives
the register value. Every choice keeps the sampling edge at least T/4 = 2.08 ns from the mark
transition.

.. list-table::
   :header-rows: 1

   * - Q
     - Edge
     - Word delay
     - ``MARK_EDGE``
     - phi in the models
   * - 0
     - falling
     - 2
     - 5
     - 0 to 1.042 ns
   * - 1, 2
     - rising
     - 1
     - 2
     - 1.042 to 5.208 ns
   * - 3, 4
     - falling
     - 1
     - 3
     - 5.208 to 8.333 ns
   * - 5, 6
     - rising
     - 0
     - 0
     - (only for K > 2.08 ns)
   * - 7
     - falling
     - 0
     - 1
     - (only for K > 4.17 ns)

``MARK_EDGE`` bit 0 selects the falling edge and bits 2:1 the word delay (3 acts as 2). A write
takes effect at the next channel start. At a quarter boundary either neighbouring value is
correct. The table repeats every 4 quarters with the word delay one higher or lower. Below the
window the falling path with two words (5) also serves -T/4 <= u < 0, and the value 4 (rising
edge, two words) serves -3T/4 <= u < -T/4. No start in the window needs them, but a followed
drift can reach them.

On silicon K also holds the DCO pin to ``adc_sclk`` insertion delay, less the ``core_clk``
insertion and the mark flop's clock-to-output and route. These come from the routed design,
which has not been analysed for this yet, so the rule must be applied with K from that report.
The phase monitor then confirms the choice.

Phase monitor
~~~~~~~~~~~~~

For each mark transition and its 270-degree copy the ADC side notes whether the transition fell
in the first or second half of the ``adc_sclk`` period. Together they place the transition in a
quarter q of the period after the rising edge, reported as ``phase`` (q = (3 - Q) mod 4). The
rising path is safe for q = 1 or 2 and the falling path for q = 3 or 0. ``phase_warn`` is set
while a channel runs that started on a path outside its safe quarters, since such a start may
have taken the mark one word early or late. It stays set until the next start.

Following a drift
~~~~~~~~~~~~~~~~~

The ADC clocks are coherent with the reference, but their phase against ``core_clk`` can still
wander. The write pointer advances once per ``adc_sclk`` cycle and the read
pointer once per tick, so the FIFO absorbs a drift by itself and sample *n* still leaves in tick
n + 17. Only the mark check depends on the phase. When the mark transition reaches the sampling
edge of the path in use, the mark is seen one word earlier or later, the write side stops, and the
restart would take a different frame as entry 0. The write side therefore moves to the other edge
before the transition gets there.

We keep the setting as a step p = 2d + r, where d is the word delay and r is 1 for the rising
path. The MARK_EDGE table then reads p = 4, 3, 2, 1, 0 from Q = 0 to Q = 7 (MARK_EDGE 5, 2, 3, 0,
1), and p = 5 is MARK_EDGE 4 at Q = -3 and -2. Each switch of edge moves p by one. At word count 3
of every mark period, when the quarter of that mark is settled, the write side checks it against
the path and switches on the next word:

* Rising path in q = 0 or falling path in q = 1 (first half of the period): both paths see the
  mark on the same edge, so only the path changes (p - 1 and p + 1).
* Rising path in q = 3 (second half): the falling path sees the mark one word later, so p + 1
  and the word count is set back by one.
* Falling path in q = 2 (second half): the rising path sees the mark one word earlier, so p - 1
  and the word count is moved on by one.

The word pipeline, the write pointer and the read side are not touched, so no sample moves and
none is flagged. A switch comes when the transition enters a quarter next to the edge in use,
where it is at least T/4 from the other edge. Each edge then holds for half a period of drift. A
transition that stays on a quarter boundary is T/4 from both edges, so the path may change at
every mark there, and every such change is correct.

The speed follows from the same quarter. A mark was at least T/4 from the edge in use at the
previous check, and a switch applies from the next mark on. With a drift of r ns per mark period
(100 ns), every mark is therefore taken at least T/4 - r from its sampling edge. We state the rule
for r up to 1 ns per mark (10,000 ppm), which leaves 1.08 ns. The long drift case runs at 20 ppm.

The range ends at the fill check. Let d be the word delay of the start. The fill at a mark is
10 - ceil((u + dT) / T), 7 or 8 at every start in the table, and it loses one word per period of
later phase. It stays in 6 to 9 while

    0 < u + dT <= 4T.

From any start in the table the channel therefore follows at least 1.25T (10.4 ns) earlier and
1.75T (14.6 ns) later. With the simulation models (K = T/8) the limits in phi are:

.. list-table::
   :header-rows: 1

   * - Start (word delay d)
     - Earliest phi
     - Latest phi
   * - ``MARK_EDGE`` 5 (d = 2)
     - -17.71 ns
     - 15.63 ns
   * - ``MARK_EDGE`` 2 or 3 (d = 1)
     - -9.38 ns
     - 23.96 ns

Beyond the range the fill check stops the channel, and its samples carry ``x_ok`` low until it
restarts as described under Restarts.

Restarts
~~~~~~~~

The core side keeps the step of the next start in a triplicated register. A write of
``MARK_EDGE``, a ``RETRAIN`` request and a hold (``lost`` or ``clk_unsettled``) load it from the
register. A hold does so because a lost ADC clock or a PLL input switch can move the phase by a
whole period, and the host must then set ``MARK_EDGE`` from the phase again. While the channel
runs, every step the write side takes is passed over in Gray code and stored unless the host has
written ``MARK_EDGE`` since the start. Any other restart (fill error, FCO error, missed mark,
stale entry) therefore begins on the followed edge and keeps the sample index.

The step is not reset with the ``adc_sclk`` domain, so the last switch before a stop still reaches
the core side. It is loaded again when training ends.

The restart can use p = 0 to 5 only, the word delays 0 to 2 of the pipeline. This covers
-3T/4 <= u < 9T/4, or -7.29 to 17.71 ns in phi with the models, and the restart brings the fill
back to 7 or 8. ``edge_wait`` is set as soon as the followed edge leaves p = 0 to 5, also while the
channel runs on. A restart from there waits for ``MARK_EDGE`` or ``RETRAIN``, with ``x_ok`` low.
``PHASE_MON`` shows the quarter, the warning, the ``MARK_EDGE`` value of the next start and
``edge_wait``.

Fill check
~~~~~~~~~~

At every mark from the second of a run, the fill (synchronized write pointer less read pointer,
pipelined twice) is compared with its stated range. From the arithmetic above it is
11 - d - ceil(u/T) - 1 for the entry the look-ahead reads, which is 7 or 8 for every row of the
table, and we accept 6 to 9. Outside the range ``fill_error`` pulses and the channel retrains. A
one-word slip is caught by the mark count on the write side rather than by the fill. A drift moves
the fill by one word per period (Following a drift).

Upsets in the FIFO control
~~~~~~~~~~~~~~~~~~~~~~~~~~

One upset in the FIFO control can restart the channel, drop a sample or move every later sample
by a word, so the control is triplicated on both sides and the sample path is not.

* Core side: the read state, read pointer, wait count, mark toggle, reading and drop flags, the
  ``retrain`` and ``fill_error`` pulses and the fill-check enable are one ``tmr_reg`` of 19 bits.
  The pipelined fill and its range test, the stale flag, the step seen by the follower and the
  copy of the mark toggle on ``core_clk_q`` are ``tmr_reg`` as well.
* ADC side: the mark samples of both edges are three synchronizers voted after each stage, the
  falling-edge capture included, and the third rising and falling samples are a ``tmr_reg``. The
  word delay, armed flag, Gray write pointer, follow decision and Gray step are ``tmr_reg`` next to
  the write state, pointer, mark count and step.
* Crossings: the armed flag, the write pointer, the step and the edge setting of the next start
  cross through ``tmr_sync``. The Gray values are voted at the source, which keeps them one bit
  per change (Protected state in the specification).
* Stale test: the lap bit is stored three times in each FIFO entry and read into three registers,
  and the read pointer's lap and the read flag of the look-ahead are a ``tmr_reg``, because one
  wrong lap would stop the channel as stale.

An upset copy is repaired on the next edge, and a stored lap copy when its entry is written
again. The ``fill`` status, the phase monitor's synchronizers and the start warning stay single,
because an upset there changes a status reading only. The rest of the FIFO memory, the read
pipeline and the output registers are data path, and an upset there drops or spoils the sample in
flight.

Outputs and flags
-----------------

``x_ok`` is low for every sample that is not a good word of a running channel, and ``x`` is
then zero. Downstream units must treat every sample with ``x_ok`` low as flagged. ``x_fco`` is
high from an FCO-flagged word until good words return, and ``lost`` tells that the ADC clock is
missing.

* A word counts as good only if the writer also wrote the next entry. The word in flight when
  the DCO stops can be torn, so it is dropped. A stale entry (lap bit of the wrong pass) stops
  the read side at once, because entries two passes old would otherwise look current.
* After any stop the read side goes on for 16 cycles so that the words written before the stop,
  an FCO-flagged one among them, still come out.

.. list-table:: ``adc_capture`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Notes
   * - ``fco_pin``, ``data_pin[2:0]``
     - in
     - pins
     - lanes from the LVDS input buffers
   * - ``adc_eclk``, ``adc_sclk``
     - in
     -
     - from ``bf_clocking``
   * - ``eclk_stop``, ``cdiv_rst``
     - out
     - core
     - ECLKSYNCB STOP and CLKDIVF RST, only after a clock loss
   * - ``cdiv_align``
     - out
     - adc_sclk
     - CLKDIVF ALIGNWD
   * - ``retrain``
     - in
     - core
     - pulse, restart training (ignored while lost or restarting)
   * - ``lane_trim[2:0][7:0]``
     - in
     - static
     - ``LANE_TRIM_c``, signed taps, sampled at the start of training
   * - ``lost``
     - out
     - core
     - ADC clock missing for 32 cycles, until it returns and the restart completes
   * - ``fco_error``
     - out
     - core
     - pulse per failed FCO check or failed training
   * - ``adc_rst``, ``word``, ``word_ok``, ``word_fco``, ``trained``
     - out
     - adc_sclk
     - to ``chan_fifo``
   * - ``tap_centre``, ``slip``
     - out
     - adc_sclk
     - telemetry, static while trained

.. list-table:: ``chan_fifo`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Notes
   * - ``adc_*``
     - in
     - adc_sclk
     - from ``adc_capture``
   * - ``core_clk_q``
     - in
     -
     - PLL A CLKOS2, phase monitor only
   * - ``core_mark``
     - in
     - core
     - ``tick mod 12 == 0``
   * - ``mark_edge[2:0]``
     - in
     - static
     - ``MARK_EDGE_c``, taken for the next start when it changes
   * - ``hold``
     - in
     - core
     - ``lost`` or ``clk_unsettled``, stops and retrains the channel and takes ``MARK_EDGE_c``
   * - ``retrain_req``
     - in
     - core
     - pulse, the host's ``RETRAIN``, takes ``MARK_EDGE_c`` for the next start
   * - ``retrain``
     - out
     - core
     - to ``adc_capture``
   * - ``x[11:0]``, ``x_ok``, ``x_fco``
     - out
     - core
     - sample n in tick n + 17
   * - ``running``, ``fill_error``, ``fill[4:0]``, ``phase[1:0]``, ``phase_warn``
     - out
     - core
     - telemetry and trailer flags
   * - ``next_edge[2:0]``, ``edge_wait``
     - out
     - core
     - ``MARK_EDGE`` value of the next start, and no usable followed edge (Restarts)

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Setting
   * - ``adc_eclk[c]``
     - DCO c through its ECLKSYNCB
     - ADC 0 bank 7 ECLK0, ADC 1 bank 6 ECLK1 through the left ECLK bridge, ADC 2 bank 2 ECLK1,
       ADC 3 bank 3 ECLK0
   * - ``adc_sclk[c]``
     - CLKDIVF of ``adc_eclk[c]``
     - DIV 2.0
   * - ``core_clk``
     - PLL A CLKOS, the feedback output
     - CLKI_DIV 1, CLKFB_DIV 12, CLKOS_DIV 6, VCO 720 MHz
   * - ``link_pll_clk``
     - PLL A CLKOP, to the ECLKSYNCB of each link bank in ``link_phy``
     - CLKOP_DIV 3
   * - ``core_clk_q``
     - PLL A CLKOS2
     - CLKOS2_DIV 6, 4.5 VCO periods after CLKOS (270 degrees)
   * - ``ctrl_clk``
     - PLL B CLKOP
     - CLKFB_DIV 5, CLKOP_DIV 12, VCO 600 MHz

Both PLLs take ``pll_in``, a LUT that passes ``ref_clk`` or the holdover clock. The plan named a
DCSC here, but nextpnr has no route from a DCSC output to a PLL CLKI, while a PLL input fed from the
fabric routes. The jitter that the LUT and its routing add to the PLL reference is not analysed.

On each side CLKDIV0 takes only ECLK0 and CLKDIV1 only ECLK1. nextpnr gives each bank's ECLKs to
their users in its own cell order and overrides site attributes on the syncs and dividers, so the
pairing is forced by structure. ADC 1 passes the left ECLKBRIDGECS, whose sync nextpnr always puts
on ECLK1 on the left side. On the right, I/O cells that carry a DELAYF are promoted after all others,
so the bank 2 link lanes (no DELAYF) take bank 2 ECLK0 ahead of ADC 2, and ADC 3 takes bank 3 ECLK0
ahead of the bank 3 link lanes, which carry zero-delay DELAYFs. ADC 2 thus uses CLKDIV1 and ADC 3
CLKDIV0, the mirror of the plan's pairing.

Holdover
~~~~~~~~

The holdover clock is ``adc_sclk`` of channel 2 (``HOLD_CHAN``) divided by 12, high for 6
cycles. All of it runs in that ``adc_sclk`` domain. Its reset is asserted by ``rst_n`` and while the
capture of channel 2 declares its clock lost (``hold_gone``, a ``tmr_reg`` of that flag in
``core_clk``), and the reset state selects the reference with the clocks settled.

* While the reference is used, each detected reference edge reloads the divider so its rising
  edge comes on the first ``adc_sclk`` edge after the reference edge, less than one ADC period
  late.
* No reference edge for 24 cycles (two periods) switches the input select at divider count 8,
  where both inputs are low. The select only changes at count 8, so no runt pulse reaches the
  PLLs.
* When the reference is back for 16 periods of 11 to 13 cycles, the walk starts. At each
  reference edge the divider offset is measured in ADC periods. While it is not zero, the divider
  is moved by one ADC period (one cycle longer or shorter, in its low phase), at most once every
  480 cycles (4 us). When the offset reads zero on two edges in a row, and 4 us have passed
  since the last step, the select switches back at count 8.
* ``clk_unsettled`` is high for 4 us after each switch and during the whole walk. It is taken by
  three synchronizers and voted, and each channel registers the vote in a ``tmr_reg`` of its own,
  one ``core_clk`` cycle after the synchronizers. A single upset in either therefore never raises
  it. The holdover state (state, divider, edge and settle counts, step requests, select and
  unsettled flag) is one ``tmr_reg`` of 34 bits, and the reference and core phase samples are
  ``tmr_sync`` and ``tmr_reg``, so one upset never switches the PLL input either. It holds all
  channels stopped, and they retrain and restart on the mark once it drops. We stop them because
  each switch steps the PLL input by up to one ADC period, which moves ``core_clk`` against every
  ADC clock by up to one sample while the PLL slews, and a running FIFO would slip by a word.
  From the switch until a channel gives good words again its samples are zero with ``x_ok`` low, so
  they carry the sample flag like those of a lost clock. The hold sets no T0 lost bit, so in a
  line that starts after the reference is back the sample flags are its only sign.
* Samples that the channels take on the holdover clock after they restart may sit one index off,
  and no sample flag marks them. Their lines carry T1 bit 0 while the reference is missing and
  T1 bit 1 until a 1PPS confirms the time after its return.
* While channel 2's clock is lost the holdover domain is held in reset, so the PLLs take the
  reference and the other channels run. The domain leaves reset settled when the clock comes back,
  so a late first clock of channel 2 stops no other channel.
* A clock that stops during holdover returns the PLL input to the reference once the loss is
  declared. The select changes then at any point of the divider, which can give the PLLs a runt
  pulse, but they have had no input since the clock stopped. The PLLs slew or run without input
  from there, so ``clk_unsettled`` is held from that switch until PLL A has been locked for 8.5 us
  (``LOCK_WAIT``, 1,023 cycles), in a ``tmr_reg`` of ``core_clk``, and the channels then restart on
  the mark as after any switch.
* A divider that leaves reset before it has seen a reference edge takes its phase from
  ``core_phase`` instead, a count of ``core_clk`` cycles from the last reference edge that the core
  saw. It runs on while the reference is missing and so carries the phase that the PLLs held, and
  a channel 2 clock that returns during holdover restarts the holdover clock within one ADC period
  of it. The reference edge comes with a ``core_clk`` edge, so which of two cycles takes it is not
  timed, and the divider can start one ADC period off.

The bound on the ``core_clk`` period follows from these rules. Every phase step at a PLL input
is at most one ADC period (8.333 ns), and steps are at least 4 us apart. The PLL model works a
phase error off at no more than 0.5% of the period per reference period (0.5 ns per 100 ns), so
a step is absorbed in 17 reference periods (1.7 us), before the next one, and the ``core_clk``
period never falls below 8.333 ns x 0.995 = 8.292 ns (120.6 MHz). The unit run measured
8.291 ns (1 ps rounding). The core is closed at 160 MHz, so the real PLL may overshoot a step by
up to 33% in frequency before the bound matters.

Not proven:

* the EHXPLLL transient for an 8.3 ns input step (loop bandwidth and overshoot are not
  published, the 0.5% slew is a model assumption), and its frequency during the two reference
  periods before the switch, when it has no input;
* that the LUT select gives no runt pulse on the device when it changes while both inputs are low;
* that the ADC clock is coherent with the reference (the walk assumes it; an incoherent clock
  would walk forever);
* holdover while channel 2 is lost. There is no second holdover source, so with the reference and
  channel 2's clock both missing the PLLs run without input until either returns, and the phase
  they hold in that time is the model's.

Resets
------

Each domain's reset is asserted asynchronously and released by three flops of its own clock
(``reset_sync``), two in the ``adc_sclk`` and holdover domains, whose six flip-flops of one
asynchronous clear then fit in one logic tile. The chain is kept three times and voted, and the lock flags that release the core
and control resets are three copies voted, so one upset never resets a domain.

* ``adc_sclk`` of one channel: asserted while the channel's core-side control is not running
  (core reset, clock lost, restart sequence, retrain). It clears training and the FIFO write
  side. The core side sees the write side disarm, drains for 16 cycles and waits, so no word is
  read from a channel in reset. Other channels carry on.
* ``core_clk``: released once PLL A has first locked after ``rst_n``. It clears the capture
  control of every channel (which then holds every ``adc_sclk`` domain in reset and restarts the
  edge clocks), the FIFO read sides and the mark toggle, with ``x_ok`` low. A later loss of
  LOCK is only reported, because a core reset would lose the triplicated schedule.
* ``ctrl_clk``: released once PLL B has first locked. Nothing of this unit runs in it.
* Holdover domain: reset by ``rst_n`` and while channel 2's clock is lost, and selects the
  reference. Its reset is released by channel 2's clock (Holdover).

After any of these resets a channel gives its first good sample after training and one FIFO
start, never in the first cycle after the reset ends.

Simulation models
-----------------

The models in ``rtl/sim`` are written from the documented behaviour of the primitives and are
read by yosys only as black boxes. What each one assumes:

.. list-table::
   :header-rows: 1

   * - Model
     - Assumes
   * - IDDRX2F
     - Bits are taken on both ECLK edges. On each SCLK rising edge Q0..Q3 take the four bits
       ending with the ECLK edge that coincides with it, Q0 first in time. Each rising ALIGNWD
       (sampled on SCLK) moves the boundary one bit earlier, four slips return to the start.
       RST clears the slip count and the outputs.
   * - ODDRX2F
     - D0..D3 are taken on the SCLK rising edge and go out D0 first on successive ECLK edges. The
       first ECLK rising edge after RST falls (after the ECLK restarts, if it was stopped) loads a
       word and every second one after it, whatever SCLK does, so the word phase holds until the
       next reset.
   * - DELAYF
     - 25 ps a tap, 128 taps, no fixed insertion delay. LOADN low returns to DEL_VALUE, a MOVE
       rising edge steps one tap, up for DIRECTION 0, down for 1. CFLAG at the end of the range.
       Transport delay.
   * - ECLKSYNCB
     - STOP is taken on the falling ECLKI edge and holds the output low, so a stop or restart cuts
       no pulse short.
   * - CLKDIVF
     - DIV 2.0 only. Output rises on the first CLKI edge after RST falls. A rising ALIGNWD
       (sampled on CLKI) holds the output for one extra CLKI period.
   * - EHXPLLL
     - Outputs are phase locked to CLKI with the feedback output (FEEDBK_PATH) aligned to it.
       Output phase is CPHASE + FPHASE/8 VCO periods. Acquisition after three input edges, LOCK
       after 32 PFD edges within 100 ps, dropped on an error above a quarter period or a missing
       input. A phase error is corrected at most 0.5% of the period per PFD edge; the input
       period estimate moves at most 10 ppm per edge. Without input the frequency is held.
       Dynamic phase shift, STDBY and the clock enables are not modelled.
   * - ECLKBRIDGECS
     - SEL low passes CLK0 and SEL high CLK1, with no delay.

Verification
------------

``make unit-capture`` runs four channels with the clocking in Verilator. Each ADC is an
``adc_lvds_source`` tied to the reference time, and every good sample is compared with the
sample the specification puts at its tick. The run covers a start, six phase steps (the full target
all 34 steps of 0.25 ns, each channel at a different phase), a restart of channel 1 at each of
the 12 tick residues (training ended on all 12), a stopped ADC clock and its return, an FCO
error, and a 20 us reference loss with holdover. After the start it upsets, one at a time, every
copy of every bit of the control that can stop a channel or reset a domain: the clock-status
synchronizers, the core, holdover and control reset chains and lock flags, and of a channel the
restart state, failure synchronizer, alignment pins, failure flag and ADC reset chain, with the
hold channel's loss flag, the realignment state and the core phase state (210 upsets, channels
taken in turn). Each falls in the tick after an alive toggle, ADC-side ones on a falling
``adc_sclk`` edge, and all four channels must keep running and give at least 598 of the next 600
samples while the control reset stays low. ``make unit-upsets-old`` applies the same upsets to the
single flip-flops of the RTL of commit d2dbdc2. That RTL has no hold channel loss flag and no
realignment state, so its third holdover reset stage is upset in place of the flag, and its build
leaves out the FIFO upsets and the drift follower's edge steps. There 28 of the 52 upsets disturb:
both unsettled stages, every reset chain bit and both lock flags, the three state bits, the top bit
of the quiet count, the ECLK stop, CLKDIVF reset and gearbox reset, both failure stages, the
failure flag and both align pulses. The delay load upset passes there too: the model returns the lanes to tap 0, and
at the phase of that channel the samples stay good. ``make unit-faults`` upsets each copy of the
channel's own clock-status register in ``bf_chan`` and requires the FIFO hold to stay low, which the
single register of the earlier RTL raises for one tick.

A second run of the same binary (``+fifo_upsets_only``, part of ``make unit-capture``) upsets every
copy of every bit of the holdover state (41 bits, the core phase sample included) and of the FIFO
control of a channel (99 bits, channels taken in turn), 420 upsets in all. Core-side bits are upset in the cycle that carries
them into a mark, where the fill test and the toggle act, a stored lap copy in the entry read
next, ADC-side bits a quarter period after a falling ``adc_sclk`` edge, and the three output bits
of the edge synchronizer in the cycle where the write side sees the starting mark of a restart. Every channel must keep running, give at
least 598 of the next 600 samples, each at its index, and never raise ``fill_error``.
``make unit-upsets-old-fifo`` inverts the single flip-flops of the RTL of commit 380fd30 instead,
and 38 of the 136 upsets disturb a channel there: 11 of 19 in the core state (the read pointer bits
move every later sample), 9 of 11 in the fill and stale test, 8 of 12 in the synchronizers, 3 of 14
mark samples, 2 of 40 in the write side and step crossing (the word delay), all 3 edge synchronizer
bits at a start and 2 of 37 in the holdover state. After a disturbing upset all channels restart
before the next one, and the holdover comes last, because an upset select on single flip-flops
leaves ``core_clk`` moved against the ADCs and every later restart would take another word.

Two cases cover the holdover channel. The main run ends with ADC 2 stopped in holdover and the
reference returned in phase before it. From 1 us after channel 2 is declared lost, ``holdover``
must be low and the PLL input must equal ``ref_clk`` at every midpoint between reference edges.
PLL A must lock within 20 us of the return, and channels 0, 1 and 3 must run and give their samples
before ADC 2 comes back, with their index left unchecked. A third run (``+hold_late``, part of
``make unit-capture``) starts without ADC 2's clock and starts it once the other channels run.
Channels 0, 1 and 3 must give every sample without a stop, ``clk_unsettled`` must stay low, and a
20 us reference loss follows. On the RTL of e7eb36a the first case keeps ``holdover`` high and the
input on the stopped holdover clock, and PLL A does not lock, while in the second
``clk_unsettled`` is high for 378 ticks and channels 0, 1 and 3 stop once.

A fourth run (``+hold_realign``, part of ``make unit-capture``) changes the PLL input while
channel 2 is lost. Channels 0, 1 and 3 must come back by themselves within 20 us of the lock, with
no phase warning and, with the reference back in phase, at their index. Four cases are run: the
reference back in phase, the reference back half a period late, ADC 2 back while the reference is
still missing (the holdover clock must then come within one ADC period of the phase that the PLL
held), and ADC 2 lost as the walk starts. After each case the tick is taken again from the
reference time, and all channels are retrained and checked at their index. On the RTL of 1ecd075,
which held no channel after the holdover reset, all four fail. On that of d710e93 the third fails,
with ``core_clk`` moved 41.67 ns, because the divider restarted from its reset count.

A drift step moves the four channels by -8, 8, -7 and 4 ns at 400 ppm, so two of them leave the phase window, restarts them through FCO errors
without a ``MARK_EDGE`` write, and drives them back at 10,000 ppm and restarts them again. No
channel may stop while it drifts, each must take at least one edge step, and every good sample is
checked against its index throughout. ``make unit-capture-range`` (``+follow_range``) instead
drifts each channel from 16 start phases (0.25 to 7.75 ns) at 1,000 ppm in both directions until
the fill check stops it, and fails unless every stop comes within 0.2 ns past the end of the
followed range. The stops came at -17.76 and 15.76 ns for ``MARK_EDGE`` 5 and at -9.46 and
24.06 ns for 2 and 3, one mark period of drift (0.1 ns) beyond the limits in the table under
Following a drift, with no index error (runs/capture-drift-follow.md).

At the top level, ``drift`` and ``drift_long`` run the whole slice against the model with all
four phases drifting, in ``drift_long`` at 20 ppm by 8.8 ns, and ``drift_restart`` adds FCO errors
on two channels after they have changed edge, so both restart on the followed edge. The model
refuses a case whose drift comes within 1 ns of the followed range. ``make r1-sweep`` runs the
whole slice against the model at 34 phase points, retraining one channel at all 12 training-end
residues in each, checks every capture sample against its index and fails when a lost sample falls
in a window's or a transmit gate's decimator span, and ``r1_host_retrain`` restarts a channel over
SPI (runs/top-r1-sweep.md).

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make unit-capture``
     - pass, 210 control upsets and the drift step (2, 2, 1 and 1 edge steps out and back), 0 index
       errors, core_clk period 8.291 to 8.375 ns
   * - ``make unit-upsets-old`` (capture part, RTL of d2dbdc2)
     - fails as it must, 28 of 52 upsets stop a channel or reset a domain
   * - ``make unit-capture``, ``+fifo_upsets_only``
     - pass, 420 FIFO and holdover upsets, none disturbs a channel
   * - ``make unit-capture``, ADC 2 stopped in holdover
     - pass; on the RTL of e7eb36a it fails as it must, ``holdover`` stays high, the PLL input
       differs from ``ref_clk`` at 300 samples and PLL A is not locked 20 us after the return
   * - ``make unit-capture``, ``+hold_late``
     - pass, channels 0, 1 and 3 give all 2,436 samples while channel 2 comes up; on the RTL of
       e7eb36a it fails as it must, ``clk_unsettled`` high for 378 ticks and channels 0, 1 and 3
       stop once
   * - ``make unit-capture``, ``+hold_realign``
     - pass, four cases, ``core_clk`` 0.00 ns from its held phase with ADC 2 back in holdover; on the
       RTL of 1ecd075 every sample of channels 0, 1 and 3 is one index off with the reference back in
       phase, and channels 0, 1 and 3 stay stopped with it back half a period late and with ADC 2 lost
       as the walk starts; on that of d710e93 ``core_clk`` moves 41.67 ns with ADC 2 back in holdover
   * - ``make unit-upsets-old-fifo`` (capture part, RTL of 380fd30)
     - fails as it must, 38 of 136 upsets stop, restart or shift a channel
   * - ``make unit-capture-full``
     - pass, 34 phase steps, the control upsets and the drift step
   * - ``make unit-capture-icarus``
     - pass, the short run with the control upsets in Icarus, about 8 minutes
   * - rule skewed by one quarter (``+skew_rule=1``)
     - fails, phase warnings on the channels that started near a boundary
   * - rule skewed by two quarters (``+skew_rule=2``)
     - fails, samples one index off
   * - follower disabled, count not moved with a switch, or restart on the register
     - each fails the drift step (stops, index errors), run on copies of ``chan_fifo`` with the
       defect planted. With the follower disabled ``make unit-capture-range`` fails at all 32
       stops, 4 to 12 ns short of the range
   * - ``make unit-capture-range``
     - pass, 32 stops, 380 us simulated in 6 s
   * - ``make sim-top CASE=drift_long``
     - pass, 2,215 link words; on the RTL before the follower it fails at link word 12
   * - ``make ooc-capture`` (one channel)
     - with the triplicated control alone, seed 1: adc_sclk 175.5 MHz, core_clk 167.3 MHz, 440 LUT4,
       94 CCU2C, 476 FF. With the drift follower alone, seeds 1 and 2: adc_sclk 172.5 and 178.8 MHz,
       core_clk 167.5 and 168.5 MHz, 455 LUT4, 102 CCU2C, 477 FF, 801 packed LUT positions. Before
       both, seed 1: 168.5 and 211 MHz, 386 LUT4, 109 CCU2C, 406 FF, 746 LUT positions. Against
       160 MHz. With the voted FIFO control, seed 1: adc_sclk 173.4 MHz, core_clk 161.3 MHz, 582
       LUT4, 100 CCU2C, 738 FF, 5 TRELLIS_DPR16X4 (on the RTL of 380fd30 the same run gave 187.9 and
       170.1 MHz, 500 LUT4, 102 CCU2C, 547 FF, 4 TRELLIS_DPR16X4). The holdover is not in this
       block.

Not checked: the ``adc_sclk`` to ``core_clk`` crossings (synchronized, the FIFO memory read relies on
the entry being written at least six cycles earlier), the clocking block in place and route, and K on
silicon. The follower was run
only with the simulation models, whose flip-flops have no setup or hold window, so the T/4 - r margin of
a drift at the stated rate is not checked against the device. No test stops a channel at the end of the
followed range at the top level.
