Aligner
=======

Each channel has one aligner (``rtl/aligner.sv``, model ``model/bfmodel/aligner.py``). It gates the
decimated samples of the channel's windows into a 4,096-word echo buffer, blanks samples that the
interlock names, and reads every channel out on one common composite index u. On the way out it applies
the calibration factor of the sample's own window and a 7-tap fractional-delay FIR. The buffer delay
sets the integer part of the channel delay, the DDC's half-sample phase sets half a sample, and the FIR
covers the remaining -16/64 to +15/64 sample.

Channel c's output at composite index u approximates its 60 MSPS signal at time
u - D_c - f_c + p_c/2, where D_c = ``INT_DELAY_c``, f_c = (``FRAC_SEL_c`` - 16)/64 and p_c = ``HALF_c``.
Every 1/64 of a sample is reached by exactly one setting of the three.

Time line
---------

All times below are ticks. "At the end of tick t" is the clock edge that closes the cycle in which the
time counter reads t.

.. list-table::
   :header-rows: 1

   * - Event
     - Tick
   * - window and blanking decision for sample m, window opened (queue push) at the end of
     - 2m - 3
   * - y[m] accepted from the DDC (``y_valid``)
     - 2m + 15 to 2m + 46 (the DDC presents it at 2m + 31)
   * - y[m] written to the echo buffer, at the end of
     - 2m + 50
   * - composite sample v read, at the end of
     - 2v + 4145
   * - window activated for its first sample v (factor looked up), in
     - 2v + 4145
   * - word of v cleared, at the end of
     - 2v + 4147
   * - composite sample u presented (``a_valid``)
     - 2u + ``LAT_ALIGN`` = 2u + 4168

``LAT_ALIGN`` = 50 + 2E + 22 = 4,168 with E = ``ECHO_BASE`` = 2,048. The 50 ticks are the write offset,
and the 22 ticks cover the FIR's look-ahead of 3 samples (6 ticks) and 16 ticks of read, correction and
filter pipeline. A sample of window k sits at buffer address (m + D_k) mod 4,096, so the
write side applies the delay and the read side reads address u mod 4,096 for every channel alike.

Echo buffer arithmetic
----------------------

* A sample written at the end of tick 2m + 50 is read at the end of tick 2(m + D) + 4145, that is
  2D + 4095 ticks later, or D + E samples less half a tick.
* The word of composite x is cleared at the end of tick 2x + 4147. The next write to the same address is
  composite x + 4,096, whose sample m' = x + 4,096 - D' is written at the end of tick
  2x + 8,242 - 2D' >= 2x + 4,148 for D' <= 2,047. The clear therefore always precedes it, with one
  tick to spare, and the buffer never overwrites a sample still to be read.
* Sample writes use even ticks and clears odd ticks, so the single write port serves both. A read and a
  write to the same address never fall on one edge.
* Only samples of opened windows are written. Every other word is zero because the read side clears
  each word after reading it.
* The factor of a window is looked up in tick 2(M + D) + 4145, so ``corr_valid`` must come by tick
  2(M + D) + ``LAT_ALIGN`` - 25. With D = 0 that is 2M + 4143. The last tone sample (``TONE_LEN`` at most
  1,920) leaves the DDC at 2M + 3869, which leaves the calibration unit 274 ticks for its last products
  and its divider (at most 64 samples, 128 ticks).

The skid buffer (16 words) takes the DDC samples on arrival and releases them at the fixed write tick,
so any DDC latency that puts y[m] inside ticks 2m + 15 to 2m + 46 gives the same output. The write
offset centres this range on the DDC's 2m + 31 (``LAT_DDC`` with ``LAT_CAPTURE`` = 17), and the aligner
stops elaboration with an error if ``LAT_DDC`` leaves it.
Each word carries bits 6:4 of m, and a sample that is missing or stale at its write tick is written
flagged (bit X below).

Window gate and blanking
------------------------

The sequencer withdraws a descriptor once real time passes the event's end, while the write side runs 25
samples behind real time. The gate therefore judges sample m in ticks 2m - 4 and 2m - 3, ahead of its
real time, and keeps the decision in a 64-word SECDED store (3 data bits: in window, blanked, ALIGN
bank) until the sample is written.

* Sample m is in window k if 0 <= m - ``rx_start`` < ``rx_len``. The window opens at its first sample
  if the window queue has room and the buffer has been flushed since reset. A window whose first sample
  was missed is not written at all.
* Sample m is blanked if ``tx_len`` > 0 and 0 <= m - ``tx_start`` <= ``tx_len`` + 14. This is exactly
  the specification's rule: the decimator span [2m + p - 30, 2m + p] meets the gate
  [2 ``tx_start``, 2(``tx_start`` + ``tx_len``) - 1] for both values of p. The 15 samples after the gate
  are counted down inside the aligner because the descriptor has gone by then.
* A blanked sample is written as zero with B set. A sample with ``y_ok`` low is written as received with
  X set.
* ``rx_done`` and ``tx_done`` are high in tick 2m - 2 for the event's last sample m. The sequencer does
  not need them.

Echo-buffer word
----------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - Q
   * - 31:16
     - I
   * - 32
     - W, sample of an opened window
   * - 33
     - B, blanked by the interlock
   * - 34
     - X, ``y_ok`` low, or sample missing at its write tick
   * - 35
     - P, even parity over bits 35:0

A word read with odd parity raises ``par_err`` for one tick (tick 2v + 4149) and flags every output
whose FIR taps include it.

Windows on the read side
------------------------

Each opened window pushes {U_start mod 2^16, slot, ALIGN bank} into an 8-entry queue, and the read side
activates the head when the read index reaches its U_start. Eight entries suffice because every window
in the queue holds a distinct slot. Activation loads the window's ALIGN bank, which selects the FIR set
for its outputs, and the factor of its slot. A line still draining from the buffer therefore keeps its
own bank and factor while the next window of the channel is written with another bank.

Calibration factors are stored per slot as they arrive (one tick after ``corr_valid``), with a parity bit
and a valid bit. Activation reads the slot's factor and clears its valid bit. A factor that arrives in
the tick of the activation or later is kept for the next pulse that uses the slot. If no valid factor is
there, or its parity fails, the window is corrected by g = 1 (8,192 + 0j) and all its samples are
flagged.

The head word is read every tick, and we keep the last two reads in registers. The decoder works on the
older read, and its word is loaded into three copies only while the two reads agree. Activation takes
the start, slot and bank from the vote of the copies, so no single register lies between the decoder
and all three copies of the current window. A ``ready`` flag, cleared by a push into an empty queue or
a pop, is set by the first agreeing load after both reads hold the new word, and ``head_ok`` waits for
it. Without upsets ``head_ok`` rises in the fifth tick after a change, an even one, so an activation
comes no earlier than the sixth. An upset read delays ``ready`` by one tick, which moves ``head_ok`` to
the sixth tick, and the activation times are unchanged. Because the copies load only from agreeing
reads, an upset read register is never loaded, even on top of a single error in the stored word where
the decoder would see a double error. ``ecc_double`` reports a double error in the word the copies
hold when the head is popped.

The factor's parity is checked as it is read at activation. The factor and the result of its valid and
parity checks then load three copies each (``tmr_reload_reg``), voted at the multipliers, and the
current bank and active flag are a ``tmr_reg`` loaded from voted values. An upset factor copy stays
wrong until the next activation, outvoted by the other two.

Arithmetic
----------

All shifts are arithmetic (floor) and sat16 clamps to -32,768 .. 32,767.

* Correction of a sample a with factor g (18-bit I and Q, 8,192 = 1.0):
  z_I = sat16((a_I g_I - a_Q g_Q + 2^12) >> 13), z_Q = sat16((a_I g_Q + a_Q g_I + 2^12) >> 13).
  Two multipliers form the real part in one tick and the imaginary part in the next. Words with W = 0
  enter as zero.
* FIR: a[u] = sat16((sum over t = 0..6 of c_t z[u + 3 - t] + 2^13) >> 14) for I and Q, with 16-bit
  coefficients c_t (16,384 = 1.0). Seven multipliers take I in one tick and Q in the next. Taps outside
  the window see zero because those words are zero.

Outputs
-------

.. list-table::
   :header-rows: 1

   * - Output
     - Meaning for composite sample u
   * - ``a_valid``, ``a_u``
     - high in tick 2u + 4168, with u
   * - ``a_in``
     - a window has been activated since reset and word u has W set or a parity error
   * - ``a_i``, ``a_q``
     - FIR output, zero when ``a_in`` is low
   * - ``a_flag``
     - ``a_in`` and one of the 7 taps blanked, X, parity error, or corrected without a factor
   * - ``a_blank``
     - ``a_in`` and sample u blanked (added for the trailer's blanked count)
   * - ``a_perr``
     - ``a_in`` and a parity error in one of the 7 taps (added, for the trailer's parity mask)
   * - ``par_err``, ``ecc_double``
     - one-tick telemetry events: a buffer word with bad parity, and a double error in the coefficient
       table or the window queue

Fractional-delay table
----------------------

The table holds 32 sets of 7 taps for each bank in one EBR, as 22-bit SECDED code words of the 16-bit
coefficient. Word address {bank, set[4:0], tap[2:0]} (tap 7 is unused and written as zero), which is
the host layout set*8 + tap. It powers up with the default sets in both banks
(``rtl/gen/fracdelay_table.mem`` from ``scripts/gen_coef_tables.py``), so the working registers hold set
``FRAC_SEL`` of the default table after reset without any host write. ``tb_coef_scrub`` checks set 0
of both banks 40 ticks after power-up, and fails with the image left out. Set s delays by f = (s - 16)/64 sample. A loader reads the 14 words of
set ``FRAC_SEL_c[b]`` of both banks in a loop of 16 steps, corrects them, and writes them into working
registers of three copies each (``tmr_reload_reg``), voted at their output. A word with a double error
is not loaded, so the set keeps its last good value, and ``ecc_double`` pulses. The reload also repairs
an upset copy. A step whose turn a maintenance access takes is repeated in the next tick, so with the
scrubber reading every 8 ticks every word is reloaded within 19 ticks. Without the repeat the scrubber
starved the same two words for a whole walk of the table (4,096 ticks). ``make unit-aligner`` runs
``tb/unit/aligner/tb_coef_scrub.sv``, which upsets every working copy under reads at the scrub rate
and requires repair within 40 ticks. It fails on the loader without the repeat.

The loader keeps one copy of the read address in front of the EBR. An upset there changes the read and everything that follows it together, because the word's target (bank and
tap) travels down the pipeline with the address that was read, and a word is loaded only if its set
equals ``FRAC_SEL_c`` of its bank in the tick it is decoded. A read of the wrong set is therefore
dropped, and a read of another tap loads that tap's own word. The step counter, the addresses and skip
flags after the read, the load flag, the target and the decoded word are ``tmr_reg`` loaded from voted
values, so a single upset in the loader itself cannot put a wrong word into any copy. The write
flag and address of the maintenance port in front of the EBR and its three read flags are ``tmr_reg``
loaded every tick (see the host section, Table maintenance bus), and the write code register has one
copy. ``tb_coef_scrub`` upsets
each of these registers in each copy in a tick where a single flip-flop would load a wrong word (the
read address towards the other set, which the bench fills with other valid words) and requires all
three copies of every working register to hold their words in every one of the next 40 ticks. With
single flip-flops eight of the nine registers fail it, and only the step counter, whose upset only
changes the order of the loop, passes. A word read from the old set but decoded after ``FRAC_SEL_c``
changes is dropped and taken on the next pass.

The maintenance port has ``mp_addr`` [8:0] and 22-bit code words. A read returns
``mp_ack`` and ``mp_rcode`` 3 ticks after ``mp_req``. It shares the EBR's read port with the loader and
takes precedence. A loader read in the tick of a write is dropped, because the EBR leaves that read
undefined.

``scripts/design_fracdelay.py`` designs the sets as complex Chebyshev fits of exp(-jw(3 + f)) over
+-20 MHz at 60 MSPS (7 taps, linear program over 800 frequencies and 64 cuts of the error circle) and
writes ``model/bfmodel/fracdelay_default.txt``. A negative delay uses the reversed taps of the positive
one. The FIR alone ripples at most 0.075 dB with a phase error below 0.0092 rad.
``scripts/fig_fracdelay.py`` sends 81 tones across +-20 MHz through the bit-exact DDC (both half-sample
phases) and the bit-exact FIR of every set, 64 delay steps in all. The worst composite ripple is
0.0750 dB at -16/64 sample, inside the 0.1 dB requirement. With half a sample taken by the decimation
phase, 7 taps reach this, where 5 taps would ripple 0.25 dB at a quarter sample.

Protection
----------

.. list-table::
   :header-rows: 1

   * - State
     - Protection
   * - write, read and output indices, write address
     - recomputed every tick from the voted time counter and the banked ``INT_DELAY``
   * - gate decisions (64 words)
     - SECDED in LUT RAM, corrected on read; a double error drops the sample
   * - window queue (8 words) and its pointers
     - SECDED in LUT RAM; pointers, settle count, ``ready`` and ``head_ok`` in ``tmr_reg``
   * - queue head (start, slot, bank)
     - three copies, voted, loaded only while two successive reads of the head word agree
   * - open flag, blanking tail count, flush state, factor valid bits, current window bank and active
     - ``tmr_reg``
   * - coefficient table
     - SECDED in EBR, scrubbed through the maintenance port
   * - working coefficient sets, both banks
     - three copies, voted, reloaded at least every 19 ticks (16 on an idle port)
   * - loader step, read pipeline addresses and skip flags, load flag, target, decoded word
     - ``tmr_reg``
   * - loader read address, port flags, code register
     - one copy; an upset moves read and target together, and SECDED corrects the code register
   * - the two reads of the queue head
     - one copy each; an upset holds the head copies for a tick
   * - factor store
     - parity, checked at activation; a mismatch gives g = 1 and flags the window
   * - current factor and its check result
     - three copies, voted, loaded at every activation
   * - echo buffer
     - parity, flagged (data)
   * - skid buffer and pipeline registers
     - none (data, one sample in flight)

``make unit-aligner-decoded`` runs the unit testbench once for each of five hits, made at every
activation on one copy in turn: the bank, a slot bit or the top start bit of a head copy, a bit of the
factor copy and its valid bit just loaded, and bit 0 of the older head read in the tick before the
activation. By then the stimulus has flipped one bit of every queue word in the store, so that last
hit gives the decoder a double error. Each run must match the model word for word. ``make unit-aligner-decoded-weak`` repeats
the first four runs with the head and factor copies replaced by one register, and the last with the
copies loaded on every read, and requires every run to fail.

Reset
-----

A reset of ``core_clk`` clears the queue, the valid bits and the current window. The echo buffer keeps
its contents, so the write side opens no window until the read side has passed address 4,095 twice and
cleared every word once. That takes between 4,096 and 8,192 samples, and windows that open earlier stay
empty in this channel. The maintenance port ignores requests during reset.

Resources and timing
--------------------

Out of context (``make ooc-aligner``, ``synth_ecp5 -nowidelut``, nextpnr-ecp5 85k, grade 8) one aligner
reaches 166.0 MHz on seed 1 and 161.0 MHz on seed 2 against the 160 MHz aim, with the figures below. The
requirement row covers four.

.. list-table::
   :header-rows: 1

   * - Figure
     - One aligner
     - Four
     - Requirement row
   * - packed LUT positions (TRELLIS_COMB)
     - 1,977
     - 7,908
     - 6,400 LUT
   * - LUT4 after synthesis
     - 1,145
     - 4,580
     -
   * - flip-flops (TRELLIS_FF)
     - 2,710
     - 10,840
     -
   * - EBR
     - 9
     - 36
     - 32
   * - MULT18X18D
     - 9
     - 36
     - 28

The packed count includes both halves of every carry cell and the LUT positions of 34 DPR16X4, and it
is 24% over the row. The two voted working sets and their bank select take about 336 positions of it,
and the copies of the queue head and the current factor 91 positions and 147 flip-flops (1,886
positions, 2,563 flip-flops, 167.4 and 168.4 MHz with a single head register). The longest paths now run from
the head copies through the vote into the activation compare and into the factor's valid and parity
check. The EBR count is 8 for the echo buffer and 1 for the fractional-delay table, which the
requirement row does not count. The multiplier count is the move of two multipliers from the DDC
described under multiplier arithmetic.

Decisions beyond the common rules
---------------------------------

* 32 coefficient sets (f from -16/64 to +15/64) rather than 33. The host layout set*8 + tap in 0x100 words
  a channel holds 32 sets, and the half-sample phase and the integer delay reach every 1/64 step.
* Coefficients are 16 bits, scale 2^14, in 22-bit code words.
* The aligner takes ``tick`` (the voted time counter) as an input.
* ``a_blank``, ``a_perr``, ``par_err`` and ``ecc_double`` are added outputs.
* The calibration unit must send a factor for every window, unity when it has none. A missing factor
  flags the whole window.
