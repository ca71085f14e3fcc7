Sequencer
=========

The sequencer runs the pulse schedule, the receive windows, the time counter and the TRM
lines. Its state is held in three copies of ``seq_core`` (instances ``u_copy_a``, ``u_copy_b``
and ``u_copy_c`` in ``sequencer``). Every copy votes the state of all three bit by bit and
computes its next state from that vote, so an upset copy is repaired on the next edge. The count
and lag of the time counter are the exception, because their loop has a carry chain: each copy
advances them on its own registers and is repaired from a registered vote (see Time counter).
Every output of the copies is voted once more at the top.

Only state and the logic that decides the next state are triplicated. The wide values derived
from the state are formed once, in registered pipelines that take several ticks:

* ``seq_events`` forms the tx, rx and line descriptors from the slot state, as voted inside
  ``u_copy_a``. It reads the slot named by each event pointer, selects the banked parameters,
  and forms the window starts M_c with the window and calibration ends, the line span
  (U_start, J) and the full pulse count, one adder or one compare per tick.
* ``commit_check`` is one check engine, which the copies run at least twice on every request.

The schedule has ample slack for this. A slot is allocated about 1024 ticks before its
transmit, and windows are hundreds of samples long, so a descriptor that appears a few ticks
later changes nothing at the pins.

Protection
----------

We use these rules so that a single upset of any flip-flop never reaches the pins or a unit as a
wrong event.

.. list-table:: Protected state
   :header-rows: 1

   * - State
     - Where
     - Protection
   * - schedule, slot valid, bank, generation, finished and line taken bits, event pointers,
       commit handshake, result of the previous check pass, sticky status, and the time counter's
       phase, reference monitor, load and mark flags, 1PPS latch and drift
     - ``seq_core`` and ``time_counter``, 591 bits per copy
     - triplicated, voted feedback, repaired on the next edge
   * - count and lag of the time counter
     - ``time_counter``, 96 bits per copy
     - triplicated, each copy advancing on its own bits, reloaded from a registered vote when it
       differs, repaired by the sixth edge (see Repair of the count)
   * - slot fields: T_k/2, pulse count low byte, PRI index and PRI value of every slot
     - ``seq_slots``, eight entries of two SECDED words, one LUT RAM replica per read port
     - corrected on every read and written back after two agreeing corrected reads (see Slot
       table scrub), written from the vote of the three copies' write requests, rewritten at
       every allocation of the slot and again at its step
   * - descriptors shown to the copies and the ports
     - three kept copies in each ``seq_hold``
     - each copy loads only while two successive pipeline results agree; each ``seq_core`` copy
       times its events from its own descriptor copy
   * - transmit and receive descriptor fields of each channel's ports (slot, start, length, banks)
     - a ``tmr_reload_reg`` tap of 58 bits per channel and direction
     - loaded at the same edges and from the same value as the hold's copies, so its vote equals the
       hold's vote in every cycle; an upset copy is outvoted and reloaded at the hold's next load
   * - descriptor pipelines and scrub requests
     - ``seq_events``, single
     - recomputed every tick; an upset changes one result, which never agrees with its
       neighbour and so is never loaded or written
   * - commit check engine
     - ``commit_check``, single
     - time redundancy: the copies keep the result of each pass in their state and accept a
       result only when two successive passes give the same one
   * - per-copy registers that are not fed back (event test signs, descriptor alignment, the
       staged allocation test, the decisions for the next tick, the next transmit time, the
       prepared counter step, the counter register of the event tests, the host load value, the commit
       answer registers, table read data, the slot table write request, output registers)
     - ``seq_core``, ``time_counter``
     - an upset corrupts one copy for one tick, which the vote outvotes and repairs
   * - registered vote of the count and lag, the copy's own values of the same tick, and the
       repair flags
     - ``time_counter``, 195 bits per copy
     - an upset can only start a reload, which takes the vote of the following tick, so the count
       never changes
   * - time copies of the consumer regions (one for each channel, one for the sum, framer and
       register file), and each channel's ``tx_valid`` and ``rx_valid``
     - three kept registers in each ``seq_time_copy``, each loaded from one copy's next count
       or next valid
     - reloaded every tick and voted at the region, so an upset shows in one register for one tick

Corrected and uncorrectable reads of valid slots set the sticky status bits 4 and 5, which also
report the PRI table. The flags of the six read ports are registered apart and combined a tick
later, so the status bits are set at the third edge after the read register is loaded. An entry not
written since reset reads as zero, as the registers it replaced did. The request voter and the
single write port feed all six replicas, so a configuration upset there reaches every replica, the
same class as the vote of ``u_copy_a`` that feeds the pipelines. The LUT RAM contents sit in
configuration memory, like those of the framer and aligner LUT RAMs.

Slot table scrub
~~~~~~~~~~~~~~~~

Each replica is read every tick at the slot under its pointer, and those reads are the scrub. There is
no separate walk, because every read port is taken by a descriptor pipeline. The line replica holds
its two words in two LUT RAMs, so each word can be written alone.

* A read with a single error in a valid slot makes a request with the slot, the word (time or line
  rest) and the corrected data. One request is formed a tick, in the order tx, rx 0 to 3, line time,
  line rest.
* The request is registered once more, and a write is made only when the new request equals the
  registered one. The word is encoded again from the newer request and the code is registered with
  the older one, so the write port is fed from registers, and it is written at the next edge. The
  data of the two requests are compared when the newer one is formed, and the valid bit, word and
  slot when the write is made.
  A time word goes to all six replicas, which hold the same value, and a rest word to its own RAM.
* A write of the copies takes the port in the same edge, and one in any of the three edges before
  stops the write, because it may have replaced the word after both reads.

A single error is therefore rewritten at the fifth edge after the upset when its word is already under
its pointer, no write of the copies falls in the three edges before, and no replica ahead in the order
has an error waiting. The write repeats for up to two more edges with the same word. With no upset no
request is made, so the schedule is the same cycle for cycle.

An upset of a request register, a corrected-data register or an error flag changes one request,
which then agrees with neither neighbour, so no word is written. An upset of a code register in the
tick before a write puts one wrong bit into the written word, which the next read under the pointer
corrects and the scrub writes again. An upset of the data compare register can let the older request
be written alone, and its data are a corrected read of that word, so the word is right. An upset of
a read register gives one request at most, and its data are still correct. A word is scrubbed only
while a pointer rests on its slot: the tx word from the end of the previous transmit (or from the
allocation), an rx word from the end of the channel's previous window, and the line words from the
take of the previous line. An rx word can wait up to four PRIs and 1,021 ticks for that, because the
depth rule lets the previous window end just before transmit k + 4, and two upsets in that time give
a double error.

Double errors
~~~~~~~~~~~~~

A double error in the tx word of a valid slot drops the transmit: the descriptor carries ``drop``, the
copies take the event as done at once, and neither ``tx_valid`` nor ``trm_tx_gate`` rises for it. A
double error in an rx word drops the window of that channel in the same way (the descriptor is made
with ``en`` low), so ``rx_valid``, ``trm_rx_gate`` and ``trm_cal_en`` stay low for it. The pointer
moves on to the next slot, and sticky status bit 5 is set.

This applies when the error is found before the event's descriptor has been loaded into the hold
copies. A word that fails after its descriptor was loaded does not replace it. The drop bit (tx) or
enable bit (rx) of each such result alternates, so no two successive results agree and the hold copies
keep the descriptor read before the error. The event then goes ahead unchanged and only status bit 5
reports the error.

The link shows a dropped event on the line of the same pulse. The calibration unit of a channel sees
no window (or no transmit), so it writes none of its result words 0 to 3 (or 4 to 6) into the line's
trailer. The framer sends the trailer at its time-out, 1,024 cycles after the line's last position,
with T1 bit 6 (results missing) set, and the missing words hold values from an earlier use of the slot.
A dropped transmit does this for every channel that the line's WINDOW bank enables. A dropped window
also leaves the channel's samples of that line unwritten in the echo buffer.

Line words are not dropped. The framer must take every line to release its slot, so a double error in
the line time or rest word still gives a line with the data bits as read, and status bit 5. The line
words of a slot are under the pointer from the take of the previous line, which normally comes before
the slot is allocated, so they wait unread only while ``ln_ready`` is held low.

The bit-exact model has no slot table and does not drop events. The top-level testbench can upset a
slot word (table name ``SLOT``), but only single upsets, which are corrected, so no top-level case
reaches this rule.

Two sums of host inputs (``TIME_LOAD`` + 12 and ``COMMIT_COUNT`` - 1) are formed once for the three
copies, and the pulse count (kn - t_ok) is formed once after the output vote. They hold no state, so
a flip-flop upset stays masked. Every copy registers ``TIME_LOAD`` and its sum on its own, so no
single register feeds a load. A configuration upset in one of those adders would reach all three
copies, the same class as the vote of ``u_copy_a`` that already feeds the descriptor pipelines.

The compare in ``seq_hold`` is made against the value being loaded, so an upset in the compare
register or in the pipeline result holds the copies for a tick. A copy upset while the results
change (a pointer has just moved) stays wrong until the next load, and is outvoted meanwhile.
The descriptor reaches a copy one tick after it is loaded, registered together with the signs
of its event tests, so the two never come from different descriptors.

Each channel's transmit and receive ports come from a tap of their own, not from the hold's vote:
three registers that load the hold's compare register at the same edges as the hold's copies. The
ports therefore show the same values in the same cycles as a vote of the hold would, and the tap,
its vote and the channel logic behind it can be placed at the channel, off the long route from the
sequencer (the routed slice's worst core_clk path ran from a hold copy into a channel's
calibration). The unit case upset_tap upsets every bit of every tap copy, and every case checks at
each clock edge that each channel's ports equal the hold's vote. The channel's ``tx_valid`` and
``rx_valid`` come from a ``seq_time_copy`` of their own, loaded from each copy's next valid, and
every case checks at each edge that they equal the vote of the copies' output registers (a copy
taken one tick late in two of the three registers fails it).

A descriptor belongs to an event when its slot number and its generation bit (toggled at every
allocation of the slot, so it differs between two pulses that use the same slot in turn, also when
an overrun skip leaves 16 pulses between them) match the pointer,
the slot is valid and the pointer has not finished the slot's event (see Event pointers). A
descriptor left over from the previous pulse of a reused slot is therefore never taken for the
new one. Each copy registers the valid and generation bits of the
slot under every pointer, together with the pointer, so the test uses bits one tick old. They
can differ from the present ones only when the slot under a pointer is allocated, when no
matching descriptor exists yet, or released, which the framer does only after the line has
left, long after its events.

The pipelines read the vote formed inside ``u_copy_a``. A register upset in any copy is masked by
that vote. A configuration upset of those voter cells can corrupt the pipeline inputs, as it can
corrupt any single cell of the copies, and is left to configuration scrubbing.

The copies carry ``keep`` and ``keep_hierarchy``. The attributes take effect only when the
frontend keeps the hierarchy, so every synthesis that includes the sequencer must read the
sources with ``read_slang --keep-hierarchy``. Without it read_slang inlines every module, abc
maps the three copies as one netlist, where each next-state function appears three times over
the same voted inputs, and the mapping does not finish in a usable time. With the hierarchy kept,
each copy is mapped on its own.

``scripts/check_tmr.py`` synthesizes the sequencer with the copies kept, flattens the mapped
netlist and counts LUT4 and flip-flops under each copy name and under the two single units
(``u_events``, ``u_check``). It also reads a hierarchical netlist. It fails when a copy holds
less than 95% of the LUT4 or flip-flops of the largest copy, or when less than 80% of the LUT4
outside the single units belong to a copy. ``make tmr-sequencer`` runs it twice: on the
normal netlist, where it must pass, and on a merged variant, where the attributes are removed so
the copies are flattened before mapping, and where it must fail (exit status 1). A check that
cannot run exits with status 2. It also requires the full count of flip-flops in every time copy
and every channel tap, which load the same values and are kept apart only by ``keep``; with
``keep`` taken off ``tmr_reload_reg`` the eight taps were folded away and the check failed.

The bit-exact model is ``model/bfmodel/sequencer.py`` (function ``simulate``). It follows the
voted state tick by tick and gives the pulse list, the descriptors, the TRM pin edges, the
commit outcomes, the time counter of every tick and the fault levels.

Time counter
------------

The counter ``tick`` is 64 bits and counts core_clk cycles. The consumers do not see the vote of the
copies. Each region has its own ``seq_time_copy`` of three registers, one loaded from each copy's
next count (and next mark), and the vote of the three is the region's port. The copy state and the
region registers are loaded on the same edge from the same next state, so a port holds exactly the
count that the copies vote on, in every tick, with no delay. Only the vote of the region lies
between these registers and the logic that reads the count.

.. list-table:: Time ports
   :header-rows: 1

   * - Port
     - Width
     - Consumer
   * - ``tick``
     - 64
     - register file, sum and framer
   * - ``chan_tick[c]``
     - 33 (``tick[32:0]``)
     - channel c
   * - ``chan_mark[c]``
     - 1
     - channel c

The registers of the regions are loaded with the same values, so they carry ``keep`` to stop yosys
merging them, and their names (``u_seq.u_time_core``, ``u_seq.g_chan[c].u_time``) leave them outside
the regions of the copies, so the placer can put each next to its consumer. A channel uses no bit of
the count above 32.

The reference and 1PPS pins are sampled on the falling edge of core_clk, then pass two rising-edge
stages, and an edge is detected two ticks after the rising clock edge that is coincident with it.

The mark is asserted every twelfth tick. A reference edge detected at a mark phase other than
the expected one realigns the mark and sets the sticky ``mark_slip`` status. The reference is
declared lost after 24 ticks without an edge, and it is declared back after three consecutive
edge spacings of exactly 12 ticks. A core reset declares it lost, and while it is lost its edges
realign the mark without setting ``mark_slip``.

A host load (``time_load`` with ``time_value`` = V) is armed until the next 1PPS. The load acts in
the tick before the following mark, so the counter reads V + 12 on that mark and read V on the mark
before it. With the 1PPS edge on a reference edge, the counter therefore reads V on the core_clk
edge coincident with the 1PPS edge. A 1PPS edge that arrives up to 3 ticks early or 8 ticks late
against the mark is still taken as the 1PPS of that mark. A host load at a 1PPS confirms the
time at once when the reference is present (``STATUS.TIME_CONFIRMED`` set, T1 bit 1 clear).

Each copy registers V and V + 12 in every tick and loads the registered values, so V must hold from
the arm until two ticks before that mark. The register file keeps ``TIME_LOAD`` in registers that
only a host write changes.

We assume the 1PPS edge lies within ±3 ns of the reference edge at the pins. A falling-edge sample
half a period from the reference edge would keep every 1PPS of that window on one tick, but the
reference reaches PLL A through the pad, fabric routing and the select LUT, and core_clk then
crosses the global network, so the routed sampling edge lies inside the window. The two margins of
the 1PPS budget in the interface document add up to less than 0.27 ns, and a 1PPS near the
reference edge can land on either of two ticks. The load still acts on the mark that the 1PPS
belongs to, so only ``PPS_LATCH`` and the holdover drift can differ by that tick.

Each copy keeps the expected value as its distance from the counter, the lag (counter low word
minus the value expected at the next 1PPS). The lag follows every count, is set to 12 -
``TICKS_PER_PPS`` by a host load and drops by ``TICKS_PER_PPS`` whenever the expectation moves on.
The miss test then reads the copy's lag directly, and the prepared step on the mark is 11 - lag.
Each copy also registers from its next state whether the coming tick is the tick before the mark,
so the mark action and the drift repair start from a register of the copy, not from the vote of
the phase. The event distances and the allocation test read the copy's own count, so neither the
vote nor a hop between copies lies before their carry chains. Without an upset the count of every
copy equals the vote in every tick.

``pps_latch`` holds the counter value at the last 1PPS edge (detection tick minus 2). After a
load the counter is checked at every 1PPS. With the reference present, the counter is set on
the mark to the expected value (the value at the previous 1PPS plus ``TICKS_PER_PPS``), which
changes nothing when the count is right, and ``time_confirmed`` is asserted. If no 1PPS arrives
within half a second of the expected one, the expectation moves on by one second and the
sticky ``pps_miss`` status is set.

Repair of the count
~~~~~~~~~~~~~~~~~~~

The count and the lag are not voted inside their one-cycle loop. With the copies in separate
regions the vote would put the route across the gap between regions in front of a 64-bit carry
chain. Each copy therefore advances them on its own registers, and every other field of the
counter is computed from the vote as before. The 1PPS latch and the drift take their loads from
the copy's own count and lag, and hold through the vote, so their loop has no adder.

Each copy registers the vote of the three counts and lags, and its own values of the same tick. The
registers are compared in the next tick, and a copy that differed is reloaded from the registered
vote advanced by two, which is its value two ticks on when both ticks count by one. The reload
therefore waits for a quiet tick. A tick is quiet when it is not the tick before a mark, does not
follow one, and is not phase 10, in which the step on the mark is prepared from the lag being
replaced. In steady phase these are phases 1 to 9. A missing 1PPS moves the lag in any phase, so
the reload applies the miss test of both ticks to the voted lag.

.. list-table:: Repair latency
   :header-rows: 1

   * - Upset
     - Copy equal to the vote again
   * - count or lag, reload on a quiet tick
     - at the third edge after the upset
   * - count or lag, any phase
     - by the sixth edge
   * - drift in the tick that prepares a holdover repair step
     - by the sixth edge (the wrong step reaches the count)
   * - any other field
     - at the next edge
   * - a repair register
     - the count never differs

Until the repair the copy's outputs can differ, and the consumers' votes mask them. A host load
on the mark replaces the count and lag of every copy, so it also ends a repair early. The copy times its
events from its own count, so its core state can also differ in single ticks for up to three edges
after its count is repaired, and the vote repairs each on the next edge. A second upset of another
copy's count within those nine edges would reach the voted outputs.

Reference outage
~~~~~~~~~~~~~~~~

While the reference is lost the counter runs on the holdover clock and ``time_confirmed`` is
deasserted. Every 1PPS latch taken during the outage is compared with the expected value and
the difference is kept as the drift. When the reference returns, the counter is stepped back by
the last drift on the next mark. The remaining error is at most the drift gathered since that
1PPS. The counter stays unconfirmed until the next 1PPS with the reference present sets it to
the expected value. ``ref_lost`` and ``time_unconf`` are levels. The framer takes them at the tick
of each composite position of a line, from the time tag to the last position, and ORs them into
trailer word T1 (bits 0 and 1). So every line whose time span meets the outage carries bit 0, and
every line whose time span meets the time until the counter is confirmed again carries bit 1.

The schedule is kept in counter time, so a step of the counter moves the pulses that follow it.
A line in flight during a step has its gates shortened or lengthened by the step and is always
flagged.

Schedule
--------

The host gives an epoch {time, pulse count, PRI index} and pulses ``sched_start`` while
``sched_run`` is high. The start is refused (sticky ``start_err``) unless the schedule is
stopped, a configuration has been accepted by a commit, and the index is below ``PRI_LEN``.
Pulse k + 1 follows pulse k by ``2 * PRI[i_k]`` ticks, with the index wrapping at ``PRI_LEN``.
The epoch time is taken as even.

Pulse k is allocated about 1024 ticks before T_k (see below). After a start the sequencer
first steps through the table without allocating, for every pulse whose allocation tick has
passed, and then resumes at the next pulse. Each step takes ten ticks: the tick in which the
allocation test finds the pulse due, one tick of waiting for the schedule's read slot, four ticks
of table read, the tick of the table data, in which the next transmit time is formed, the step
itself, and two ticks before the allocation test reads the new transmit time. The read slot
comes every second tick and the step period is even, so only the first step can find its slot at
once. A catch-up over n pulses therefore takes 10n + 3 or 10n + 4 ticks from the tick after
``sched_start``. The restored epoch after a reload is the one recorded by the last commit
(``epoch_*_rec``), so the schedule steps through the table that the commit brought in.

The allocation test ``now + 1024 - tn >= 0`` is formed on the difference ``now - tn`` in two
registered halves of 32 bits. Because 1024 is a power of two, the next register decides the test
from bits 63 to 10 of the difference without a further carry chain. The test therefore reads the
counter and ``tn`` of two ticks before, and it is used only when ``tn`` has not been written in
those two ticks. The allocation it decides is carried out in the next tick, so a pulse is
allocated three ticks after its allocation tick, 1021 ticks before T_k. Likewise a start is
decided in the tick of ``sched_start`` and carried out in the next, with the epoch inputs of the
decision tick, and the step to the next pulse comes one tick after its table data.

Slots
-----

Pulse k takes slot ``k mod 8``. The slot holds the transmit sample index T_k/2 (low 32 bits),
the low byte of k, the PRI index, the bank vector and the low 16 bits of the PRI entry. It is
released by the framer (``rel_valid``, ``rel_slot``) when the line's trailer has left. When the
slot of a due pulse is still valid, the pulse is skipped and the sticky ``overrun`` status is
set. The full pulse count of a line is rebuilt from the next pulse count and the low byte, so
a line must be taken within 255 pulses of its transmit.

Event pointers
~~~~~~~~~~~~~~

Each copy keeps six event pointers: tx, rx of each channel, and the line. A pointer names the
slot whose event it shows next. The tx and rx pointers move to the next slot when their event
ends, and the line pointer when the framer takes the line. The event current for a pointer is
that of the oldest allocated pulse whose event the pointer has not finished.

The framer holds a slot until the line's trailer has left, so the next slot can still hold
pulse k - 7 when a pointer moves on from pulse k. Let P be the PRI from pulse k to k + 1, O_7 the
seven PRIs from pulse k - 7 to k, and r the time the framer takes to release a slot after the
line's last position has left the sum output (tick 2 U_end + LAT_ALIGN). A pointer meets pulse
k - 7 in these cases:

* the line pointer, and the rx pointer of a channel that the bank disables, when
  O_7 < u_e + 2084 + r + 505, because they can move on about 505 samples before T_k/2;
* the rx pointer of channel c when P > b_c + 511 (window k ends before pulse k + 1 is
  allocated) and O_7 < u_e - b_c + 2084 + r;
* the tx pointer when P > TX_LEN + 511 and O_7 < u_e - TX_LEN + 2084 + r.

The slot rule asks only O_8 >= u_e + 2816, so all of these pass the commit check. Each slot
therefore carries one finished bit per pointer: the taken bit for the line, a tx bit and an rx
bit for each channel. A bit is set when the pointer finishes the slot's event (the event ends,
is dropped or the line is taken) and cleared when the slot is allocated. For a pointer, a slot
is free when it is not valid or its bit is set, and a pointer on a free slot shows nothing:

* while any valid slot still has an unfinished event for the pointer, it steps to the next
  slot in the following tick;
* otherwise it waits and moves to the slot of the next allocation.

Every allocation therefore gives one transmit, one window per channel and one line, in pulse
order. A pointer on a free slot finds an unfinished slot only after an overrun skip: when pulse
k + 1 is skipped and pulse k + 2 is allocated before the pointer leaves pulse k, it steps over
the slot of k + 1 to k + 2. Without a skip the bits change the ports only where a pointer meets
the slot of pulse k - 7.

Without the bits a tx or rx pointer showed pulse k - 7 again and went round every held slot.
Those events had ended, so no gate or valid flag rose, but ``trm_atten[c]`` took the old
pulses' ATTEN between windows. After a backward step of the counter a finished event shown again
could open its gate a second time and hold up the events behind it, and after an overrun skip
a pointer waiting on a released slot passed over the pulse after the skip.

``bank_used0[g]`` and ``bank_used1[g]`` are set while a valid slot names bank 0 or bank 1 of
group g. The register file refuses host writes to a bank in use.

Commit
------

The register file raises ``cm_req`` with ``cm_count`` (K), ``cm_transition`` (X, samples) and
``cm_groups``, and holds them until ``cm_ack``. The sequencer starts the check on the rising
edge of ``cm_req``. ``cm_ack`` is a one-tick pulse with ``cm_accept``, ``cm_reason`` and
``cm_entry``, which are defined only in that tick. It comes at the end of the second check pass
(or of a later one, see below).
``cm_done`` pulses when pulse K takes the new banks. While the schedule is stopped an accepted
commit takes effect at once.

Pulse K is the first with the toggled groups. The interval from pulse K - 1 to pulse K is
``PRI[i_{K-1}] + X``. A commit that toggles SCHED starts the new table at index 0 at pulse K;
any other commit keeps the index running. The commit records the epoch {T_K, K, i_K}.

The check works on offsets in samples from a pulse (pulse 0). For each enabled channel c the
window runs from a_c = RANGE_DELAY + WIN_DELAY_c to b_c = a_c + WIN_LEN_c. The line runs from
u_s = min(a_c + INT_DELAY_c) to u_e = max(b_c + INT_DELAY_c). Pulse j follows at o_j, the sum
of the j intervals before it. The guard G is 16 samples, the smallest whole number of samples
that covers the 31-tick decimator span.

.. list-table:: Commit check rules
   :header-rows: 1

   * - Code
     - Reason
     - Rule (refused when violated)
   * - 1
     - length
     - 1 <= PRI_LEN <= 64
   * - 2
     - no channel
     - at least one channel enabled
   * - 3
     - line length
     - u_e - u_s <= 65535
   * - 4
     - guard
     - a_c >= TX_LEN + G; for j = 1..4, o_j >= b_c + G or o_j + TX_LEN_j + G <= a_c; o_1 + a_c(1) >= TX_LEN + G
   * - 5
     - depth
     - o_5 >= b_c + G (at most four pulses in flight)
   * - 6
     - lead
     - o_1 >= TX_LEN + 264 and o_1 + a_c(1) >= b_c + 264 (descriptors shown 256 samples ahead)
   * - 7
     - gap
     - o_1 + u_s(1) >= u_e + 32
   * - 8
     - slots
     - o_8 >= u_e + 2816 (the slot is free again before pulse k + 8 is allocated)
   * - 9
     - late
     - the step into pulse K has not begun when the check ends

Values marked (1) belong to the pulse after pulse 0, TX_LEN_j to pulse j. The lead rule adds 8
samples to the 256 of the event interface (descriptors shown 256 samples ahead), because a descriptor appears up to 4 samples after the end
of the previous event of its channel (see Events and lines), and keeps 4 more as margin. The
slot rule's 2816 samples cover 512 samples of allocation lead, LAT_ALIGN / 2 = 2084 samples to the
sum output and 128 samples for the trailer and the framer backlog, and keep 92 samples more. The
128 samples are an assumption about the framer. The model uses the same 2816 samples.

The new configuration is checked for every start position of its table (offset 0). While the
schedule runs, every position of the change is checked as well: pulse 0 is one of the last
eight old pulses (offset m = 1..8 old pulses ahead of K), with every start position of the old
table, the transition X in the interval from pulse m - 1 to pulse m, and the new table from
pulse m on. The first failure refuses the commit with the start position as ``cm_entry`` and
the offset m in ``status[14:11]``. Where several rules fail, the lowest code of the first failing
step is reported. ``cm_entry`` and the offset are 0 for a refusal found before any pulse is
stepped (codes 1 to 3, and 4 for a window that starts too close to its own transmit). With
``check_off`` asserted a failing commit is accepted anyway, and ``status[15]`` records that it was
not checked.

The answer is formed in each copy from registers, so it reaches the register file through the output
vote and one LUT. The copy registers whether it is in a check or in a later pass, the result of the
previous pass and the late test, all from its own next state, so they hold what the vote of the
state will be in the next tick. The late test compares the pulse count of the next tick (kn - t_ok)
with K - 1. It is formed on three subtractions of ``cm_last`` from the present kn, from kn - 1 and
from the epoch count of a start less one, one for each way kn and t_ok can move in a tick, and
selected by the next state. It reads ``cm_last`` of the present tick, which differs from the next
only in the tick of a request, when no answer can follow. ``cm_ack`` keeps one compare of the
engine's result with the registered previous result (three LUT levels).

The engine reads one table entry every four ticks on the odd read slot. A pass takes about
32 x (PRI_LEN_new + 8 PRI_LEN_old) ticks when the schedule runs (about 154 us for two 64-entry
tables), 32 x PRI_LEN_new ticks while it is stopped, and less when it refuses early. The copies
run the engine until two successive passes give the same result (fail, reason, start position,
offset), so a check takes two passes without an upset and three after one. A commit must be
requested that long (about 310 us for two 64-entry tables) before pulse K - 1 is allocated.

The engine works in registered steps. Its request and bank inputs are registered first. Its
summaries of the old and new configuration (window starts and ends, line span) come from one
six-step pipeline that takes the two bank vectors on alternate ticks. Each summary is therefore
renewed every second tick and settles at most seven ticks after its bank vector, and a pass starts
with eleven ticks for them to settle before the shape test (codes 1 to 4 without pulses). The new
bank vector reaches the engine two ticks after the request, so the summaries are ready one tick
before the shape test needs them. The parameters of both bank vectors must hold still while a
check runs. The register file ensures this, because it locks the committed groups and never
writes an active bank. Every rule of a step is brought to a compare of the offset o_j with a
threshold formed from the summaries two ticks earlier. The step advances in the tick of its table
data and its verdict follows two ticks later, so a refusal stops the pass one step late and
reports the start position and offset of the failing step.

Events and lines
----------------

The tx descriptor is the same on all four channels. A tx or rx descriptor is shown from the end
of the previous event of its channel (or from the allocation) until its last sample has passed
the counter, and the commit check keeps that at least 256 samples ahead of the start. The line
descriptor is shown once the slot's PRI entry is known and is taken by ``ln_valid`` and
``ln_ready``. ``ln_valid`` is low in the tick after a take.

The descriptors come from ``seq_events`` with these delays from a pointer move or an allocation
to the ports. The valid flags come from the copies and rise only when the descriptor belongs to
the pointer, so the fields are stable whenever the flag is high.

.. list-table:: Descriptor pipelines
   :header-rows: 1

   * - Descriptor
     - Steps
     - Ticks to the port
   * - tx
     - input register, slot read, TX_LEN select
     - 7
   * - rx
     - input register, slot read, parameter select with RANGE_DELAY, + WIN_DELAY_c, M_c,
       window and calibration ends
     - 9
   * - line
     - input register, slot read, parameter select, channel offsets with RANGE_DELAY added to
       the slot time, channel ends, two rounds of minimum and maximum, U_start and J, pulse count
     - 12

An rx descriptor therefore appears 10 ticks after the end of the previous window of its channel
is detected, which is two ticks before the end passes, so 8 ticks (4 samples) after the end.
Before the pipelines were added it appeared 3 ticks after the detection.

TRM outputs
-----------

The gates are computed for the counter value two ticks ahead and pass two registers, the last
one at the top level. Each copy tests the next tick's half-sample count, (tick + 2) / 2, against
the bounds of every event shown to it and registers the results (see Event timing). The time
counter prepares its step on the tick before
the one where it is taken (the counter counts by one on that tick), so the next count is known
exactly one tick ahead, also across a 1PPS correction, a holdover repair or a host load. A pin
therefore changes on the core_clk edge that starts the tick it belongs to, plus the clock-to-pad
delay: ``trm_tx_gate`` is high on all four lines for ticks [T_k, T_k + 2 TX_LEN),
``trm_rx_gate[c]`` for the ticks of the window of channel c except during a transmit gate, and
``trm_cal_en[c]`` for the first ``TONE_LEN_c`` samples of the window. ``trm_atten[5c+4:5c]``
follows the window bank of the rx event shown for channel c, so it settles at the end of the
previous window. For a channel that the bank disables it takes each pulse's ATTEN about 12
ticks after the allocation. A receive window that meets a transmit gate sets the sticky
``interlock`` status.

Event timing
~~~~~~~~~~~~

Every event test is the sign of a difference d = ahead - x, taken in EW = 22 bits, where ahead
is the next tick's half-sample count and x is a bound of the event. The bounds are fixed when
the descriptor is formed, from the slot's time and the banks named at its allocation, and the
register file never writes a bank in use. Each copy registers the signs in the tick before the
one that acts on them, so the tick that moves a pointer or sets a finished bit reads flags only.

.. list-table:: Event tests of one copy
   :header-rows: 1

   * - Test
     - Bound x
     - Formed
   * - tx begun
     - T_k/2
     - one carry chain after the shared sum of the time counter's two terms
   * - tx inside, tx past
     - T_k/2 + TX_LEN, and the sample after it
     - two rows of carry-save on the time counter's terms, then one carry chain each
   * - rx begun
     - M_c
     - one carry chain after the shared sum
   * - rx inside, rx past
     - M_c + WIN_LEN_c (``stop``), and the sample after it
     - end added in ``seq_events``, then one carry chain each after the shared sum
   * - calibration
     - M_c + TONE_LEN_c (``cal``)
     - end added in ``seq_events``, then one carry chain after the shared sum

An event has begun while d from its start lies in [0, 2^21). It is inside while d from its end is
also negative, and past from the sample after its end. A distance of exactly the length is
neither, as before. The copies keep no per-event adder of 32 bits.

The previous RTL took 32-bit distances, where an event had passed while d lay in
(len, 2^31 + len]. The two read the same whenever the distance from the start is less than 2^21
samples (35 ms) in size. The longest span from a transmit to a line end that the registers allow is
RANGE_DELAY + WIN_DELAY_c + WIN_LEN_c + INT_DELAY_c < 1,181,696 samples, below 2^21, and a descriptor
is shown from the allocation at the earliest, about 510 samples before its transmit. They differ
only when the counter steps by 2^21 samples or more while an event is shown, which a host load or
a 1PPS correction can do. The event then opens or ends as its 22-bit distance reads, where the
32-bit distance could hold it for up to 35.8 s. The model takes the same 22-bit distances, and
like the copies' finished bits it never opens an event again once the event has passed its end
(tests/test_event_bounds.py steps the counter back over finished events). No unit or top-level
case steps the counter by 2^21 samples with an event shown.

PRI table
---------

The table is 128 SECDED words of 23 bits (two banks of 64 entries, bank bit on top of the
address) in one ``ram_tdp``. Port A serves the copies: the voted address is registered, read,
and registered again, and each copy and the check engine decode the word and register it. Even
ticks belong to the schedule and odd ticks to the commit check. Port B is the maintenance port,
with every input registered. The request, write flag, address and both read flags are ``tmr_reg``
loaded every tick (see the host section, Table maintenance bus). ``mp_ack`` and ``mp_rcode`` follow a read request by three ticks, and a write is not acknowledged.

Status
------

.. list-table:: status
   :header-rows: 1

   * - Bit
     - Meaning
   * - 1
     - overrun (sticky)
   * - 2
     - start refused (sticky)
   * - 3
     - interlock (sticky)
   * - 4, 5
     - PRI table single, double error (sticky)
   * - 6
     - time known
   * - 7
     - pps_miss (sticky)
   * - 8
     - mark_slip (sticky)
   * - 9
     - configuration accepted
   * - 10
     - commit check busy
   * - 14:11
     - offset of the last check result
   * - 15
     - the last commit check found a failing rule, whether the commit was refused or accepted with
       check_off (tied low in the slice)

Core reset
----------

The core reset clears all three copies, so the sequencer leaves it exactly as at power-up:

- Every slot is free. The pulses allocated before the reset are dropped with their events and lines,
  and the slot table in LUT RAM keeps its words until the next allocation of each slot rewrites them.
- The schedule is stopped (``CTRL.RUN`` and the configuration-accepted status are 0), so a new setup,
  commit and ``START`` are needed before the next pulse.
- The time counter reads 0 from the tick in which the reset is asserted through the first tick after
  it, and then counts by one. The reference is taken as lost until three edges 12 ticks apart have been
  seen, and the time is unknown until a host load at a 1PPS. The mark follows the reference edges,
  so the counter reads a multiple of 12 on the mark only if the reset ends on a reference edge.
- The TRM pins are registered with the same reset. They are low from the second tick of the reset
  (the first tick depends on where the asserting edge falls against the clock) and stay low until the
  first gate of the restarted schedule. ``trm_atten`` reads 0 over that time as well, because no event
  is shown.

The model runs the scenario after the reset as a run from power-up whose ticks are counter values
(``model/bfmodel/slice.py``, ``core_reset_run``), and the case ``resets_core`` compares the pins,
counter, link words and host answers of both parts.

Verification
------------

``make unit-sequencer`` builds the Verilator testbench ``tb/unit/sequencer/tb_sequencer.sv``,
which replays a stimulus file written from the model and logs every descriptor, TRM pin change,
commit outcome, fault level, latch and upset. ``run_unit.py`` compares the log with the model,
with ``TICKS_PER_PPS`` = 12,000 so a run covers several seconds of 1PPS. In every case but
``drop`` the transmit and receive pointers must stay on their event's slot until it ends and
between events name only the slots from the old event's to the new one's (8 cycles of margin),
and ``trm_atten`` is checked on every tick, for a channel without a window as a one-cycle event
16 cycles after its pulse is allocated.

.. list-table:: Unit cases
   :header-rows: 1

   * - Case
     - Content
   * - dither
     - four-entry dithered table, four pulses in flight, three channels
   * - commit_groups
     - commit at pulse 108 changing WINDOW, TONE, ALIGN and DDC
   * - transition
     - new three-entry table with a 600-sample transition interval
   * - guard
     - gaps of 0, 1, 15 and 16 samples before transmit k + 4 (only 16 accepted), then a late commit
   * - interlock
     - window across a transmit with the check off, receive gate and flag
   * - time_load
     - loads at 1PPS with -3 ns, 0 and +3 ns skew, counter read back
   * - reload
     - stop and restart from the epoch, pulses on the original grid
   * - upset
     - eighteen bit flips in single copies (one of them a taken bit, five the count or lag of the
       time counter), repaired on the next edge with the outputs unchanged, the count and lag within
       six edges and the whole copy within nine, and seven flips in the time copies of every region
       (two of them a mark); every time port is compared with the copies' vote on every falling edge
   * - upset_hold
     - 120 bit flips in the descriptor copies and compare registers of ``seq_events``, with the
       pins, descriptors and lines unchanged and any copy difference repaired after one tick
   * - upset_tap
     - 1,392 bit flips, every bit of every copy of the eight channel taps once, 19 cycles apart; at
       every clock edge each channel's transmit and receive ports must equal the vote of their hold,
       and the four transmit ports must agree (a tap without its vote fails here)
   * - scrub
     - ten single flips in words under their pointers (tx, rx of every channel, line time and rest),
       each word read back as its clean code five ticks later, then a second flip of another bit of
       the same word, again corrected and rewritten, with status bit 5 clear
   * - drop
     - PRIs of 520 and 530 samples, so a slot is allocated before the transmit ahead of it ends;
       double errors in the tx word of pulse 6 and the channel 0 rx word of pulse 8 before they are
       read drop that transmit and that window, and a double error in the loaded channel 3 window of
       pulse 10 leaves it unchanged; status bit 5 set
   * - retake
     - PRIs of 480 and 490 samples, so the line pointer reaches each slot while the framer still
       holds the line of pulse k - 7, with every line shown once
   * - pointer_corner
     - one PRI of 688 samples and INT_DELAY 2047, so the rx pointer of channel 0 reaches the
       slot of pulse k - 7 between windows, with a new ATTEN set at each commit; the
       attenuation word must show only the ATTEN of the window before and the one after
   * - overrun_skip
     - a framer that releases slots late, so pulses are skipped and the pointers reach the slot
       of a skipped pulse after the next pulse is allocated; every allocated pulse gives one
       transmit, window and line
   * - slot_reuse
     - one PRI of 700 samples; every 15 pulses the framer holds line h until 2 to 14 ticks
       before pulse h + 16 is allocated, so pulse h + 8 is skipped and the slot is reused while
       its old descriptors are still in the pipelines, with all six pointers on it and a new
       ATTEN set on every channel, the disabled one included (design review S11)
   * - reference_loss
     - outage over two 1PPS with drift, correction on return, flagged lines
   * - r17_pool
     - one PRI of 250 us (15,000 samples), windows closing one guard before transmit k + 4, slots
       released 7,800 ticks after the line's last position (about 100 us after the window closes), so
       five slots are held when pulse k + 4 is allocated; accepted, every pulse allocated and every
       line taken
   * - r17_depth
     - a window from 1,010 to 1,300 us after its transmit with a 250 us PRI, refused at start position
       0 by the lead rule (it also overlaps the next window of its channel); a window from 60,816 to
       75,100 samples with a 600-sample transmit and the table 15,000, 15,000, 15,200, 15,000, 15,000,
       15,000, which clears every transmit k + 4 and meets transmit k + 5 only from start position 3,
       refused by the depth rule with entry 3; the same window ending at 74,984, accepted
   * - upset_decode_len, upset_decode_start
     - bit 14 of the window length, or bit 3 of the decoded slot time, inverted in channel 1's receive
       pipeline register after the slot word decoder for every window descriptor, 0 to 3 edges after
       the descriptor first reaches it; descriptors and pins must match the model
   * - random1, random2
     - random windows, delays, channel sets, tables and transition intervals committed while
       the schedule runs, with the host writing only a drained inactive bank; refusals by
       guard, lead and gap at offsets 0 and 1, and accepted change-overs

``make time-sequencer`` (run by ``make unit-sequencer``) compares the time counter with the
voted-feedback design it replaced. The make rule takes that design from git (``TIME_REF``), renames
it and builds ``tb/unit/sequencer/tb_time_counter.sv``, which wires three copies of each design as
the sequencer does and drives both with the same random stimulus (``TICKS_PER_PPS`` = 600). The
stimulus has reference outages up to three seconds long, mark slips, 1PPS edges with up to 3 ns of
skew that are missing, early or late or wander during an outage, and host loads, three quarters of
them a few hundred ticks below a carry into bit 32 or bit 64. ``run_time.py`` runs it five times.

.. list-table:: Time counter runs
   :header-rows: 1

   * - Run
     - Content
     - Must
   * - compare_1 to compare_3
     - 300,000 ticks each; every copy's state and outputs equal the previous design's on every tick
     - pass
   * - upset
     - every bit of each copy's state and repair registers (408 bits, 1,224 upsets), at a random
       tick, the tick that takes a host load, the tick of a 1PPS correction, a tick whose increment
       carries through bit 15, or one or two ticks before a missing 1PPS moves the lag, in turn;
       the voted outputs and the region's tick and mark equal the previous design's on every tick,
       no two copies differ at once, and the copy is repaired within the limits of the repair
       latency table
     - pass
   * - upset_no_repair
     - the same with the reload held off in every copy
     - fail, with a count or lag bit not repaired

In the upset run 585 upsets (the repair registers) never changed the count, 410 were repaired at the
next edge, and the rest by the third (200), fourth (8), fifth (12) or sixth edge (9). Without the
miss test on the voted lag, upsets of the repair registers before a missing 1PPS reload a wrong lag,
and the run fails.

The top-level case ``upset_decoded`` (outside CI) hits the register after the decoder of channel
0's DDC and aligner coefficient loaders, one copy at a time, and the count and lag of each sequencer
copy during both lines of the smoke traffic. Every link word must equal the model's.

Side-by-side testbench
~~~~~~~~~~~~~~~~~~~~~~

``make sbs-sequencer`` checks the working RTL cycle for cycle against a reference revision
(``SBS_REV``, d2dbdc2 unless set). ``tb/unit/sequencer/sbs_rtl.py`` writes the reference's files
from git with every module and package renamed ``old_*``, and ``tb_sbs.sv`` drives both designs
with one random stimulus and compares every output port shortly after every rising and falling
edge. The stimulus holds random configurations written into banks not in use, commits with and
without the check and with random transition intervals, starts, stops, resets, host loads, a
reference with outages and phase slips, a 1PPS that is early, late or missing at times, table
reads, a framer that holds lines and releases slots after random delays, and releases timed a few
ticks before the next allocation of the slot. A host load far from the running count is made
only while the schedule is stopped with every slot free, and no start follows until it has acted,
because the 22-bit event tests differ from the reference after such a step (see Event timing).
``+far_loads`` lifts that rule. The other loads step the counter by up to 1.5 million ticks. Each seed prints its counts of transmits, windows, calibration
gates, lines, allocations, overrun skips, slot reuses within 16 ticks of the release, interlock
ticks, commit answers by outcome and reason, starts, stops, loads, 1PPS edges, outages and resets.

``make sbs-sequencer-plant`` builds the working RTL with ``trm_cal_en`` held one tick longer at the
end of every calibration gate and passes only when the comparison fails.

Departures and additions
------------------------

* The time counter has one port of ``tick`` for the register file, sum and framer and one
  ``chan_tick[c]`` and ``chan_mark[c]`` for each channel, each from registers of its own (see
  Time counter). There is no common ``mark`` port.
* The line descriptor adds ``ln_ready`` (the framer's take), and the time tag is formed by the
  framer from ``tick``.
* The per-line fault flags come from the framer sampling ``ref_lost`` and ``time_unconf``.
* ``RANGE_DELAY`` is 20 bits, as in the register map.
* ``check_off`` has no register yet. ``sched_run`` is the RUN bit of CTRL.
* ``cm_entry`` carries the start position, and the offset of the change is in ``status``.
* The lead rule of the commit check asks for 264 samples, 8 more than the 256 of the event
  interface, to cover the descriptor pipelines. A configuration within those 8 samples of the
  256-sample limit is refused with reason 6.
* ``cm_ack`` comes after two check passes, and descriptors reach the ports some ticks after
  a pointer moves (see Events and lines). Pulses are allocated 1021 ticks before T_k.
* A transmit or window whose slot word has a double error before its descriptor is loaded is
  dropped, and its line leaves with T1 bit 6 (see Double errors).
* The copies keep no count per slot of the ticks since its transmit. The events are shown one at
  a time under the pointers, so a count per slot would need a selection of eight counts for each
  of five pointers in every copy, and a narrow count cannot follow a counter step the way the
  32-bit distances did. Each copy instead tests the events under its pointers against bounds
  fixed when their descriptors are formed, in 22 bits (see Event timing).
