Whole-slice model
=================

The slice model runs a scenario through the unit models in the order the hardware does and writes the
files that the top-level testbench plays and compares. The host port and register file
(``host.py``) answer every SPI frame, the sequencer (``sequencer.py``) turns the register effects into
pulses, events, line descriptors and TRM pin states, each channel runs through the DDC (``ddc.py``),
calibration (``calib.py``) and aligner (``aligner.py``), and the framer (``framer.py``) assembles the
link words. Each line is computed from its own pulse's banks, taken from a snapshot of the register
banks at the pulse's allocation, so a commit with pulses in flight needs no special case.

The model is run as ``PYTHONPATH=model python3 -m bfmodel run tests/cases/<case>.yaml --out
build/cases/<case>``. It exits non-zero on any error in the scenario, and on any scenario whose
outcome the model cannot determine.

Time
----

A tick is one ``core_clk`` cycle and the value of the time counter in that cycle. The reference edges
of the testbench fall on ticks 0, 12, 24 and so on. The power-up core reset ends on tick
``run.reset_end`` (0 unless set), the first cycle out of reset, and the counter reads 0 up to that
tick. ADC sample n is the sample whose frame starts at the pins at tick n
plus the channel's phase. The counter equals the tick except after a step that
``expected_time.txt`` lists (a host load, a 1PPS correction, a holdover repair or a core reset).

Scenario format
---------------

A scenario is a YAML mapping. Every key is checked, and an unknown key, register, table, stimulus or
fault is an error that names its place in the file.

.. list-table::
   :header-rows: 1

   * - Key
     - Content
   * - ``run``
     - ``ticks`` (end of traffic, the schedule is stopped here), ``start`` (epoch tick, even),
       ``count`` and ``index`` (epoch pulse count and PRI index), ``setup`` (first host frame, 2000),
       ``readout`` (telemetry read after the last line, on), ``preload_registers`` (on),
       ``reset_end`` (tick on which the power-up core reset ends, 0 or 7 to 11)
   * - ``config``
     - ``registers`` by name, a list for per-channel registers or one value for all channels, and
       ``tables`` (``PRI``, ``HB``, ``FRAC``, ``REPLICA``, ``WEIGHT``)
   * - ``commits``
     - list of ``at_tick``, ``count`` (K), ``transition``, ``registers`` and ``tables`` that change,
       ``expect`` (accepted, refused or late) and ``status_read``
   * - ``host``
     - list of ``at_tick``, ``op`` (write, read, nop, time_load), ``name`` and ``channel`` or
       ``addr``, ``value``, ``crc: bad``, ``bits`` (frame length)
   * - ``adc``
     - per channel (or ``all``) a list of components, each valid over samples ``from`` to ``to``
   * - ``phase_ns``, ``drift_ppm``
     - ADC clock phase at time 0 (inside the phase window) and drift of each channel. A case whose
       phase comes within 1 ns of the range the capture follows from its start (capture section,
       Following a drift) up to the end of the run is refused, because the model does not flag the
       samples of the stop that follows
   * - ``faults``
     - ``clock_stop``, ``ref_loss``, ``fco_error``, ``table_upset``, ``reg_upset``, ``echo_upset``,
       ``reset`` (domain core, ctrl or adc0 to adc3, ``from`` and ``to``; a core reset also takes
       ``setup``, the tick of the first host frame after it, and ``start``, the epoch in counter ticks
       after it), ``upset_campaign`` (``from``, ``to``, ``registers`` and ``tables`` 0 or 1, ``slots``
       a mask of the seven slot replicas, ``bank``, ``shards``), ``reload`` (``from`` and ``to`` of
       ``rst_n``, ``setup`` and the ``pps`` tick of the host's restore, ``skew_ps`` of the 1PPS edge).
       A ``clock_stop`` from tick 0 keeps that ADC's clock off from power-up
   * - ``pps``, ``telemetry``
     - 1PPS ticks, and the registers read at the end
   * - ``description``, ``ci``
     - free text, and whether CI runs the case at the top level
   * - ``plusargs``
     - options of the top-level testbench for ``make sim-top``, each ``+name`` or ``+name=value``.
       The model writes them to ``plusargs.txt`` and does not use them

A register value is an integer, ``{hz: f}`` for ``FTW`` (of 120 MHz) and ``TONE_FTW`` (of 60 MHz),
or ``{ratio: [p, q]}`` for round(p/q x 2^32). Table generators:

* ``PRI``: a list, or ``{dither: {base, spread, len, seed}}``.
* ``HB`` and ``FRAC``: ``default`` (the committed designs) or explicit coefficients.
* ``REPLICA``: ``{chirp: {bw_hz, len, amp}}``, a list of ``[I, Q]``, ``zeros`` or ``{constant: [I, Q]}``.
* ``WEIGHT``: ``uniform`` (1.0), ``{phase_ramp: {cycles, amp}}``, ``{constant: [I, Q]}`` or a list.

Stimulus components, in LSB of the 12-bit converter with 1.0 FS = 2048 LSB:

* ``tone {f_hz, amp_fs, phase}``: a real tone at the converter's sample rate (aliases included).
* ``chirp {f_hz, bw_hz, len, amp_fs, at}``: a linear chirp of ``len`` 60 MSPS samples, at every
  transmit (``at: tx``) or at the given ticks.
* ``txpulse {amp_fs, latency}``: the coupled transmit pulse, the pulse's own replica interpolated to
  120 MSPS and mixed up by its own DDC frequency, during its transmit gate.
* ``caltone {amp_fs, phase, latency, f_hz}``: the calibration tone during the first ``TONE_LEN``
  samples of every window of the channel, by default at the pulse's DDC plus tone frequency, so it is
  coherent with the tone NCO.
* ``noise {sigma_lsb, seed}``: Gaussian noise, seeded per channel.
* ``gain_db``: the receive-chain gain of each pulse in turn. Pulse j's gain applies from 64 ticks
  before its window opens until the next window opens, to every component.

The sum is rounded and clipped to 12 bits.

Configuration and preloads
--------------------------

Tables are written into the RAMs of both banks before the run by a simulation backdoor, because a
1,024-entry table takes about 9.4 ms over the 10 MHz SPI port (72 bits and a 2 us gap a word), far
longer than a CI case may simulate. A half-band or fractional-delay table that holds the default design
in both banks is not written, because the RAM's initial value, the bitstream's, already holds it. With ``preload_registers`` (the default) the banked registers of
the first configuration are also loaded into both banks by backdoor, through the upset hooks of all
three copies of each ``tmr_reg``. The smoke case turns this off, so one case sets every register over
SPI. Live registers, the epoch and every commit always go over SPI.

The model places its own frames 1,200 ticks apart. Setup is a ``COMMIT`` (taken at once while the
schedule is stopped, and needed because ``START`` requires an accepted commit), the live registers, the
epoch, ``CTRL`` and ``START``. A commit writes the inactive bank of each group that changes until the
bank holds the new configuration, then ``COMMIT_COUNT``, ``TRANSITION`` and ``COMMIT``, and reads
``COMMIT_STATUS`` eight frames later. The model counts on the refill of released banks, so after a commit
the inactive bank of each toggled group holds the active registers, and the next commit writes only the
registers that change. A setup or commit write that is refused, because the old bank is still in use or
in its refill, makes the scenario invalid. A table that changes at a commit is preloaded into the bank that
will become active, and one host write of its first word (with the same data) marks its group dirty.
Each bank of a table therefore holds one content per run, and a scenario that needs a third content
is refused. At ``run.ticks`` the model clears ``CTRL.RUN``, waits until the last trailer is due, and
reads the ``telemetry`` registers.

Reload
------

A ``reload`` fault is run three times. The first run stops at the reload, the second starts from power-up
with the time counter held in reset until the reset ends, and the third has no reload. In the second run the host
places a time load at ``setup`` with the tick of the mark that the ``pps`` edge belongs to, then sets up
the last committed configuration with the epoch that the first run recorded, so after the load the
counter equals the tick. Link words, TRM pins, ADC samples and host frames are taken from the first run
before the reload and from the second after it. The model refuses a reload that cuts a line's samples
on the link, has a host frame from 2,870 ticks before it until its own time-load frames end, leaves a
commit pending, or lets a pulse of the third run fall between the ``START`` frame and the end of the catch-up
and the allocation lead. The third run gives ``reload_reference.txt``. Echo-buffer upsets may come with
a reload, and the aligner takes them in every run. A reference loss may come after the reload once the
``START`` of the restore has reached the core, and the first run does not see it.

A reset that ends off a reference edge leaves the mark on another phase until the first reference
edge realigns it. The reference is high for the first 6 ticks of its period, and whether the
synchronizer takes that level as an edge when the reset ends there depends on where the reset falls
against the clock. The model therefore takes a power-up reset or a reload that ends on a reference
edge or 7 to 11 ticks after one. After a reset that does not end on tick 0 the counter lags the tick,
so the host must load the time at a 1PPS before the first pulse, and the model refuses a pulse whose
counter differs from its tick.

Netlist runs
------------

The synthesized netlist has no RAM arrays or register copies to load, so ``make sim-netlist`` writes
the same preload files into the rows of the DP16KD cells that hold each table
(``scripts/netlist_preload.py``, which finds the cells from their read-data and address nets), and the
DP16KD model loads them at time 0, as a bitstream would. ``MARK_EDGE`` is forced on each channel's
input port. A case on the netlist therefore takes no register preload, reset, upset, walk or restart,
and a host read of ``MARK_EDGE`` returns its reset value there.

Host frame timing
-----------------

A frame takes 870 ticks, and its request reaches the core between 880 and 1,000 ticks after the frame
starts. The model runs the sequencer with both crossing times and refuses a scenario whose pulses,
banks or commit outcomes differ between them, so the expected files never depend on the crossing.
Frames closer than 1,110 ticks are refused.

Around a reset the model refuses a scenario whose outcome it cannot tell:

- A ``ctrl_clk`` reset from F to R. A frame that starts in [F, R + 2] is not taken: it reads as all
  ones and has no effect, and the next frame carries the reset answer (status 0xA0, zero address and
  data). A frame whose answer can still be in flight at F (it starts less than 1,000 ticks before F),
  or that starts 3 to 7 ticks after R, is refused.
- A core reset from F to R. The port decides on a frame 870 to 880 ticks after it starts and refuses it
  while it sees the core not ready, and the core's ready level reaches ``ctrl_clk`` within 8 ticks. A
  frame decided between F + 8 and R + 16 is answered with status 0xA5 and has no effect. A frame whose
  effect lies wholly before F or whose decision lies at R + 24 or later is served as usual, and any
  other frame is refused. The first frame after the reset (``setup``) must start at R - 846 or later.

The model makes each refill at once at its start and keeps the group closed for the refill time of the
interface document. The RTL starts a refill some ticks away from the model (4 ticks later after the setup
commit of ``smoke`` and 12 ticks earlier after the releases of ``refill_partial``) and waits while a host
request is decoded. A scenario is refused when a frame that reaches a group (a banked register or
table) can cross within 40 ticks of that group's refill, unless it is a write that falls well inside
it. The ``REFILL`` field of a ``COMMIT_STATUS`` read that can cross within 40 ticks of a ``REFILL``
change is not compared.

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``adc<c>.hex``
     - one 12-bit sample a line (3 hex digits) from sample 0, for ``adc_lvds_source`` with
       ``HEX_FIRST`` 0
   * - ``spi.txt``
     - ``tick mosi expected_miso mask [bits]``, 18 hex digits each, the format of ``tb/spi_host.sv``.
       A frame shorter than 72 bits clocks out only the first ``bits`` bits of its answer, and the
       mask clears the rest.
   * - ``events.txt``
     - ``tick event args``: ``run <ticks>``, ``adc <c> <first> <count> <phase_ns> <drift_ppm>``,
       ``reset_end <tick>`` (first), ``preload <table> <c> <file> <words>``, ``preload_regs <file>``, ``pps``,
       ``clock_stop <c> <to>``, ``ref_loss <to>``,
       ``fco_error <c>`` (at its sample index), ``table_upset <table> <c> <bank> <addr> <bit>`` (table
       ``SLOT`` names the slot table, with the replica in the channel field: 0 transmit, 1 to 4 the
       receive windows of channels 0 to 3, 5 line time, 6 line rest),
       ``reg_upset <path> <copy> <index>``, ``echo_upset <c> <u> <bit>``, ``reset <domain> <to>``,
       ``upset_campaign <to> <parts> <bank> <shards>`` (parts bit 0 registers, bit 1 tables, bits 8:2
       the slot replicas, not used by the model), ``reload <to>`` (followed by the preloads of the
       reload), ``pps_skew <tick> <ps>`` (a tick ahead of the edge), ``end``
   * - ``preload_<table><c>.hex``
     - SECDED code words over the table's port address space, bank bit on top
   * - ``preload_regs.txt``
     - ``addr name channel index value`` of every banked register loaded into both banks by backdoor
   * - ``expected_link.txt``
     - every non-idle link word in order, ``word mask`` with 10 hex digits each
   * - ``expected_tlm.txt``
     - ``addr value mask`` of the readout, the same reads as the last frames of ``spi.txt``
   * - ``expected_trm.txt``
     - ``tick value mask``, value ``{tx_gate[3:0], rx_gate[3:0], cal_en[3:0], atten[19:0]}`` from
       that tick until the next line
   * - ``expected_time.txt``
     - ``tick counter`` (counter in 16 hex digits) at every tick where the time counter does not
       count by one (1PPS correction, holdover repair, host load, core reset, the power-up reset when it
       ends after tick 0). The testbench requires the counter to equal the tick plus the offset of the
       last step at or before that tick, from tick 17 on.
   * - ``lines.txt``
     - pulse count, slot, bank vector, time tag and length of each line, for the log
   * - ``reload_<table><c>.hex``, ``reload_regs.txt``
     - the host's tables and banked registers after a reload, as the preloads
   * - ``reload_reference.txt``
     - ``start`` tick of the ``START`` frame after a reload, then from the run without the reload
       ``tx <tick>`` of each transmit gate rise, ``rx <c> <sample>`` of each window start and
       ``line <count> <time tag>`` of each line, from that tick on

Compare masks
-------------

Every bit is compared unless it is listed here. A parity bit is compared only when every bit it covers
is.

* MISO of a read of a value or event register during traffic (``STATUS``, ``PHASE_MON``, ``FIFO_FILL``,
  ``CAL_*``, error counts), of ``TIME_NOW``, ``PPS_LATCH``, ``ECC_*``, ``SCRUB_PASSES``, ``FLAGS``,
  ``HOST_STATUS`` and ``BANKS_IN_USE``: the data field and CRC. These change within the crossing time.
  The counts and ``STATUS`` fields of the section Event counters and status are compared where the
  model knows them.
* MISO of a ``COMMIT_STATUS`` read during traffic: the state field.
* Readout: registers that the model cannot compute (everything but bank state, commit state, epoch,
  pulse count, host errors, the ``CAL_*`` results of the last window and the counts and fields of the
  section Event counters and status) are masked.
* The ``atten`` field of the TRM pins outside the channel's windows, because the sequencer loads it
  when it presents the window's event, at a time no requirement fixes.
* Words that depend on fault timing the model does not follow. Around a clock stop, an ADC-domain
  reset, an FCO error and each reference switch, the capture section bounds which samples are lost
  but not exactly where a restart ends. The model therefore runs the channels, the sum and the
  framer twice, with the fewest and with the most samples flagged (table below), and leaves out
  every sample word and every trailer result word that differs between the two runs. In T0 and T1
  only the differing bits are left out, because each of these flags can only be raised by more
  flagged samples, and a channel's tone-low bit is left out with its result words. A header word,
  a word count or a word type that differs makes the scenario an error, as does a readout value.

.. list-table::
   :header-rows: 1

   * - Fault
     - Fewest samples flagged
     - Most samples flagged
   * - clock stop from F to R
     - F to R, lost level from F + 64 to R
     - F - 8 to R + 4,096, lost level from F to R + 4,096
   * - ADC-domain reset from F to R
     - F to R + 64, no lost level
     - F - 8 to R + 4,096, lost level from F to R + 4,096
   * - FCO error at sample n
     - n
     - n to n + 4,096
   * - switch to holdover, S = last reference edge + 32
     - every channel from S + 8 to S + 480
     - every channel from S - 8 to S + 480 + 4,096
   * - switch back, S = first returning edge + 196
     - every channel from S + 8 to S + 480
     - every channel from S - 8 to S + W + 480 + 4,096, W = 36 (8 x 480 if ADC 2 drifts)

The lost levels are moved by ``LAT_ALIGN`` to the framer input. The switch ticks come from the
holdover rules of the capture section: two periods without an edge and the next divider count 8
after a loss, and after the return sixteen good periods before the walk, two aligned edges and
480 cycles of settling after the switch back. A reference loss shorter than 100 ticks, or one
during a clock stop of ADC 2, is refused.

Event counters and status
-------------------------

The event counters (``FCO_ERRORS`` to ``REF_LOSSES``), both fields of ``ECC_SINGLE`` and ``ECC_DOUBLE``,
``FLAGS``, and the ``REF_LOST``, ``CHAN_LOST``, ``CHAN_ALIGNED`` and sticky fields of ``STATUS`` are
compared in host reads during traffic and in the readout wherever the model knows them. Every count starts at zero at the end
of the last core reset or reload, and the reset is no event of its own: the capture leaves it with
``lost`` set and the time counter with the reference lost, and neither is a loss. A fault is counted
within these ticks:

* a reference loss, the 16 ticks after the sequencer raises its reference-lost level;
* a clock stop longer than 64 ticks from F, ticks F to F + 80;
* an FCO error at sample n, ticks n to n + 64.

A read is compared when none of these spans meets the ticks in which its request can reach the core
(880 to 1,000 after the frame starts). A count is left out after a fault whose count the model cannot
tell: a clock stop of 64 ticks or less or one that covers the reset (clock losses), an ADC-domain
reset of the channel (clock losses, FCO and FIFO errors), a clock stop of the channel (FCO and FIFO
errors), a drift of the channel (clock losses, FCO and FIFO errors), an echo-buffer upset (parity
errors), a trailer that shows a blanked sample or a line-buffer overflow (interlock blanks and
overflows), and any register or table upset (every count). Without such a fault, parity errors, FIFO
errors, interlock blanks, line-buffer overflows and both ECC counts are zero.

In ``STATUS`` a channel is lost, and not aligned, from 64 ticks after its clock stops until the clock
returns. Otherwise it is aligned and not lost, except where a restart may be under way and the bits
are not compared: up to 4,096 ticks after the reset, a clock stop or an ADC-domain reset (both bits),
and after an FCO error, a ``RETRAIN`` write or a reference switch (the aligned bit). A drift of the
channel leaves both bits out. ``REF_LOST`` follows the sequencer's level and is not compared within
16 ticks of a change or 64 ticks of the reset.

The sticky bits ``OVERRUN``, ``START_REFUSED``, ``INTERLOCK``, ``PPS_MISS`` and ``MARK_SLIP`` follow
the sequencer model from zero at the reset (a skipped allocation, a refused start, a receive window
during a transmit gate, a missing 1PPS and a reference edge off the mark with the reference present),
with the same 16 and 64 ticks left out. ``SEQ_ECC_SINGLE`` and ``SEQ_ECC_DOUBLE`` read zero. ``FLAGS``
reads zero wherever ``ECC_DOUBLE`` is known, because only a double error sets its bit. Any register
or table upset leaves the sticky bits and ``FLAGS`` out.

Decisions and stand-ins
-----------------------

* ``TONE_REF_I`` and ``TONE_REF_Q`` reach the calibration unit as ``{I[15:0], Q[15:0]}``.
* The correction of a line reaches the aligner 128 ticks after the last tone sample, and the replica
  trailer words reach the framer 40 ticks after the transmit gate ends. Only their order matters.
* The framer's level inputs: reference lost and time unconfirmed come from the sequencer as they are,
  and the framer model delays them as the RTL does. The lost bit of a channel follows the bounds
  above, and the FCO bit of a channel is high for the two ticks in which the flagged sample's
  composite position reaches the framer (tick 2u + ``LAT_ALIGN`` + 12), so it lands in that sample's
  own line. The aligner raises ``F_PARITY`` and ``F_BLANK`` per sample.
* Capture stand-in: the flagged samples of the bounds above are zero, and any DDC output whose span
  holds a flagged input is flagged.
* Weighted-sum stand-in: weights at 2^14 = 1.0, index ``min((u - U_start) >> WEIGHT_STEP, 1023)``,
  complex products summed at full width, then rounded by ``2^(13 + SUM_SHIFT)`` and saturated to 16
  bits.
* A core reset from F to R is modelled as the end of one run and the start of another. The run before
  it is the scenario up to F. The run after it is the scenario from power-up with its ticks counted from
  R (the time counter restarts there), its setup at ``setup`` - R and its epoch at ``start``, on the ADC
  samples from tick R on. The testbench loads the preloaded registers and ``MARK_EDGE`` again in the
  first cycle after the reset, as at power-up, in place of the host writes that would restore them.
  The link carries the words of the first run that left before F - 8, and a link word between F - 8
  and F, or a line's samples cut by the reset, makes the scenario an error. Both runs' frames pass one
  host port whose register file is reset at F, and the model checks that the core sees the same
  requests as in each run alone. The TRM pins are low and compared from F + 1 until the first state of
  the second run, and the counter reads 0 from F to R. R must be a multiple of 12, and a scenario with
  a core reset takes no other fault, commit, drift, 1PPS or time load.

Double precision
----------------

``slice.simulate(scenario, double=True)`` also runs each unit's float64 twin on the same 12-bit
samples (exact NCO phase, unrounded filters, float correction and sum), and gives each line's composite
and each channel's aligned samples in double precision next to the bit-exact ones.

Figures
-------

Each figure script prints its table and exits non-zero when its bound is missed.

.. list-table::
   :header-rows: 1

   * - Command
     - Check
   * - ``scripts/fig_sinad_chain.py``
     - sine-fit SINAD of composite and channel within 0.5 dB of double precision, including NCO word
       13/48 x 2^32 with a 0.9 FS tone 7.31 MHz above it
   * - ``python3 -m bfmodel.figures.gain``
     - calibrated pulse power within 0.2 dB over 20 pulses, gain stepped between 1 and 20 dB
   * - ``python3 -m bfmodel.figures.ripple``
     - ripple within 0.1 dB over +-20 MHz, decimator alone and with each of the 32 delay sets
   * - ``scripts/fig_commit.py``
     - every line around a commit with four pulses in flight equals the same pulse's line in a
       single-configuration run, and carries the right bank vector
   * - ``scripts/fig_stagger.py``
     - channel 3's window 12,000 samples after channel 0's, every tone result in its own line

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - CI
     - Content
   * - ``smoke``
     - yes
     - one channel with a tone, two pulses, every register set over SPI
   * - ``pulses_in_flight``
     - yes
     - dithered PRF (8 entries), four pulses in flight, four channels with own delays and weights
   * - ``commit``
     - yes
     - commit at pulse 8 changing NCO word, half-band filter, tone and replica with four in flight, a
       refused write to the draining bank and an accepted one after it
   * - ``host_stalls_badcrc``
     - yes
     - bad CRC, short frame, nop, unknown address and reads at irregular spacing during lines
   * - ``fco_error``
     - yes
     - an inverted FCO frame inside channel 1's window
   * - ``resets``
     - yes
     - ``ctrl_clk`` reset with a frame inside it and one in the first ``ctrl_clk`` cycle after it
       (neither taken), an ADC 1 domain reset inside that channel's window with a read in the first
       tick after it, and a second ``ctrl_clk`` reset with a frame 8 ticks after it (served)
   * - ``resets_core``
     - yes
     - core reset inside pulse 2's windows with a write refused during it, the setup frames from the
       first frame certain to be served, and three lines after the restart
   * - ``loss_counts``
     - yes
     - every event counter, both ECC counts and ``STATUS`` read from 100 us after the power-up reset
       (all zero), then a 20 us reference loss, after which ``REF_LOSSES`` reads 1 and the clock loss,
       FCO and FIFO counters 0
   * - ``loss_counts_reset``
     - yes
     - the same after ``rst_n`` falls for 4 us inside pulse 3's windows, with pulse 2's line still in
       the echo buffer, and the host's restore at a 1PPS
   * - ``reset_sticky``
     - yes
     - the power-up reset and a 2 us ``rst_n`` pulse inside pulse 7's windows each end 8 ticks after
       a reference edge, so the first edge after each finds the mark on another phase. From 100 us
       after each, ``STATUS`` shows no sticky bit, and ``FLAGS``, every event counter and both ECC
       counts read zero
   * - ``resets_adc``
     - no
     - each ADC domain reset alone inside its channel's window, four channels in every line, a read in
       the first tick after each reset
   * - ``drift``
     - yes
     - four ADC clocks drifting by up to 5 ppm, which over the 440 us from time 0 to the end of the
       run moves a phase by at most 2.2 ns and keeps each inside the MARK_EDGE band it starts in
   * - ``drift_long``
     - yes
     - the same at 10 and 20 ppm (4.4 and 8.8 ns), which takes every channel out of its band and
       channels 0 and 1 out of the phase window, so the capture must follow each to the other edge
   * - ``drift_restart``
     - yes
     - ``drift_long`` with FCO errors on channels 0 and 1 at sample 15,000, after both have moved to
       another ``MARK_EDGE`` setting, so each must restart on its followed edge
   * - ``stagger``
     - no
     - channel 3 12,000 samples after channel 0, gain stepped every pulse
   * - ``ref_drop``
     - no
     - the reference stops for 1 ms from inside pulse 2's windows, so lines 2 to 32 carry T1 bit 0,
       and the samples held for clock settling after each switch carry the sample flag
   * - ``adc2_stop``
     - no
     - ADC 2's clock stops for 100 ticks inside pulse 2's windows; that line alone has lost = 0x4, and
       its samples before the stop and while the clock is stopped are compared
   * - ``adc2_absent``
     - yes
     - ADC 2, the holdover source, sends no clock from power-up, and the host sets ``MARK_EDGE``,
       retrains each channel, loads the time counter at a 1PPS and writes every banked group over SPI;
       channels 0, 1 and 3 are compared word for word, ``STATUS`` shows channel 2 lost and the others
       aligned, and every line has lost = 0x4
   * - ``adc1_absent``
     - yes
     - the same with ADC 1 absent and ADC 2 running
   * - ``adc2_late``
     - yes
     - ADC 2 absent from power-up as in ``adc2_absent``, with its clock starting at tick 61800 between
       the windows of pulses 2 and 3. Channel 2 restarts with no host step. Channels 0, 1 and 3 stay
       aligned in every ``STATUS`` read, keep every capture sample on its index and never stop after
       their setup retrain. The selected channel 1 is compared word for word, and the composite from
       4,096 ticks after the start
   * - ``adc2_late_window``
     - yes
     - the same with the clock starting at tick 62450 inside pulse 3's windows and channel 3 selected
   * - ``phase_sweep``
     - no
     - base case of ``make r1-sweep``: seven lines with a chirp in every window, one channel
       retrained at all 12 training-end residues, 34 phase points of 0.25 ns
   * - ``r1_boundaries``
     - yes
     - phases 1.0, 1.25, 5.0 and 5.25 ns, ADC 2 retrained at all 12 residues
   * - ``r1_window_ends``
     - yes
     - phases 0.0, 3.0, 7.25 and 8.25 ns, ADC 0 retrained at all 12 residues
   * - ``upset_tables``
     - yes
     - pulses_in_flight traffic with one upset word in use in the fractional-delay, weight, NCO,
       half-band and slot tables and six triplicated registers; the words must equal those without
       upsets and the error counters must count each repair once
   * - ``upset_readback``
     - yes
     - upsets of PRI, tone NCO and replica words, each repaired once by the scrubber
   * - ``upset_sample``
     - yes
     - upset_walk traffic with every flip-flop of one eighth of the triplicated registers upset one at
       a time, and every bit position of the transmit and receive slot words
   * - ``upset_campaign_bank0``, ``upset_campaign_bank1``
     - no
     - base cases of ``make upset-campaign``: 980,000 ticks with a 24-entry PRI, the second committing
       every banked group to bank 1 at pulse 20, each with every table bit position of its bank and
       half of the triplicated registers upset
   * - ``r1_host_retrain``
     - yes
     - ADC 3 retrained by twelve RETRAIN writes over SPI, on the five residues a 50 MHz host clock
       reaches
   * - ``rates``
     - no
     - base case of ``make sim-rates``: seven lines on four channels with windows of 7,736 samples in a
       PRI of 8,000, the longest the lead rule allows, so the windows of successive pulses are 264
       samples apart
   * - ``time_load_fault_levels``
     - yes
     - a host time load steps the counter over the due ticks of a pending FCO error (channel 1) and
       clock stop (channel 0), a second load puts it back before the first pulse, and the later
       faults must still flag their own lines
