DDC and half-band decimator
===========================

Each channel has one DDC (``rtl/ddc.sv`` with ``rtl/ddc_nco.sv`` and ``rtl/ddc_coef.sv``). It mixes the
real 120 MSPS input to complex baseband with a time-tied NCO, and a folded half-band filter decimates the
result to 60 MSPS. Every output word is defined by the arithmetic below, which the bit-exact model
(``model/bfmodel/ddc.py``) computes, and the RTL matches it word for word. The model also has a float64
twin, ``ddc_float``, with exact sine and cosine, the same coefficients and no rounding anywhere.

Arithmetic
----------

The input x[n] is 12-bit two's complement (full scale 2^11). Bank b is the bank of input n (see below),
and all shifts are arithmetic, so ``>>`` rounds toward minus infinity.

.. list-table::
   :header-rows: 1

   * - Step
     - Definition
     - Width, scale
   * - Phase
     - phi = (``FTW[b]`` x n) mod 2^32
     - 32 bits
   * - Table entry
     - address a = phi[29:20], quadrant q = phi[31:30]. Entry a holds S = min(65535, round(2^16 sin t))
       and C = min(65535, round(2^16 cos t)) with t = 2 pi (a + 1/2) / 4096, as the data word {S, C}
     - 16-bit unsigned each, 2^16
   * - Quadrant
     - (-sin, cos) is (-S, C), (-C, -S), (S, -C), (C, S) for q = 0, 1, 2, 3
     - 17-bit signed, 2^16
   * - Taylor step
     - d = phi[19:0] - 2^19 (signed), e = (201 (d >> 5)) >> 5, which is 2 pi d / 2^32 in units of 2^-27 rad
     - 18-bit signed
   * - Corrected pair
     - ns = sat18(2 (-sin) + ((2^25 - e cos) >> 26)), c = sat18(2 cos + ((2^25 + e (-sin)) >> 26))
     - 18-bit signed, 2^17
   * - Mixer
     - z_I = sat17((x c + 2^11) >> 12), z_Q = sat17((x ns + 2^11) >> 12)
     - 17-bit signed, 2^16
   * - Decimator, for z_I and z_Q alike
     - N = 2m + p. A = sum over k = 0..7 of (((z[N - 2k] + z[N - 30 + 2k]) h_k) >> 8) + ((z[N - 15] + 2) << 9).
       y = sat16(A >> 11)
     - h_k 18-bit signed, 2^18. y 16-bit signed, 2^15
   * - Status
     - ``y_ok`` = every x_ok of inputs N - 30 to N, and the DDC ready (see Reset)
     -

satW saturates to the W-bit two's complement range. The centre tap is fixed at 1/2. The complex gain is
one half, so a real tone of amplitude A (in full scale) gives \|y\| = A/2, and a 0.9 full-scale tone gives
14,746 LSB. The mixer and the output saturate only on extreme inputs. The NCO pair reaches its limits
only at the quadrant edges.

The table sits at the centre of each of the 4,096 phase steps, so the offset d is at most half a step and
the error of the first-order step is below 2^-21. Over random phases the corrected pair is within 2 LSB
of the exact cosine and sine at 2^17, with an rms error of -106 dB.

Half-band coefficients
----------------------

The filter has 31 taps: 8 unique coefficients on the even offsets from the newest input, mirrored, and
the centre. ``scripts/design_halfband.py`` designs it as a 16-tap one-band equiripple filter over
[0, 40 MHz] spread onto the odd offsets, rounds to 18 bits and trims a few LSB to hold the sum of the
h_k at 2^16 (DC gain exactly one) while keeping the most rejection. Its output is
``model/bfmodel/ddc_halfband.py``. A 27-tap design reaches only 79.9 dB before rounding, so 31 taps is the
smallest that meets 80 dB.

.. list-table::
   :header-rows: 1

   * - Design
     - Ripple over +-20 MHz
     - Rejection of aliases into +-20 MHz
   * - 31 taps, unrounded
     - 0.0006 dB
     - 90.00 dB
   * - 31 taps, 18-bit (default)
     - 0.0007 dB
     - 88.37 dB

The default coefficients, h_0 outermost, are -66, 327, -1032, 2591, -5648, 11497, -24367, 82234.

Bank of each sample
-------------------

Both banks' accumulators run all the time. An event (transmit or window) with start s and length L in
60 MSPS samples claims inputs 2s - 32 to 2(s + L) - 1 for the DDC bank bit of its bank vector
(``*_banks[2]``). An input outside every claim keeps the bank of the last claimed input, and bank 0
after a reset. Output m takes its coefficients and ``HALF`` from the bank of input 2m + 1, so every output
of an event uses the event's bank for its inputs, coefficients and phase. This needs the following from
the commit check, which we state as our requirement on it:

* The gap between the end of one event and the start of the next, on one channel, is at least 16 samples
  (the 31-tick decimator span, rounded up to whole samples). This holds for transmit after window as well
  as window after transmit.
* Each descriptor is presented at least 32 ticks before its claim point, which the 256-sample rule of the
  event interface gives with a wide margin.

A descriptor may be withdrawn as soon as its last sample has passed on the time counter. The DDC lags the
counter, and the held bank covers the samples still in its pipeline.

NCO phase tied to time
----------------------

The phase of bank b at input n is (``FTW[b]`` x n) mod 2^32, whatever happened before. Each bank has a
32-bit accumulator in a triplicated register that adds ``FTW[b]`` every tick. A seed engine rebuilds it
from the time counter without a multiplier:

* The time counter is split into 64-tick periods. In a period with ``tick[6]`` = b, a bit-serial multiply
  over ticks 1 to 32 of the period forms FTW[b] x n_s, where n_s is the sample index that the
  accumulator stage will hold at tick 0 of the next period.
* At tick 63 the product is loaded into bank b's accumulator. If nothing changed, the load writes the
  value the accumulator would have reached anyway.
* Each bank is therefore reseeded every 128 ticks. After a write of ``FTW[b]``, a reset or a step of the
  time counter, bank b carries its exact phase again within 193 ticks.

The engine reads the tick through three registers of its own, so that the tick's route from the
sequencer ends in a register and the seed decode and the accumulator load stay local to the channel.
It therefore runs on ``tick`` - 1 with a lead one smaller, which names the same samples: the periods
and tick numbers above count this delayed tick, so a load falls in the time counter's tick 0, and a
step of the time counter reaches the engine one tick after the rest of the channel.

The host cannot write a DDC bank and have it used within 193 ticks, because a commit follows the last bank
write by at least one SPI frame (more than 800 ticks), and a committed bank is used only by events
scheduled after the commit.

Coefficient table
-----------------

The coefficient table of a channel holds both banks in one DP16KD as 18-bit SECDED words of 12 data bits.
An 18-bit coefficient takes two words.

.. list-table::
   :header-rows: 1

   * - Word address
     - Data bits 11:0
   * - {bank, k[2:0], 0}
     - h_k[11:0]
   * - {bank, k[2:0], 1}
     - h_k[17:12], sign-extended to 12 bits. Bits 11:6 are ignored.

A sweep reads one word a tick through port A, corrects it and copies it into triplicated working
registers, one set per bank, so a written word reaches the datapath within 37 ticks. A word read in the
tick that port B writes it is not copied and waits for the next sweep. The table powers up with the
default design (``model/bfmodel/ddc_halfband.py``) in both banks, so the working registers hold it within
37 ticks of the end of a reset without any host write. ``make unit-ddc`` checks this after power-up and
after a second reset (``tb/unit/ddc/tb_coef_init.sv``), and the check fails with the image left out.

The sweep is a pipeline of four stages: read address, RAM output, code register and decoded word. The
read address and the code register have one copy each. An upset of the read address moves the read and
the word's target together, so the right word still reaches its own working register, and a code
register upset is corrected by the decoder (and counted as a corrected read). Every stage after the
read is a ``tmr_reg`` loaded from the voted stage before it: the word address (3 x 5 bits), the two
collision flags, the write flag and the decoded word (12 bits). A single upset there is outvoted, so
it cannot load a wrong word, or a word into the wrong place, in any copy.

Maintenance ports
-----------------

Port B of each table is the maintenance port of the table interface. Requests are registered before the
RAM. ``mp_ack`` follows a read request by exactly 3 ticks, with ``mp_rcode`` the stored code word. A write
gets no acknowledge. Requests made during reset are dropped. The request, write flag, address and both
read flags are ``tmr_reg`` loaded every tick, as in every table port (see the host section, Table
maintenance bus). The write and read code registers have one copy.

.. list-table::
   :header-rows: 1

   * - Port prefix
     - Table
     - Depth
     - AW
     - CW
     - Initial content
   * - ``nco_mp_``
     - NCO quarter-wave table
     - 1,024
     - 10
     - 39
     - ``rtl/gen/nco_table.mem`` from ``scripts/gen_nco_table.py``
   * - ``coef_mp_``
     - half-band coefficients, both banks
     - 32
     - 5
     - 18
     - ``rtl/gen/halfband_table.mem`` from ``scripts/gen_coef_tables.py``

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Notes
   * - ``clk``, ``rst``
     - in
     - 1
     - ``core_clk`` and its reset (asynchronous assert, synchronous release)
   * - ``tick``
     - in
     - 64
     - voted time counter, bits 32:0 used
   * - ``x``, ``x_ok``
     - in
     - 12, 1
     - sample n in the tick where ``tick`` = n + ``LAT_CAPTURE``
   * - ``prm_ftw``, ``prm_half``
     - in
     - 2 x 32, 2
     - both banks of ``FTW_c`` and ``HALF_c``
   * - ``tx_*``, ``rx_*``
     - in
     - as the event interface
     - ``valid``, ``start``, ``len``, ``banks``. The slot is not used.
   * - ``nco_mp_*``, ``coef_mp_*``
     - in/out
     - see above
     - maintenance ports
   * - ``ecc_single``, ``ecc_double``
     - out
     - 1 each
     - one pulse per corrected or uncorrectable datapath read of either table
   * - ``y_valid``, ``y_i``, ``y_q``, ``y_m``, ``y_ok``
     - out
     - 1, 16, 16, 32, 1
     - output y[m] in the tick where ``tick`` = 2m + ``LAT_DDC``

``LAT_DDC`` = ``LAT_CAPTURE`` + 14 (31 with ``LAT_CAPTURE`` = 17), so ``y_valid`` is high on every other
tick. The seed engine needs ``LAT_CAPTURE`` between 9 and 72 ticks, and elaboration fails outside that
range.

Reset
-----

A core reset clears the accumulators, the seed engine, the held bank and the working coefficients. The
tables keep their contents. The DDC is ready once a full seed period has run and loaded both banks and a
full coefficient sweep has finished, at most 193 ticks after reset. Until then, and for every output
whose span holds an input taken before that, ``y_ok`` is low. Output values are then exact again,
because the phase depends only on the time counter.

Protection
----------

.. list-table::
   :header-rows: 1

   * - State
     - Bits
     - Protection
   * - NCO accumulators
     - 2 x 32
     - triplicated, reseeded from the time counter every 128 ticks
   * - Seed bit
     - 1
     - triplicated with voted feedback
   * - Seed product, seed valid, seeded flags
     - 32 + 1 + 2
     - triplicated, voted at the output, reloaded every 32, 64 and 128 ticks
   * - Held bank
     - 1
     - triplicated with voted feedback
   * - Working coefficients
     - 2 x 8 x 18
     - triplicated, voted at the output, reloaded from the corrected table every 32 ticks
   * - Sweep counter
     - 5
     - triplicated with voted feedback
   * - Sweep word addresses, collision flags, write flag, decoded word
     - 15 + 2 + 1 + 12
     - triplicated with voted feedback
   * - Sweep read address, code register
     - 5 + 18
     - one copy (an upset moves read and target together, or is corrected by SECDED)
   * - Maintenance request, write flag, address, read flags
     - 7 + 2 (coefficients), 12 + 2 (NCO)
     - triplicated, loaded every tick
   * - Maintenance write and read code registers
     - 18 + 18, 39 + 39
     - one copy (an upset gives one bit in error, which SECDED corrects)
   * - Loaded flag
     - 1
     - triplicated, voted at the output, reloaded every 32 ticks
   * - NCO table, coefficient table
     - 1,024 x 39, 32 x 18
     - SECDED, corrected on every read and scrubbed through port B

State that is reloaded from a checked source uses ``tmr_reload_reg``. Its copies hold by clock enable
and are voted at the output only, so an upset copy stays wrong until its next load. A second upset of
the same bit within that time defeats the vote, where ``tmr_reg`` would have repaired the first within
one tick. A host write that hits the same coefficient word on every sweep delays the reload further.

Everything else is datapath. An upset there disturbs the outputs whose span it touches, with one
exception that lasts longer: the descriptor and seed pipelines can give one seed a wrong value until
the next one (128 ticks). A scrub write-back collides with a datapath read of the same NCO word only
in the repaired bit, so the decoded data is the same either way.

Resources and timing
--------------------

Out-of-context place and route of one DDC (``make ooc-ddc``, nextpnr-ecp5 at 160 MHz):

.. list-table::
   :header-rows: 1

   * - Resource
     - One DDC
     - Plan per channel
     - Requirement row / 4
   * - LUT4 (including carry halves)
     - 2,633
     - 3,200
     - 3,200
   * - FF
     - 4,138
     -
     -
   * - DP16KD
     - 4
     - 4
     - 4
   * - MULT18X18D
     - 12
     - 12
     - 14
   * - Fmax, seeds 1 and 2
     - 161.2 and 171.0 MHz
     - 160 MHz aim
     - 120 MHz clock

The figures are from the working tree with the voted maintenance ports (runs/control-upsets.md). The
critical path runs through the NCO seed engine on seed 1 and through a MULT18X18D on seed 2, and no
path of the ports is near the limit.

Figures
-------

``scripts/fig_ddc.py`` prints these (``make fig-ddc``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Result
   * - Passband ripple over +-20 MHz, from the coefficients
     - 0.1 dB
     - 0.0007 dB
   * - Same, measured with 41 tones through the bit-exact DDC
     - 0.1 dB
     - 0.0008 dB
   * - Alias rejection, from the coefficients
     - 80 dB
     - 88.37 dB
   * - Same, measured with 40 dithered tones through the bit-exact DDC
     - 80 dB
     - 85.83 dB
   * - Sine-fit SINAD, FTW 13/48 x 2^32, 0.9 full-scale tone 7.31 MHz above the NCO, 131,072 inputs
     - within 0.5 dB of float64
     - 73.21 dB against 73.31 dB (0.10 dB)

The measured rejection is limited by the fit, not the filter. Without dither the 12-bit quantization of
a test tone makes harmonics that land on the measured frequency near -70 dB, in the float64 twin as well.

Verification
------------

``make unit-ddc`` writes stimulus and expected words with the model (``tb/unit/ddc/gen_ddc_vectors.py``)
and runs ``tb/unit/ddc/tb_ddc.sv`` in Verilator. It stops at the first output word that differs. The run
covers 11,000 ticks across the wrap of the low 32 bits of the time counter with:

* a transmit and a window in bank 0 with the minimum 16-sample gap, then a switch to bank 1 (other FTW,
  ``HALF`` 1, coefficients at 1.5 times the default so that the output saturates), and back to bank 0;
* a new ``FTW`` and new coefficients written to bank 0 while bank 1 is in use;
* descriptors withdrawn as soon as their last sample passes, and the unused bank bits set opposite to the
  DDC bit;
* maintenance reads of both tables, scrub-style rewrites of live NCO words, and requests during and right
  after a reset;
* a bit upset in each table and in one copy of each kind of triplicated register;
* an upset of each sweep register while it holds a bank 1 word in use (decoded word, the three word
  addresses, write flag, collision flag and read address), each waiting for the tick in which a single
  flip-flop would put a wrong word into the working registers. With single flip-flops the decoded
  word and the three word addresses change output words;
* short ``x_ok`` drops and a reset in the middle of a bank 1 window.

Outputs after a reset are compared only when flagged ok. ``make unit-ddc-icarus`` runs the same bench in
Icarus.
