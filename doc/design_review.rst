Design review
=============

The plan was checked before design work, from the requirements and the plan alone,
by working concrete cases through it, and it was checked a second time later. Each
row is a fault that a concrete case showed, with the fix now in the specification and
the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A full list of 32 and a pick whose re-evaluated region holds 12 new maxima
       (delays d-3, d-1, d+1, d+3 at bins b-2, b, b+2). An unsorted list needs 25 to
       41 cycles to evict, a sorted one with one insert a cycle 29.
     - high
     - Sorted list with two inserts a cycle, pipelined one cycle behind each bin row
       of the re-evaluation. Worst iteration planned at 20 cycles, asserted at 24.
     - Run ``dense``, the RTL assertion, CANCEL_CYCLES in every status word
   * - R2
     - The count is reset at binary 0x555555 (Gray 0x7FFFFF). The falling bits
       resolve in different clk cycles, so the core can read Gray 0x7F0000, a time
       2.67 ms ahead, without a flag.
     - high
     - The core accepts only the previous sample or its Gray successor, and
       otherwise marks the timestamp invalid until eight increments are accepted.
     - Unit test ``tests/unit/det_time_sync_tb.sv``, run ``tref_reset``
   * - R3
     - The report's 64 bits are all taken by delay, bin, energy, window and
       timestamp, so a report cannot carry a timestamp flag.
     - medium
     - TS_INVALID is in the status word, since every report of a window shares the
       timestamp at T0.
     - Run ``tref_reset``
   * - R4
     - A burst saturates three neighbouring cells. A strict maximum loses the
       burst, a non-strict one reports it three times. A window of zeros ties 4,096
       cells.
     - high
     - Strictly greater than neighbours earlier in scan order, at least equal to
       later ones. A saturated pick clears its saturated footprint cells. A
       candidate must exceed FLOOR x THRESHOLD.
     - Run ``edges``
   * - R5
     - A second in_first at beat 600 restarts the grid inside a window, so words
       300 to 511 add to stale sums. Pulses 100 beats apart end windows in 800
       cycles and collide with the previous scan.
     - high
     - A grid is exactly 1,024 beats. A misplaced or missing in_first aborts the
       window. The ingress waits for in_first after a core reset.
     - Run ``gaps_first``, gate-level runs from random starts
   * - R6
     - A cap of 4 written before T0 of window n is committed at window n+1's
       first beat, which comes before window n's cancellation, so window n stops
       after 4 reports.
     - high
     - THRESHOLD, WINDOW, TEMPLATE and CAP are copied at each window's first beat
       and travel with that window.
     - Run ``config``
   * - R7
     - The unit estimates sum to 35,300 cells without ties and hold cells, about
       0.85 mm2, 56% of the planned core.
     - medium
     - Unit estimates revised to about 39,000 cells, outline sized from the
       synthesized area.
     - First synthesis, utilization check on the placed and routed design
   * - R8
     - A 14.4 Mcps carrier needs 112,500 symbols a second; 115 MHz over 1,024
       cycles gives 112,305, so one grid in about 577 is lost.
     - medium
     - None in the block, since the clock is fixed at 115 MHz. The integration
       notes give the shortfall and the period of 8.680 ns that would close it.
     - :doc:`integration`, FIGURE cycles_per_symbol of 1,024
   * - S1
     - The core is reset while reports are leaving. With an asynchronous clear the
       reset tree reaches out_data and out_valid at different times, so the
       demodulator can take a report with some bits cleared.
     - high
     - Both edges of ``rst_n`` are synchronized, and the clk domain uses the result
       as a timed synchronous reset, so out_* change only at clock edges. Clock
       gates are open during reset.
     - Run ``core_reset`` (reset during report output), timing of the reset
       synchronizer's output in sign-off
   * - S2
     - An unexpected in_first at beat 500 can be read as beat 0 of a new window or
       as an abort only, and the two readings put every later window 1,024 cycles
       apart.
     - high
     - An unexpected in_first aborts the window and is itself beat 0 of the new
       one. Only a missing in_first makes the ingress wait.
     - Run ``gaps_first``
   * - S3
     - A time-reference reset alone could be read as making the ingress wait for
       in_first, which drops the window and needs a crossing that does not exist.
     - medium
     - Only a core reset makes the ingress wait. A time-reference reset alone
       affects only TIMESTAMP and TS_INVALID.
     - Run ``tref_reset``
   * - S4
     - Three saturated peaks and a cap of 2. A re-evaluated peak enters the list
       again with the same energy, and a list that inserts behind equal entries
       reports a different second peak than a scan-order model.
     - medium
     - One total order for picking and dropping: energy, then lower bin, then
       lower delay, whatever the insertion time.
     - Run ``edges`` (equal energies), run ``dense``
