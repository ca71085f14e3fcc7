Host port, register file and table maintenance
==============================================

The host reaches the slice through a mode-0 SPI slave in ``ctrl_clk`` (``host_spi``). Each frame that
passes its length and CRC checks becomes one request. A request for a register or table crosses into
``core_clk`` by a four-phase handshake (``host_cdc``) and is served by the register file (``regfile``),
which holds the live and banked registers, the commit state and the telemetry. Table words are read and
written through the maintenance bus (``scrubber``), which also walks every table word in the background
and corrects single-bit errors. The register map itself is generated from ``doc/regmap.yaml`` by
``scripts/gen_regmap.py`` into ``rtl/bf_regmap_pkg.sv``, ``model/bfmodel/regmap.py`` and
``doc/regmap.rst``.

SPI port
--------

The SPI frame, its timing, the status byte, the CRC and the answers are given in the interface document
(Host port).

Crossing to the core
--------------------

``host_cdc`` moves one request at a time. Three levels cross, each through two flip-flops: ``req`` from
``ctrl_clk``, and ``ack`` (answer valid) and ``busy`` (core side not idle) from ``core_clk``. The request
(write flag, address, data) is held in ``ctrl_clk`` registers while ``req`` is high, and the answer
(status, data) in ``core_clk`` registers while ``ack`` is high, so the bundled data never changes while it
is sampled.

1. The port hands a request over when the crossing is idle, which needs ``ack`` and ``busy`` seen low.
2. ``req`` rises. The core side sees it, issues the request to the register file and waits for its
   answer, which may take any number of cycles.
3. The core side stores the answer and raises ``ack``. The port takes the answer and drops ``req``.
4. The core side drops ``ack`` and ``busy``, and the port waits until it sees both low.

A register access takes 7 ``core_clk`` cycles in the core and the whole exchange about 300 ns. A
table access adds the maintenance port time of the next section. The worst case is a corrected scrub word
ahead of it on a port that answers only at its time-out (69 cycles), followed by the host read (36
cycles), and it stays below 1.2 us, inside the 2 us between frames.

The core side also drives a ``ready`` level, low in reset and for 16 ``core_clk`` cycles after the reset
ends. The port refuses a request at once while it sees ``ready`` low. The 16-cycle stretch makes sure
``ctrl_clk`` sees every core reset, even one of a single cycle.

Register file
-------------

Registers are live (``rw``, triplicated, written at once), banked (``rb``), write strobes (``w``) or
read-only (``ro``). Their addresses, fields and reset values are in the register map (``doc/regmap.rst``).

Banks, groups and dirty bits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The host's view of banks, groups and dirty bits is given in the interface document (Banks and commits).

Commit
~~~~~~

The commit sequence and the states of ``COMMIT_STATUS`` are given in the interface document (Banks and
commits). The register file hands {K, transition, dirty groups} to the sequencer's commit check over the
port below.

.. list-table:: Commit port to the sequencer (``core_clk``)
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``cm_req``
     - out
     - 1
     - high from ``COMMIT`` until ``cm_ack``
   * - ``cm_count``
     - out
     - 32
     - pulse count K, stable while checking or pending
   * - ``cm_transition``
     - out
     - 17
     - one-time extra interval in samples, stable likewise
   * - ``cm_groups``
     - out
     - 8
     - groups to toggle at K, stable likewise
   * - ``cm_ack``
     - in
     - 1
     - one cycle, the check has finished
   * - ``cm_accept``
     - in
     - 1
     - with ``cm_ack``
   * - ``cm_entry``
     - in
     - 8
     - with ``cm_ack``, offending entry of a refused commit
   * - ``cm_reason``
     - in
     - 4
     - with ``cm_ack``, reason of a refused commit
   * - ``cm_done``
     - in
     - 1
     - one cycle, pulse K was given its bank vector
   * - ``bank_used0``, ``bank_used1``
     - in
     - 8 each
     - bit g: bank 0 (1) of group g is named by a valid slot
   * - ``active_banks``
     - out
     - 8
     - bank of each group for new pulses

The sequencer gives pulse K the vector ``active_banks ^ cm_groups`` and pulses ``cm_done`` in the same
cycle. ``active_banks`` toggles on the next edge, so pulses after K take the new vector directly.
A ``cm_ack`` outside the checking state and a ``cm_done`` outside the pending state are ignored.

Register values reach the units as three flat vectors: ``live`` and, for banked registers,
``prm_bank0`` and ``prm_bank1``. Channel c of a per-channel register sits at ``LO_<name> + c * LW_<name>``
(``BO_``/``BW_`` for banked ones) in ``bf_regmap_pkg``. Write strobes leave as one-cycle pulses on
``strobe[ST_<name> + c]``.

Request pipeline
~~~~~~~~~~~~~~~~

A request passes six registered stages, because a single-cycle path from the address to the write
enables of about 2,000 triplicated bits does not fit in a ``core_clk`` cycle:

- region: one-hot register page (64 words below 0x0800) and table region of the address;
- decode: kind, word index, table and table word from those lines;
- select: one-hot word selects, set for the decide cycle only;
- decide: accept or refuse, write enables, and the read multiplexers reduced per kind;
- execute: the registers load, the kinds of read data are merged and the answer is registered;
- table: a table access waits for the maintenance bus.

The crossing holds the request (write flag, address, data) from ``hq_valid`` until the answer, and the
stages read it in several cycles without a copy of their own. The unit testbench fails if it changes in
between.

Every word has two enable flip-flops, one from the decide state and one from the access rules, and the
word loads only when both are set. An enable therefore drives at most 96 loads next to its word, and a
single upset in the request pipeline never writes a register.

The decision reads the commit state, ``active_banks`` and ``bank_used0``/``bank_used1`` of the decide
cycle, and the write follows one edge later. In that edge a group can only close, or swap its inactive
bank, through ``cm_done`` of a pending commit that includes it, and such a group was already locked in the
decide cycle and the write refused. A new commit cannot start in between because requests are served one
at a time. The bank of a register read is chosen in the same decide cycle as its data is taken.

Refill engine
~~~~~~~~~~~~~

The host's view of the refill is given in the interface document (Banks and commits). A group is stale
from the ``cm_done`` that toggles it until its refill ends, and its stale bit closes it to host writes
like a lock or a bank in use. The banked registers of each group sit at consecutive indices (the file
fails to elaborate otherwise), so the engine walks an index from the group's first word to its last. It
takes the lowest ready group in one tick and loads that group's first index in the next, which keeps the
priority choice and the index lookup in separate cycles.

The copy does not get a path of its own, because a multiplexer from each active word into each inactive
word would cost about one LUT4 a banked bit and bank. Each word instead goes through the read tree of
the host reads and the write enables of the host writes:

- issue: the engine sets the word's read select and picks the active bank for the group;
- read: the tree gives the active word and loads it into ``part_bank``, and the enable pair is set;
- write: the inactive word loads ``part_bank`` instead of the host's write data.

After the copy pass the engine reads every word twice, first the active bank and then the inactive one,
and compares the two. A difference sets a mismatch bit, and after the last comparison the engine either
copies the group again or clears its stale bit. The engine issues only while the request pipeline is
idle or waits for the maintenance bus. A request needs four cycles from idle to its decide cycle, and a
refill word has left the tree two cycles after its issue, so the two never share a cycle of the tree,
the bank choice or the write data. A host write is never refused because of another group's refill.

The stale bits, the engine's state, group, index and mismatch bit (22 bits) are a ``tmr_reg``. The
selects, enables, data word and compare flip-flops are single, as in the host path. A copy write needs
both enable flip-flops, the first from its read select and the second from the engine's voted index and
group, so a single upset never writes a word, and never one outside the group in refill. An upset
that drops a write, disturbs the read select or bank choice, or flips the data word leaves a wrong or
stale word in the inactive bank, and the compare pass finds it. A single upset in the compare path can
only report a difference that does not exist, which costs one more copy. A wrong copy that passes the
compare needs two upsets.

Protected state and its cost
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both banks of every banked register are live while pulses of both banks are in flight, so both are
protected. We keep them, the live registers and the commit state in ``tmr_reg`` triplicated registers,
because together they are small (712 bits a bank, 355 live bits, 39 bits of commit state and 22 of
refill state), and every table stays in scrubbed SECDED RAM in its unit. A ``tmr_reg`` bit costs three
flip-flops and two LUT4 (the shared vote and the load multiplexer). Telemetry counters, snapshots and the
host handshake are not protected, because an upset there changes a count or one answer and never the
schedule.

.. list-table:: Out-of-context synthesis (``synth_ecp5 -nowidelut``, each block as top)
   :header-rows: 1

   * - Block
     - LUT4
     - FF
     - CCU2C
   * - ``regfile``
     - 7,510
     - 6,767
     - 203
   * - of which triplicated storage (1,822 bits)
     - about 3,640
     - 5,466
     -
   * - of which read multiplexers
     - about 2,400
     - 112
     -
   * - of which refill engine (against the file without it)
     - 378
     - 150
     - 3
   * - ``scrubber``
     - 1,007
     - 386
     - 15
   * - ``host_spi``
     - 362
     - 250
     - 24
   * - ``host_cdc``
     - 61
     - 192
     - 3

This is above the requirement table's allowance for host port, telemetry and register file. The read
multiplexers select over about 3,500 bits (170 words) with one-hot selects and an AND-OR tree, which
costs about 0.75 LUT4 a bit without wide multiplexers. The remedy we see is to keep both banks in one
SECDED block RAM, scrubbed like the tables, and to let each unit hold triplicated only the values of the
event it is processing. That changes the banked-parameter interface of every unit and is not done here.

Telemetry
~~~~~~~~~

The sources and read rules of the read-only registers are given in the interface document (Telemetry).

Table maintenance bus
---------------------

Each table has its own maintenance port as in the interface document. The bus drives ``mp_we``, ``mp_addr`` and
``mp_wcode`` to every table in common and ``mp_req[t]`` to table t alone. Table t takes the low
``tab_aw(t)`` address bits and the low ``tab_cw(t)`` code bits, and its ``mp_rcode`` enters zero-extended
on ``mp_rcode[t]``. The bank bit is the top address bit of a banked table. Table ids, sizes and widths
are listed in ``doc/regmap.rst``.

A port must raise ``mp_ack`` for reads only. The port protocol has no write acknowledge, so a write is
complete once its request has left the bus. The bus takes an acknowledge as read data only while its own
read waits, and only from the port of the current operation. The acknowledges come from ports on both
sides of the die, so the selected one is registered, together with the read code word, before the state
machine uses it. The read request leaves in the idle cycle, which makes up for that register.

A port that wrongly acknowledged a write would hand over the word it replaced (a ``ram_tdp`` port returns
the old word when it writes). If that answer arrived while the next read waited, the scrubber would take
it as the next word and copy the replaced word there with a valid code. The bus therefore makes no request
for ``QUIET`` cycles after every write (31 by default). The next request reaches a port QUIET + 1 cycles
after the write, so a write acknowledge with any latency the bus accepts for a read (``TIMEOUT``, 31
cycles) arrives before it and is ignored. QUIET must not be less than TIMEOUT.

Each port registers the bus in front of its EBR, and the request, write flag, address and read flags
of that register are ``tmr_reg`` loaded every tick. The bus leaves ``mp_we`` high and the last code word
on ``mp_wcode`` after a write, so with single flip-flops an upset of a request flag between operations,
or of the write flag during a read, would write that code word into the addressed word of another
table, and an upset address bit during a write would put the word in the wrong place. Neither leaves an
error that the scrub can see. An early acknowledge would hand the scrubber the port's last word, which
after a repair is the replaced word with its error, and the scrubber would correct it and write it to
the new address. The write and read code registers keep one copy, because an upset there gives one bit
in error. ``make unit-ports`` (``tb/unit/ports/tb_ports.sv``) connects all ten port kinds (half-band,
NCO, fractional delay, tone NCO, replica, the four weight tables, PRI) to one bus. For every copy of
every bit of those registers it upsets the copy during a read, during a write and between requests,
with the bus resting as described, and requires the table to match a shadow copy and every read to be
acknowledged once, three ticks after its request, with the stored word. ``make unit-upsets-old`` runs
the same trials against the single flip-flops of the RTL of commit d2dbdc2, where 233 of 528 trials
disturb a port.

The bus itself keeps its operation state, the current table's port mask, word address and code
class, the registered acknowledge, the wait count and time-out flag, the syndrome and parity of the
decode, the held host request, the answer's valid and status flags and its own request, write flag
and address in one ``tmr_reg`` of 115 bits. The encoder input and the decoder's class masks are
``tmr_reload_reg``, because every encoding reloads the input and every cycle the masks, and the
enable keeps a voter out of the correction path. A single upset there could otherwise write the
last code word into the word being read, write a corrected word to another table or address,
write a wrong word with a valid code, answer the host with another word, drop or repeat an answer,
or miscorrect a word. The code word registers stay single (one bit in error), and so do the answer
data, the scrub walk position (a word scrubbed late) and the event registers. The held write data
stays single like the host crossing in front of it, so an upset there while a host write waits
writes a wrong word with a valid code.

``make unit-host-upsets`` (``tb/unit/host/tb_scrub_upsets.sv``, part of ``make unit-host``) puts a
distinct valid word in every word of 25 stand-in tables. Each trial asks a host read, plants a
single error in the next scrub word and upsets one copy of one bit at the cycle where a single
flip-flop would go wrong. The host must get exactly one correct answer, the planted word must be
repaired and no other word may change, for all 558 upsets. ``make unit-upsets-old-fifo`` runs the
trials on the single flip-flops of the RTL of commit 380fd30, where 125 of 186 disturb the bus.
Of the 61 that pass there, 41 are data and mask bits, which matter only within the width of the
table in use, and 5 are the wait count.

One operation is on the bus at a time:

- a host read: read, register the acknowledge and the code word, decode (registers before and after),
  answer;
- a host write: encode (registers before and after), write and answer, quiet time;
- a scrub word: read, register, decode, and only on a single error encode the corrected data, write it
  back and keep the quiet time. A double error is counted and its host address and bank recorded in
  ``ECC_DOUBLE_WHERE``, and the word is left as it is.

One SECDED decoder of the widest code class serves every table. Each port's code word is moved into
that layout first, and the table's class supplies its last valid syndrome and data mask, so the answers
are those of a decoder of the table's own width, errors of three or more bits included.

Between operations a waiting host request goes first. A scrub word holds the bus from its read to its
write-back and quiet time, so a host access to that word waits and lands after the write-back. A host
write that waits goes ahead of the next scrub word, and when that word is the one written, the scrub read
finds the host's word. An upset in the replaced word is then neither corrected nor counted. A port that
does not answer within 31 cycles of seeing the request ends the operation: a host access is refused and
the scrubber moves on. An answer in the 32nd cycle is ignored.

Scrub period
~~~~~~~~~~~~

The scrubber walks table 0 to 24, every word of both banks, in one loop. A clean word takes 5 + L cycles,
where L is the number of cycles from ``mp_req`` to ``mp_ack`` of its port: the idle cycle with the
request, L + 2 waiting cycles up to the registered acknowledge, decode and check. A corrected word takes
2 + QUIET (33) more. With L = 3 (register, RAM, register) a word takes 8 cycles, and every word is
visited once in a walk of

  26,880 words x 8 cycles / 120 MHz = 1.79 ms.

.. list-table:: Tables in one walk (L = 3)
   :header-rows: 1

   * - Table
     - Copies
     - Words per copy
     - Time per copy
   * - PRI
     - 1
     - 128
     - 8.5 us
   * - HB
     - 4
     - 32
     - 2.1 us
   * - FRAC
     - 4
     - 512
     - 34 us
   * - REPLICA
     - 4
     - 2,048
     - 137 us
   * - WEIGHT
     - 4
     - 2,048
     - 137 us
   * - NCO
     - 4
     - 1,024
     - 68 us
   * - TONE_NCO
     - 4
     - 1,024
     - 68 us

Every table is therefore scrubbed with a period of 1.79 ms, plus 8 cycles for each host table read, 34 for
each host table write and 33 for each correction in the walk. ``CTRL.SCRUB_EN`` stops the walk after the
current word. ``SCRUB_PASSES`` counts finished walks.

Where requests meet
-------------------

The outcome of every collision at the host port and the maintenance bus is given in the interface
document (Where requests meet).

Resets
------

Each side has its own reset, asserted asynchronously and released on its own clock.

``ctrl_clk`` alone. The SPI synchronizers reset to the chip-select-low state and the port is armed only
after it has sampled chip select high on two successive edges. A frame that was running when the reset
came is lost, and a frame whose chip select falls before the second ``ctrl_clk`` edge after the reset
ends is not taken: it reads as all ones and has no effect. A frame that starts 60 ns (three ``ctrl_clk`` periods) or more after
the reset ends is served. The first served frame carries status 0xA0. A request that had already crossed to
the core is completed there (a write is applied), and its answer is lost. The crossing waits until it
sees the core side idle before it hands over the next request. ``HOST_ERRORS`` returns to zero.

``core_clk`` alone. Live and banked registers, active banks, dirty bits, commit state and telemetry
counters return to their reset values, and the scrubber restarts at word 0 of table 0. Table contents
are kept. A request that was waiting for the core when the reset came is refused, and a request that
arrives while the reset is asserted or in the first 16 cycles after it ends is refused without reaching
the core. A table write refused this way may already have reached the RAM, so the host writes it again.
The port itself keeps working and answers its local registers throughout.

Verification
------------

``make unit-host`` lints the four modules, checks that the generated files match the map, runs the model
and generator tests (the generator must reject overlapping addresses and fields, a banked register outside
its group, a register outside its region and a misaligned table), and plays 144 frames through
``tb/spi_host.sv`` against the answers of ``model/bfmodel/host.py`` in Verilator. Stand-in tables with a
read latency of L = 3 sit behind all 25 maintenance ports, and a stand-in commit check answers 40 cycles
after ``cm_req`` and refuses a count with bit 31 set. The frames cover reads and writes of every register
kind, bad CRC, short and long frames, unknown addresses and ops, read-only writes, table reads and writes,
writes to a bank in use, a commit with writes during its pending state, a second commit, a refused
commit, active-bank reads, the refill of the released banks (a group that waits while a slot names its
old bank, with a write and reads meanwhile, and an upset in the data of its first copy write, which the
compare pass must find), a partial write of WINDOW and SCHED followed by a commit and active-bank reads
of every WINDOW register, single and double errors found by the scrubber, host stalls of 2 ms, a host
write held against the scrub read-modify-write of the same word, a core reset in mid-frame with an access
in the first cycles after it, a ``ctrl_clk`` reset in mid-frame followed by a frame in the first cycle
after it, and a ``ctrl_clk`` reset with a write in flight. Throughout both cases the testbench checks that
the request from the crossing does not change between ``hq_valid`` and the answer.

The refill frames fail on a register file without the refill (7 of 144 frames, the ``REFILL`` bits and
the inactive and partly written registers), and with the engine's mismatch ignored, so that the upset
copy is not repeated (2 frames, both reads of ``PRI_LEN``).

A second case of 22 frames (``gen_case.py --case scrub``) covers writes on the PRI port, each part after a
core reset that puts the walk at word 0:

- a scrub write-back, then the scrub read of the next word;
- a host write, then the scrub read of the same word;
- a host write, then the scrub read of another word of the table.

The stand-in ports keep their requests in a pipeline, so a late acknowledge can overlap the next read. Each
host write part runs on a port that keeps the rule and again on one that acknowledges writes with the
replaced word, and the write-back part runs on the latter. Every replaced word carries an upset. Without
the quiet time the scrubber fails 6 of the first 19 frames, all on the acknowledging port: the next word reads
the repaired word's data, the host's word is overwritten by the one it replaced, the other word reads the
replaced word's data, and ``ECC_SINGLE`` counts one correction too many after each.

The same case ends with the port time-out. The testbench runs with ``TIMEOUT`` at 4,095, and the TONE_NCO 3
stand-in delays its answers so that a host read is answered exactly 4,095 cycles after the port sees it
(served) and then 4,096 cycles after (refused, status 0xA5).

``make unit-host-icarus`` runs both cases in Icarus. ``make ooc-host`` synthesizes the block and times
``ctrl_clk`` at 66.5 MHz and ``core_clk`` at 160 MHz out of context. With the refill engine, on seeds 1
and 2 ``core_clk`` reaches 155.0 and 155.1 MHz and ``ctrl_clk`` 151.7 and 159.6 MHz, above the clocks
but short of the 160 MHz target for ``core_clk``. The worst path on seed 1 (6.5 ns, 5.0 ns of it
routing) runs from a read select across the read tree into ``part_bank``, and on seed 2 (6.4 ns) from
the engine's voted state through the index compare and increment back into its next state. Without the
engine the same runs gave 155.9 and 158.2 MHz for ``core_clk`` and 157.1 and 133.8 MHz for ``ctrl_clk``,
with the worst paths in the scrubber's SECDED encoder and from the commit state to the table decision.
A first version of the engine, which looked up the group's first word in the cycle that chose the group,
reached 150.6 MHz on seed 1. The engine now takes one more tick to start a group. With the voted bus
control, seeds 1 and 2 give 147.3 and 150.3 MHz for ``core_clk`` and 152.0 and 135.2 MHz for
``ctrl_clk``, with 9,172 LUT4 and 7,988 FF (8,889 LUT4 and 7,593 FF on the RTL of 380fd30). The worst
path on both seeds lies in the register file's commit and refill state, which the added copies
push apart: with only the bus control voted seed 1 gave 156.0 MHz, and with the held write data
triplicated as well 140.8 MHz.
