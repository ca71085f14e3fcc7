Weighted sum
============

The weighted sum (``rtl/wsum.sv``, model ``model/bfmodel/wsum.py``) forms the composite line from the
four aligned channels and passes one selected channel beside it. For every composite sample u of a line
it multiplies each channel's sample by a complex weight from that channel's table, adds the channels
that are inside their windows, and rounds the sum to 16-bit I and Q.

Arithmetic
----------

For line k with start U_start, length J and bank vector B, let b = B[6] (WEIGHT) and s = B[1] (WINDOW).
For u from U_start to U_start + J - 1:

* i = min((u - U_start) >> ``WEIGHT_STEP[b]``, 1023)
* w_c = weight i of channel c, bank b, {I[31:16], Q[15:0]}, Q1.14 (16,384 = 1.0)
* S = sum over channels with ``a_in`` of a_c w_c, exact. Each product uses three multipliers:
  k1 = w_I (a_I + a_Q), k2 = a_I (w_Q - w_I), k3 = a_Q (w_I + w_Q), real part k1 - k3, imaginary part
  k1 + k2. All operands are at most 17 bits.
* s = sat16((S + 2^(n - 1)) >> n) for I and Q, with n = 14 + ``SUM_SHIFT[b]`` (14 to 29), the shift
  arithmetic (floor) and sat16 clamping to -32,768 .. 32,767. A unit weight and ``SUM_SHIFT`` 0 pass a
  single channel unchanged, and ``SUM_SHIFT`` 2 averages four.
* The selected channel is c = ``CHAN_SEL[s]``. Its word is the aligned sample when its ``a_in`` is set,
  else zero.

Six multipliers serve four channels: channels 0 and 1 in even ticks, channels 2 and 3 in odd ticks.

Ports and timing
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Meaning
   * - ``a_*``
     - the four aligners' outputs, sampled when ``a_valid`` is high (tick 2u + ``LAT_ALIGN``)
   * - ``ln_valid``, ``ln_ready``, ``ln_*``
     - line descriptors in line order; one is taken at the end of a tick in which both
       ``ln_valid`` and ``ln_ready`` are high
   * - ``prm_chan_sel``, ``prm_weight_step``, ``prm_sum_shift``
     - both banks' values
   * - ``mp_*`` [3:0]
     - one maintenance port per channel table, ``mp_addr`` {bank, index}, 39-bit code words,
       ``mp_ack`` 3 ticks after a read request
   * - ``s_valid``, ``s_slot``, ``s_first``, ``s_last``, ``s_i``, ``s_q``, ``s_flag``
     - composite sample u in tick 2u + ``LAT_ALIGN`` + 12 (even), with its line's slot and first and
       last marks
   * - ``ch_i``, ``ch_q``, ``ch_flag``
     - the selected channel's sample in the same tick
   * - ``fl_set`` [3:0], ``fl_slot``
     - per channel and sample, in the same tick: bit 2 parity error, bit 4 blanked, bit 6 double
       error in the weight used; these use the framer's flag numbering
   * - ``ecc_double``
     - one-tick telemetry event for a sample that used a weight with a double error

``s_flag`` is set if any channel inside its window has ``a_flag`` set, and ``ch_flag`` if the selected
channel has. A sample whose weight word has a double error uses the word's data bits as read.

Line descriptors
----------------

The sum holds one line. ``ln_ready`` is high while it holds none and the sum is out of reset. A line
must be taken by the end of tick 2 U_start + ``LAT_ALIGN`` - 8. A line taken later is skipped whole, so
the framer never receives a line without its first sample. The line is released after its last sample,
or as soon as it is seen to have passed, so a late line never blocks the next one.

The specification gives one line-descriptor stream, which the framer takes when it starts a header. That can
be long after the line has passed the sum, because the line buffers absorb a backlog. The sum therefore
needs its own stream of the same descriptors with its own ``ln_ready``, for example a second line
pointer in the sequencer. This adds a port to the sequencer.

Weight tables
-------------

Each channel's table is a ``ram_tdp`` of 2,048 code words (bank bit above the 10-bit index), 39 bits of
SECDED over the 32-bit weight. Port A is read every tick by the datapath (register, EBR, register,
decode over two ticks with the syndrome registered between, register), port B is the maintenance port.
``rtl/wsum_decode.sv`` is the library decoder split at its syndrome, because the single-tick decode of
39 bits missed 160 MHz. Channels 2 and 3 take their code word and syndrome on even ticks only and
feed the odd-tick multipliers from those registers, so they need no separate weight hold. yosys maps each table to five DP16KD in 2,048 x 9
mode, 20 for the four tables against 24 in the plan.

Protection
----------

The current line (start, length, slot, two bank bits) and its taken and started state are
``tmr_reg``, because an upset there would hang every later line. Weights are SECDED words, corrected
on every read and scrubbed through the maintenance ports. Each port's read and write flags, address
and read pipeline are ``tmr_reg`` loaded every tick (see the host section, Table maintenance bus).

Every register between the time counter and the line actions is a ``tmr_reg`` as well, because the
upset of one flip-flop for a single tick can release a line early, skip it whole or leave out one of
its samples. These registers load a new value every tick, so the vote masks the tick of the upset and
the next edge repairs the copy. The marks that travel with each sample to the framer are voted too,
in every tag stage and in the output registers.

.. list-table::
   :header-rows: 1

   * - Instance
     - Registers
     - Bits
     - Upset of a single flip-flop
   * - ``even_reg``
     - ``even``
     - 1
     - the tag and flag pipes step once too often or too seldom, and a line action can fall on an
       even tick
   * - ``alive_reg``
     - ``alive``
     - 1
     - ``ln_ready`` drops for a tick, so a line taken on its last allowed tick is skipped
   * - ``front_reg``
     - ``front_u``
     - 32
     - a wrong offset for one sample, with the effects of ``f1_reg``
   * - ``f1_reg``
     - ``f1_behind``, ``f1_near``, ``f1_offset``
     - 18
     - a waiting or open line is seen as passed and released, or a sample is taken as the first or
       last
   * - ``stale_reg``
     - ``f1_stale``
     - 1
     - the first sample of a line is not judged and the line is skipped, or a line taken on an odd
       tick is judged from the previous line's offset and released at once
   * - ``f2_reg``
     - ``f2_in``, ``f2_first``, ``f2_last``, ``f2_past``
     - 4
     - a line is not started, is released early or loses one sample
   * - ``g_tag[k].mark_reg``, k = 0 to 7
     - emit, first, last and slot of each tag stage
     - 6 each
     - a sample is added or dropped, a line mark is lost or added, or the sample's flags go to
       another slot
   * - ``event_reg``
     - ``s_valid``, ``ecc_double``
     - 2
     - a sample is added or dropped at the framer, or an ECC event is counted without a sample
   * - ``mark_reg``
     - ``s_first``, ``s_last``, ``s_slot`` (``fl_slot`` is the same register)
     - 5
     - the framer opens or closes a line at the wrong sample, or puts the flags into another slot
   * - ``flag_reg``
     - parity, blanked and weight ECC bits of ``fl_set``
     - 12
     - a trailer flag or a blank count is added without a sample

The tag stages load only on odd ticks, so they are ``tmr_reload_reg``. The copies keep their clock
enable and reload from the vote of the stage before every second tick, which repairs an upset copy
without a feedback multiplexer. The channel select and sum shift of each tag stage stay single,
because they change the value of one sample only.

The sample index is recomputed every tick from the voted time counter. The weight address
(``f2_offset``, ``f2_wbank``) and the arithmetic pipeline are data and not protected, because an upset
there changes the value of one sample only. The per-sample flags (``in_flag``, ``in_blank``,
``in_perr``, the decoders' double-error flags and the ``side`` hold) are single as well. An upset
there flags or unflags the sample in flight, and through ``fl_set`` the trailer of its own line.

The unit testbench upsets one copy of each voted register in a tick where the same upset of a
single flip-flop changes what leaves the sum (``register_upsets`` and ``output_upsets`` in
``tb/unit/wsum/gen.py``). For the tag stages and output registers every bit of one copy is upset at
once, on the first or last sample of a line, in a tick with no sample, or on a sample with flags.
The expected words are those of the model without upsets, so every upset must be masked.
``make unit-wsum-single`` runs each upset alone with all three copies flipped, which is what a
register without the vote sees, and requires every run to fail. All 25 do.

Resources and timing
--------------------

Out of context (``make ooc-wsum``, ``synth_ecp5 -nowidelut``, nextpnr-ecp5 85k, grade 8) the sum
reaches 173.2 MHz on seed 1 and 169.7 MHz on seed 2 against the 160 MHz aim.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sum
     - Requirement row
   * - packed LUT positions (TRELLIS_COMB)
     - 1,800
     - 3,500 LUT
   * - LUT4 after synthesis
     - 1,166
     -
   * - flip-flops
     - 2,742
     -
   * - EBR
     - 20
     - 24
   * - MULT18X18D
     - 6
     - 6
