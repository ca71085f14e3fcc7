Output link framer
==================

The framer (``rtl/framer.sv``) takes the composite line and the selected channel from the weighted
sum, one sample position every two core cycles, and sends one 40-bit word per core cycle to the link
gearing (``rtl/link_phy.sv``). Each line goes out as 12 header words, the composite and channel word
of every position, and 31 trailer words. The header carries what is known when the line starts: time
tag, pulse count and window parameters. The trailer carries what is known only after the last sample:
fault flags, blank count and the calibration results of every channel.

Samples are written into the line buffer as they arrive. An output sequencer reads the buffer and
puts the header in front of each line and the trailer behind it, so both go out in the gaps between
lines while the buffer absorbs the backlog. The sequencer releases the line's slot to the sequencer
once the last trailer word has left.

Link capacity
-------------

Ten lanes at 480 Mb/s give 4.8 Gb/s, which is one 40-bit word per 8.33 ns core cycle. Of the 40 bits,
32 are payload, 3.84 Gb/s. Both streams carry 16-bit I and Q at 60 MSPS, so a line needs
2 x 32 bits x 60 MSPS = 3.84 Gb/s. While a line streams the link is full, and there is no room for
header or trailer words until the line ends.

Minimum gap between lines
-------------------------

The output needs 2J + 46 cycles for a line of J positions:

- 12 header words and 31 trailer words (43 cycles);
- one cycle to take the descriptor, one to see the line's last position, one to check that the
  results are complete (3 cycles);
- 2J sample words.

The input delivers the line in 2J cycles followed by 2G cycles of gap, where G is the gap in samples.
The buffer stays bounded only if 2G >= 46, so the framer needs G >= 23 samples. The commit check
enforces G >= 32 (``LINE_GAP``), which leaves 18 cycles a line to drain any backlog. The model shows
the bound exactly: over 40 lines of 200 positions the largest fill is 1 position at G = 23 and grows
by one position a line at G = 22.

Line buffer depth and fill
--------------------------

The buffer holds 4,096 positions of both streams (66 bits: two 32-bit payloads and two flags). In
normal operation the header leaves before the line's first sample and the results are complete when
the last sample arrives, so the fill stays below two positions. The fill grows in two cases:

- A descriptor that arrives after the line's first sample delays the line by 13 cycles, about
  7 positions.
- A trailer that waits for late results holds the output for up to the time-out of 1,024 cycles.
  Each such line leaves the output about 1,000 cycles further behind, and at the minimum gap a line
  recovers only 18 cycles. While the output lags by L cycles, the buffer holds about L/2 positions
  of long lines, so about eight consecutive timed-out lines fill it. The unit test overflows it with
  fourteen lines of 1,000 positions.

A position that arrives while 4,096 are stored is dropped, and its line carries T1 bit 5. Such a line
has fewer sample pairs than the J of its header. Its trailer still follows its last stored position.

The buffer uses 15 EBRs: bits 62:0 in two halves of seven DP16KD at 2,048 x 9 and bits 65:63 in one
DP16KD at 4,096 x 4. We did not build it from PDPW16KD at 512 x 36 because eight of those in depth
need an 8:1 read mux on 66 bits. Our arrangement needs a 2:1 mux and frees the sixteenth EBR for the
trailer store. In LUT RAM the trailer store alone took about 1,100 LUTs.

Link word, header and trailer
-----------------------------

The link word, lane mapping, header and trailer are laid out in the interface document (Output link).

The descriptor carries only the low 32 bits of U_start. The framer extends it to 63 bits with the
time counter at the moment it takes the descriptor, taking the value nearest to now, which is exact
while U_start lies within 2^31 samples of the take.

Fault inputs and flags
----------------------

Two kinds of fault input reach the trailer.

The levels ``ref_lost``, ``time_unconf``, ``ecc_double``, ``chan_lost[3:0]``, ``chan_fco[3:0]`` and
``chan_fifo[3:0]`` are OR-ed over the cycles from the line's first to its last position at the
framer input, and a pulse counts if it falls in that interval. They give T0 lost and fco and T1 bits
0, 1, 3 and 4. The blank events (``fl_set`` bit 5) of all four channels are counted over the same
interval, whatever slot they name, since the sum reports them with the line's own positions.

The channel levels arrive already moved to the positions they concern. ``ref_lost`` and
``time_unconf`` come straight from the sequencer, so the framer delays them by
``LEVEL_DELAY`` = ``LAT_ALIGN`` + 12 = 4,180 cycles, the time from tick 2u to the arrival of
composite position u. T1 bit 0 (bit 1) of a line is therefore set when ``ref_lost``
(``time_unconf``) was high in a cycle from tick 2 U_start to tick 2 U_end - 2, the time span of the
line, and otherwise clear unless the merge below has stretched the level. A channel with a delay D_c
took its samples 2 D_c ticks before their positions, so its part of a line can hold up to 2 D_c ticks of samples from before the span.

Each of the two levels keeps its next two changes with the cycle they are due. ``time_unconf``
falls only at a 1PPS, and ``ref_lost`` changes twice for each dropout of the reference, so two
entries hold every change in flight unless the reference drops out twice within 35 us. A third
change within the delay is merged so that the level stays high longer, never shorter: a rise drops
the pending fall, and a fall replaces both pending changes. A framer reset clears the queues and the delayed
levels. A level that is still high is queued again and reads low for the 4,180 cycles after the
reset. The core reset also clears the sequencer and drops every line in flight, so no line shows it.

The cycle count (``level_clock``, 13 bits) and the queue of each level (delayed level, number of
pending changes and their two due cycles, 29 bits) are ``tmr_reg`` instances (``level_clock_reg`` and
``g_level[b].level_reg``). Every copy loads the next state computed from the vote in every cycle,
because an upset of a single flip-flop could move a change by up to 8,192 cycles, drop it or add one.

Each channel moves its own levels in its wrapper (``rtl/bf_chan.sv``). The wrapper keeps the next
two changes of ``lost`` and the next FCO-flagged sample, each with a count of the cycles until it
falls due. A change of ``lost`` that comes while two are waiting is dropped, unless the older one
falls due in the same tick. An FCO flag that rises while another is waiting is dropped. A flag that
rises in the first of the two ticks in which the previous one holds ``chan_fco`` high keeps it high
until the two ticks of the new one have passed.

The delay is a pipeline latency, so it is counted in core_clk cycles and not read from the time
counter. A change of ``lost`` is moved by ``LAT_ALIGN`` cycles. An FCO flag on sample n, taken in
tick n + 17, is moved by the distance from that tick to the arrival of composite position
n / 2 + ``INT_DELAY``, and only the parity of the tick is read from the counter. While the counter
counts by one, the levels are those of the formulas above. A 1PPS correction, holdover repair or
host load does not hold them back, so every line whose samples are taken after the step gets the
flags of its own samples. A change in flight across a step reaches the framer the step away from
the positions of its samples, which only a line in flight during the step can show.

Each channel keeps two changes of ``lost`` waiting. A third change within ``LAT_ALIGN`` cycles
finds the queue full and is merged as in the framer's own queue: a rise cancels the waiting fall,
so the gap is flagged as lost, and a fall replaces both waiting changes. The late level is therefore
high in every tick where the moved ``lost`` is, and in the merged gaps. The model moves every loss
interval exactly, so model and RTL differ in such a case.

Each count runs to the tick before its change is due, counts down every cycle, and its test for
zero is registered. The ``lost`` counts are 13 bits and the FCO count 14 bits wide, so no path from
the time counter enters a wide compare.

Every register of this logic is a ``tmr_reg`` that loads, each tick, the next state computed from the
voted values of all of them. That is 52 bits a channel: the two edge registers, the valid, level and
count fields of the queue, the due and over tests, the pending flag and both delayed levels. An upset
copy is outvoted and repaired at the next edge, so a single upset cannot move, drop or invent a flag.
``make unit-faults`` runs two channels side by side and upsets one copy of one register in the second,
in a tick where a single flip-flop would change a flag. Each of the 13 cases runs once for each copy,
and the two channels must give the same ``lost_late`` and ``fco_late`` in every tick. The reference
channel must also give the times above: a change of ``lost`` arrives ``LAT_ALIGN`` ticks later, and
the flag of FCO sample n is high for exactly two ticks from tick 2 (n / 2 + ``INT_DELAY``) +
``LAT_ALIGN`` + 12. With single flip-flops all 39 runs change a level. Two more runs drive three
and four changes of ``lost`` within ``LAT_ALIGN`` and require the late level in every tick where the
moved ``lost`` is high, high in the 300-tick gap that each merges and nowhere else. The RTL that
dropped the third change fails both (the level low for 1,131 lost ticks, and high for 731 ticks after
the last fall).

Every other ``fl_set`` bit is OR-ed into the slot named by its channel's ``fl_slot`` at any time until
the slot's last trailer word is read. The bits are those the calibration drives, plus two for the
aligner's per-sample flags:

=====  ===========================================================================
Bit    Meaning
=====  ===========================================================================
0      tone result low (T0 tone low)
1      ECC double error in a channel table (T1 bit 3)
2      correlator used a flagged sample (T1 bit 7)
3      transmit correlation collision (T1 bit 8)
4      echo-buffer parity error (T0 parity)
5      one sample blanked by the interlock, counted into T1 31:16 while the line is open
7:6    ignored
=====  ===========================================================================

A slot's flags and counts are cleared as its last trailer word is read. An event for the slot after
that belongs to the slot's next use.

The sum and the calibration share each channel's flag port, and ``bf_top`` holds a calibration flag
for a tick when it meets a sum flag. The port register (``fl_set``, ``fl_slot``), the held flag and
its slot are one ``tmr_reg`` of 22 bits a channel, and the ECC double-error flag in front of the
framer is a ``tmr_reg`` as well, because a single upset there adds a flag to a line or moves one to
another slot. The top-level case ``upset_control`` upsets one copy of each during a line and
requires every link word to match the model. ``make unit-upsets-old-fifo`` runs it on the RTL of
commit 380fd30 with the single flip-flops inverted instead, against the model of that commit,
because that RTL does not hold the half-band and fractional-delay tables from the bitstream. Without
the upsets all 1,286 link words match there, and with all three upsets, and again with the ECC flag
upset alone, the line's trailer differs at link word 613.

Trailer results
---------------

Each channel writes its results through ``tr_we``, ``tr_slot``, ``tr_word`` and ``tr_data``, one
word a cycle at most. The writes of each channel queue in a 16-entry LUT RAM, and a fixed-priority
arbiter moves one a cycle into the store EBR at address {slot, channel, word}. The queues take the
calibration's bursts of four and three words on all channels at once. A channel must not have more
than 16 words waiting, and the simulation reports a queue overflow.

The trailer leaves when the line's last position has been sent and every channel that the line's
WINDOW bank enables has written seven words for the slot. If the results are not complete 1,024
cycles after the last position (parameter ``TIMEOUT``), the trailer leaves anyway with T1 bit 6 set.
The time-out keeps a dead channel from stopping the link, and bounds the backlog a late line adds.

Interfaces
----------

==================================  ======  =====================================================
Port                                Dir     Notes
==================================  ======  =====================================================
``s_valid``, ``s_slot``,            in      one position every two cycles from the sum
``s_first``, ``s_last``
``s_i``, ``s_q``, ``s_flag``        in      composite sample and its flag
``ch_i``, ``ch_q``, ``ch_flag``     in      selected-channel sample and its flag
``ln_valid``, ``ln_ready``          in/out  descriptor handshake, taken on a cycle with both high
``ln_slot``, ``ln_ustart``,         in      descriptor, stable while ``ln_valid`` is high
``ln_len``, ``ln_banks``,
``ln_count``, ``ln_pri_index``,
``ln_pri[15:0]``
``tick[63:0]``                      in      time counter, for the time tag
``prm_*[bank]``                     in      banked parameters, both banks
``tr_*``, ``fl_set``, ``fl_slot``   in      per channel, from calibration (and the aligner flags)
fault levels                        in      see above
``link_word[39:0]``                 out     to ``link_phy``
``rel_valid``, ``rel_slot``         out     one pulse as the slot's last trailer word leaves
==================================  ======  =====================================================

The descriptor uses a ready/valid handshake, because the framer takes it only when the previous
trailer has gone. The slot of the line-end record from the sum is checked against the descriptor in
simulation only.

In the top level the sequencer's descriptor stream goes into an eight-entry queue, which the sum and
the framer read in order with their own pointers. The three pointers are triplicated. The sequencer
sees ``ln_ready`` high while fewer than eight descriptors wait for the framer and the core is out of
reset. We register that test, in three voted copies, from the pointer values of the next tick, so
that the pointer voters and the framer's ``ln_ready`` do not reach the sequencer in the same cycle.
The flag is high in the first tick after a reset. Every waiting descriptor holds a slot of its own,
so with eight slots the queue is full only when the sequencer has no line to offer.

A reset clears the buffer, the sequencer and every slot's flags and counts, and the framer sends idle
words. ``ln_ready`` stays low during reset and for one cycle after it, and inputs during reset are
ignored. Lines in flight are lost, and their slots are not released, so the sequencer must be reset
with the framer.

Link gearing
------------

Each link bank has its own ``link_phy``: ``u_bank2_link`` drives lanes 0 to 4 and ``u_link`` lanes 5
to 9 and ``link_clk`` (parameter ``OWN``). Each registers its lanes' bits once more and drives one
ODDRX2F a lane, and ``link_clk`` gets the pattern 1100, so it rises at the start of bit 0 of every word.
Each block has its own ECLKSYNCB on PLL A ``CLKOP`` (240 MHz). The link takes bank 2 ECLK0 and bank 3
ECLK1, the syncs the ADCs leave free; the bank 3 lanes pass zero-delay DELAYFs, which steers nextpnr
to that assignment (capture section).

Every gearbox must leave reset on the same ECLK phase, or its lanes are two bit times off until the
next reset. The reset reaches the two banks and ``link_clk`` over different routes, so ``link_start``
stops the ECLKSYNCB of both banks, holds the eleven ODDRX2F in reset for 8 ``core_clk`` cycles,
releases the reset, and restarts both edge clocks together 8 cycles later, as the capture side does
after a clock loss. Its state is one ``tmr_reg``. It runs once after each ``core_clk`` reset, and the
lanes send idle words until the framer's first word.

The SCLK of the gearing is ``core_clk``, PLL A ``CLKOS``, on the primary clock network, instead of a
CLKDIVF output. ``CLKOP`` and ``CLKOS`` come from one VCO with rising edges aligned. The word moves
from SCLK to ECLK inside the ODDRX2F, so the two must arrive at each IOLOGIC within a budget that we
take as +/-1.0 ns, a quarter of the 4.17 ns ECLK period (an assumed figure). nextpnr does not time
that transfer. ``scripts/io_budget.py`` reads the routed arcs of both clocks to the eleven IOLOGIC
sites, but nextpnr models neither the global nor the edge-clock network, so the skew is known only up
to those two delays (interface document, Output link budget).

With the edge clocks restarted on a ``core_clk`` edge, the first load falls on the ECLK edge half a
``core_clk`` period later. A gearbox whose first load came one ECLK period later than the others would
send two bit times late until the next reset; the top-level testbench checks that all eleven load
their first word on one edge (cases link_skew and link_skew_clk release some resets 5 ns late). The framer's word of tick t is therefore on the pins from the middle of tick
t + 2 to the middle of tick t + 3, and ``link_clk`` rises 4.17 ns after each ``core_clk`` rising edge
(both in simulation, without pad delays).

Protection
----------

Every register whose upset can add or drop a position, a line mark, a result or a trailer, move
flags to another slot, or outlast the words in flight is a ``tmr_reg``. Each copy loads the next
state computed from the votes in every cycle, and a register that held its value with a clock
enable now holds it through that next state. An upset copy is outvoted and repaired at the next
edge.

.. list-table::
   :header-rows: 1

   * - Instance
     - Registers
     - Bits
     - Upset of a single flip-flop
   * - ``input_reg``
     - ``in_valid``, ``in_first``, ``in_last``, ``in_slot``, ``in_global``, ``fl_set`` bits 5:0,
       ``fl_slot`` of every channel
     - 57
     - a position or line mark is added or dropped, a fault level or flag is added to a line, or a
       channel's flags go to another slot
   * - ``write_reg``
     - ``wp``, ``wcount``, ``wovf``, ``gacc``, ``bacc``
     - 62
     - positions are written to the wrong place, or a line's count, overflow mark, fault levels or
       blank count are wrong
   * - ``fill_reg``
     - ``fill``, ``empty``
     - 14
     - positions are read that were never written, or the buffer is seen as full
   * - ``lend_reg``
     - line-end queue pointers and ``lend_valid``
     - 9
     - a line end is lost or repeated
   * - ``head_reg``, ``match_reg``
     - count at the head of the line-end queue, its compare with ``rd_count``
     - 16, 1
     - a line ends early or takes positions of the next line
   * - ``queue_reg``
     - result queue pointers and not-empty flags
     - 44
     - results are lost or repeated
   * - ``store_reg``
     - store write, channel, slot and word, and the count each write advances
     - 41
     - a result is written to another slot or word, or counted twice or not at all
   * - ``results_reg``
     - result counts, their done flags and the completion of each slot
     - 136
     - a trailer leaves before its results or waits for the time-out
   * - ``clear_reg``
     - ``clear``, ``rst_q``
     - 9
     - a slot keeps its counts into its next use, or the counts of another slot are lost
   * - ``stale_reg``
     - stale mark of every slot and channel
     - 32
     - a slot's flags are lost or carried into its next use
   * - ``line_reg``
     - ``cur_slot``, ``cur_chan_en``
     - 7
     - the wrong results and flags are read, the wrong slot is released
   * - ``sequencer_reg``
     - state, ``idx``, ``phase``, ``rd_count``, ``wait_count``, ``t_chan``, ``t_word``,
       ``timed_out``, ``rp``, ``complete``, ``ln_ready`` and decodes of the next cycle
     - 81
     - words, marks or a trailer are added or dropped, a line is taken twice or not at all
   * - ``token_reg``
     - ``tok1``, ``tok2``, ``tok3``
     - 39
     - a word's type or line mark changes, or a slot is released twice
   * - ``control_reg``
     - type, stream, start and end of the assembled word
     - 5
     - as for ``token_reg``, for one word
   * - ``release_reg``
     - ``rel_valid``, ``rel_slot``
     - 4
     - a slot is released that is still in use

The payload stays single: ``in_entry``, the line buffer, the store data, the header fields of the
current line (count, time tag, length, banks, PRI and the window parameters), the trailer words and
their flag reads, the payload select (``pick``, ``hdr_index``) and the assembled payload. An upset
there changes words of the line in flight only. The link word is single as well, because its two
parity bits are formed from the voted control bits, so an upset after them shows as a parity error
at the receiver. The line-end, result and flag queues are LUT RAMs, whose contents sit in
configuration memory.

The voters put about one LUT level in front of most control paths. To win it back, several
decisions are registered from the candidates of the next cycle, which gives the same values cycle
for cycle:

- the fill and its zero test, in place of ``wp - rp``;
- the count at the head of the line-end queue (``head_count``) and its compare with the read count;
- the not-empty flag of each result queue;
- the one-hot count that each store write advances;
- the done flags and the completion of each slot;
- ``ln_ready``, the last header word, the last trailer word and the time-out.

Two of them lag where no port can see it. ``head_count`` lags for a cycle after a pop, before the
next line's header. The completion uses the previous line's enables for two cycles after a take,
and ``complete`` is read only in S_WAIT, at least 13 cycles later.

Verification
------------

``model/bfmodel/framer.py`` models the framer cycle by cycle at its ports, because the positions
dropped on overflow and the moment of a time-out depend on timing. ``make unit-framer`` runs
``tb/unit/framer/gen_framer.py``, which builds one schedule of port events and writes both the
testbench stimulus and the model's ``expected_link.txt``. The testbench drives the framer, which
feeds ``link_phy`` and the testbench receiver ``tb/link_rx.sv``. The receiver rebuilds each word from
the lanes, checks both parity bits and that idle words are zero, and compares every other word with
the file under its mask. The run covers:

- lines of 1, 2, 3, 7, 64, 500 and 31 positions at the minimum gap, alternating WINDOW banks, with
  results written for disabled channels too;
- results written back to back on every enabled channel at once;
- one line with every flag, 95 blank events over three channels, and lines with each fault level;
- reference and time levels given 4,180 cycles ahead of the long lines 16, 17 and 20, which carry
  T1 bits 0 and 1;
- one upset of one copy each of the level clock, a due cycle of each level, the pending count and
  the delayed level, each in a cycle where the same upset of a single flip-flop moves, drops or adds
  a change that a line shows (``register_upsets`` in ``gen_framer.py``);
- every bit of one copy of each voted register of the table above at once, at 20 moments where the
  same upset of single flip-flops changes the link: a line's first position, mid-line, after a line
  end, as a backlogged line ends, in a result burst, during a store write, while a line waits for
  late results, at the last trailer word, in a header, on a first sample word, in a trailer and
  between lines (``control_upsets`` in ``gen_framer.py``). The expected words are those without
  upsets;
- a descriptor that arrives 60 cycles after the line's first sample;
- a line whose channel 2 results arrive 300 cycles after its last position;
- fourteen lines of 1,000 positions whose channel 3 never reports, which time out and overflow the
  buffer (300 positions dropped), followed by three lines at a wider gap;
- time tags that cross 2^32 samples.

The receiver fails a run on the first mismatch, on a missing or short expected file and on leftover
expected words. A corrupted expected word, a truncated file, a missing file and a swap of two T1
bits in the RTL each failed the run. The same run passes in Verilator and Icarus
(``make unit-framer-icarus``).

``make unit-gearbox`` runs the ODDRX2F and ECLKSYNCB models alone, in Icarus and Verilator. A reset
released on an SCLK edge with the ECLK running must start one gearbox on the next ECLK edge, and a
second gearbox released 5 ns later (between one and two ECLK periods) must send exactly one ECLK
period behind it. The same release with the ECLK stopped must start both on the first edge after the
restart, and no ECLK pulse may be shorter than half a period. The run with the reference gearbox's
reset delayed as well fails, as it must.

Every top-level run checks the word phase at the pins. From the first rise of ``link_clk`` after each
core reset, every lane and ``link_clk`` is sampled in the middle of each bit time on the grid of
``core_clk`` edges and compared with the framer's word of its tick and the pattern 1100. At that first
rise the eleven gearbox models must also have loaded their first word on one ECLK edge, half a
``core_clk`` period after a ``core_clk`` rising edge. A word cut short by a core reset is not compared.
The cases ``link_skew`` (lanes 5 to 9 and ``link_clk``) and ``link_skew_clk`` (``link_clk`` alone)
release the reset of those gearboxes 5 ns late through the model's plusargs
(``+oddr_release_match=<path text>``, ``+oddr_release_ps=<ps>``), which stands for a longer reset
route. Both pass on the present RTL. On the RTL without ``link_start``, which releases the gearboxes
while their edge clocks run, they fail:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Case
     - Result
   * - ``link_skew``
     - the six late gearboxes load first at 10,008.333 ns, on a ``core_clk`` edge, the other five at
       10,004.167 ns; ``link_clk`` reads 0011 on the grid from tick 1; ``link_rx`` stops at the first
       word, an idle word read as 0000000303
   * - ``link_skew_clk``
     - the ``link_clk`` gearbox alone loads first at 10,008.333 ns; ``link_clk`` reads 0011 on the grid;
       ``link_rx`` stops at the parity of word 0
   * - CI cases
     - pass, with every word on the grid

Both cases can pass only where the gearboxes are reset with both edge clocks stopped and the clocks
restart more than 5 ns after the release.

``make unit-framer-single`` runs each of the 25 register upsets alone with all three copies
flipped, which is what a register without the vote sees. Every run must end in a link mismatch, a
wrong count of slot releases or one of the framer's own simulation checks, and all 25 do.

Results
-------

``make ooc-framer`` synthesizes the framer alone and places it out of context at 160 MHz. The LUT
figure is nextpnr's LUT4 count before packing, which includes carry cells and LUT RAM.

==============  =============  ========
Resource        Framer         Row
==============  =============  ========
LUT4            3,101          2,200
Flip-flops      2,797
EBR             16             16
Fmax (MHz)      160.8 / 167.5  160
==============  =============  ========

Fmax is given for seeds 1 and 2. The voted control adds 814 LUT4 and 1,241 flip-flops to the
2,287 and 1,556 of the framer with the voted level delay only, and the framer is 901 LUT4 over its
row, so ``make ooc-framer`` fails its row check. The worst path on seed 1 runs from a copy of
``in_first`` through the line count into a ``wcount`` copy (5 LUT levels and a carry chain,
6.22 ns, 4.07 ns of it routing). Small changes of the netlist moved Fmax between 143 and 167 MHz
on these seeds, so the margin is thin.

``link_phy`` needs pads and is checked only in the top-level build.
