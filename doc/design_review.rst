Design review
=============

The plan was reviewed against the requirements by working concrete cases through it. Each row gives the
failing case, its severity, the fix now in the design, and the test or run that covers it. A row whose
test does not exist yet says so.

Findings on the first plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The FIFO read side started at a mark after a fixed wait, so the start fill was the wait plus 0 to 11
       and a restart could move a channel by several samples against the others.
     - serious
     - Write side starts on the mark carried into the ADC domain on a register-chosen edge, read side a
       fixed time after the same mark, fill checked, CLKDIVF phase fixed against the frame.
     - ``unit-capture`` (phase sweep subset), ``unit-capture-full``; top-level sweep not yet written
   * - R2
     - With the PLLs fed only by the reference, a lost reference lets core_clk drift against the ADC
       clocks, slips the FIFOs and can over-clock the core.
     - serious
     - DCSC feeds both PLLs from the reference or from a live ``adc_sclk`` divided by 12.
     - not yet written
   * - R3
     - Per-unit bank switches mixed pulses around a commit, and banks in use could be overwritten.
     - serious
     - Per-event bank selection from the slot, banks released only when no slot names them, scrubber holds
       its port from read to write-back.
     - not yet written
   * - R4
     - A reload stepped the new PRI table from the original start, and a 1PPS on a reference edge could load
       the counter one tick off.
     - serious
     - Schedule epoch per commit, reference and 1PPS sampled on the falling edge, loads on the mark.
     - not yet written
   * - R5
     - A dithered PRF could put a transmit inside a window.
     - serious
     - Commit check over every start position of the dither sequence, triplicated interlock.
     - not yet written
   * - R6
     - A 5-multiplier fractional-delay FIR cannot hold 0.1 dB of ripple.
     - serious
     - Half a sample from the decimation phase, 7-tap FIR for +-0.25 sample, 9 multipliers an aligner.
     - not yet written
   * - R7
     - A 1,024-entry NCO table gave 68.5 dB SINAD against 73.5 dB in double precision.
     - serious
     - First-order Taylor correction on two multipliers.
     - not yet written
   * - R8
     - Flags and calibration results known only after the line could not reach its header.
     - serious
     - Trailer after the last sample, minimum gap of trailer plus header.
     - not yet written
   * - R9
     - The right-hand third of the device had 48 multipliers for 54.
     - serious
     - Regions on DSP column gaps with a pre-place demand count.
     - not yet written
   * - R10
     - A wrong FREQUENCY, swapped LOCATEs or a wrong speed grade passed CI.
     - serious
     - LPF generated from the pin table and checked against the tables and the Makefile.
     - ``check-pins`` and its mutation test
   * - R11
     - Table RAM was counted at 36 bits on a port the scrubber shares.
     - moderate
     - RAM counted by port mode, 14-bit replica samples.
     - not yet written
   * - R12
     - Triplicating whole tables overran the control budget.
     - moderate
     - Tables and inactive banks in scrubbed SECDED RAM, only live state triplicated.
     - not yet written
