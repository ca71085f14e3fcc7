Library cells
=============

The cells in ``rtl/lib/`` are shared by every unit. They hold no project constants and take their sizes
from parameters.

SECDED code
-----------

``secded_enc`` and ``secded_dec`` implement an extended Hamming code. For DW data bits there are PW
Hamming check bits, the smallest PW with 2^PW >= DW + PW + 1, plus one overall parity bit, so
CW = DW + PW + 1. The layout is systematic:

=============  ==========================================================================
Code bits      Content
=============  ==========================================================================
DW-1:0         data, data bit j at Hamming position pos(j), the j-th integer from 3 up that
               is not a power of two
DW+k           check bit k (position 2^k), even parity over the data bits whose position
               has bit k set
CW-1           overall parity, even over the whole code word
=============  ==========================================================================

The decoder forms the syndrome and the parity of the whole received word.

==================  ==================  ==============  ======  ======
Parity              Syndrome            Data out        single  double
==================  ==================  ==============  ======  ======
even                zero                received        0       0
odd                 0 to DW + PW        corrected       1       0
even                nonzero             received        0       1
odd                 above DW + PW       received        0       1
==================  ==================  ==============  ======  ======

A syndrome of zero with odd parity is an error in the overall parity bit, and a power of two names a
check bit, so the data bits pass unchanged in both cases. Three or more errors are not reliably detected.
The formula for the code width gives 39, 35, 22 and 18 bits for 32, 28, 16 and 12 data bits, so a
12-bit table word is 18 bits wide.

The package ``secded_pkg`` in the same file gives ``pw(dw)``, ``cw(dw)`` and ``pos(j)`` for callers that
size their code word. ``model/bfmodel/secded.py`` mirrors the code bit for bit.

Split decoder
-------------

A decoder that must meet the core clock after a block RAM is split at its syndrome, with registers
between the two halves. ``secded_syndrome`` and ``secded_correct`` are the two halves of ``secded_dec``.
Both are combinational, and the caller places the registers, so every user keeps its own enables and
pipeline timing.

``secded_syndrome #(DW)`` has these ports:

============  ======  ======  ============================================
Port          Dir     Width   Content
============  ======  ======  ============================================
``code``      in      CW      received code word
``syndrome``  out     PW      XOR of the received and recomputed check bits
``parity``    out     1       XOR of the whole received word
============  ======  ======  ============================================

``secded_correct #(DW)`` has these ports:

============  ======  ======  ============================================
Port          Dir     Width   Content
============  ======  ======  ============================================
``received``  in      DW      data bits of the received word
``syndrome``  in      PW      registered syndrome
``parity``    in      1       registered parity
``limit``     in      PW + 1  syndromes below it name a bit of the word
``data``      out     DW      corrected data
``single``    out     1       one bit corrected
``double``    out     1       two bits in error, data not corrected
============  ======  ======  ============================================

The caller registers ``syndrome``, ``parity`` and the data bits of the word together, and feeds the
registered values to ``secded_correct``. For a word of the full width ``limit`` is tied to CW, and the
outputs then equal those of ``secded_dec`` for the same word. ``limit`` is a port so that one decoder
can serve words of several widths. A narrower word is moved into the wide layout (data zero-extended,
check bit k at DW + k, overall parity at CW - 1), which leaves its syndrome unchanged, and ``limit`` is
set to the code width of the narrow word. The caller then masks the data bits above the narrow width,
because a syndrome above the narrow limit can still flip one of them while ``double`` is asserted.

The stages are used as follows:

* ``calib`` decodes the tone and replica words (28 data bits) between the raw-word register and the
  lag chain.
* ``wsum_decode`` wraps the two stages with its own syndrome and output registers for the weight words.

The scrubber still has the same decode written inline, one 32-bit decoder for every table class with a
registered per-class limit. On the stages it gives the same logic but a different LUT mapping, and the
host port then lost about 10 MHz of core clock out of context on each of three placement seeds, so the
move waits until the scrubber walk-enable path is shortened.

Note that ``limit`` matters only for odd parity, which two errors never give, so a check that stops at
double errors cannot see a wrong limit. The testbench ``tb/unit/lib/tb_secded_stages.sv`` therefore
decodes every received word of a small code as well as every data word with no, one and two errors, and
checks the narrow layout with a code 4 bits narrower. It runs in about 3 s for DW = 8 and 2.5 min for
DW = 12 in Icarus (``iverilog -g2012 -P tb_secded_stages.DW=8``).

Triplicated register
--------------------

``tmr_reg #(W, INIT)`` has ports ``clk``, ``rst`` (asynchronous, active high, loads ``INIT`` into every
copy), ``en``, ``d`` and ``q``. Each copy loads ``d`` when ``en`` is high and the vote of all three
otherwise, and ``q`` is the vote. An upset copy is outvoted at once and repaired on the next clock edge.
The copies are ``copy_a``, ``copy_b`` and ``copy_c``, and ``keep`` sits on their always blocks because
yosys puts it on the flip-flops only from there. A 4-bit ``tmr_reg`` keeps 12 flip-flops through
``synth_ecp5``. ABC may still share the next-state LUTs of the three copies, since they compute the same
function.

``tmr_reload_reg #(W, INIT)`` has the same ports, copy names and upset hook. Its copies load ``d`` by
clock enable and hold otherwise, and ``q`` is the vote. It has no voted feedback, so it saves one LUT a
bit but leaves an upset copy wrong until its next load. It is used only for state that a sweep or a
periodic reseed rewrites from a checked source.

Block RAMs
----------

``ram_tdp #(DEPTH, WIDTH)`` has two ports, each with its own clock, enable, write enable, address, write
data and read data. ``ram_sdp #(DEPTH, WIDTH)`` has a write port (``wclk``, ``we``, ``waddr``, ``wdata``)
and a read port (``rclk``, ``re``, ``raddr``, ``rdata``). Both read synchronously, and ``INIT_FILE``
names an optional ``$readmemh`` image.

``ram_lut #(DEPTH, WIDTH)`` is a small distributed RAM with a synchronous write port and an
asynchronous read port, which yosys maps to TRELLIS_DPR16X4. It holds zeros at configuration.

* A ``ram_tdp`` port that writes returns the old word on its own read data (DP16KD in
  ``READBEFOREWRITE`` mode).
* A read of a word that the other port writes in the same cycle is undefined, in both RAMs. The memories
  carry ``no_rw_check``, without which yosys cannot map a same-clock ``ram_tdp`` to DP16KD and adds
  bypass logic to ``ram_sdp``. Simulation returns the old word.
* Under ``BF_SIM`` the task ``flip(addr, index)`` inverts one stored bit, and ``tmr_reg`` has
  ``upset(copy, index)`` with copy 0, 1 or 2.

``make synth-lib`` checks the mapping: ``ram_tdp`` 1024 x 18 is one DP16KD, ``ram_sdp`` 512 x 36 is one
DP16KD in its 36-bit pseudo dual port mode (PDPW16KD), and ``ram_sdp`` 4096 x 36 is eight DP16KD.
``make unit-lib`` runs the codec and the split stages for DW = 12, 16, 28 and 32 against vectors from the
Python model (every single-bit error, random double and triple errors) and checks the upset hooks.
