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
       otherwise marks the timestamp invalid until eight increments are accepted. A
       running flag crosses beside the count, 0 during a time-reference reset, so that
       a reset that clears the count to the accepted value or its successor (at the
       wrap) is seen too.
     - Unit tests ``tests/unit/det_time_sync_tb.sv`` and
       ``tests/unit/det_timebase_sync_tb.sv``, run ``tref_reset``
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

Clock tree of release 1.1
-------------------------

The clock tree was replanned for power (:doc:`specification`, Clock tree) and the new
section was checked in the same way before the tree was adopted, from the requirements and
the section alone. Each row is a fault that a worked case showed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The ingress threshold gates clock 116 flip-flops each from x = 100 to 2,620 um, and a
       cancellation row gate 64 over up to 1,456 by 427 um. Matching stage counts leaves
       them 0.4 to 0.6 ns behind the free flip-flops (skew 0.56 ns against 0.45), and at
       the fast corner a scan hop into a row register misses hold by about 0.14 ns.
     - high
     - A gate whose flip-flops lie on both sides of a bank stack is cloned, one gate for
       each part, and each gate moves to the centre of its flip-flops. Once timed, a gate
       more than 60 ps off the mean moves to the tree net whose arrival suits it.
     - Run 17 (placed tree: skew 0.67 ns at slow, against 2.59 ns before cloning)
   * - C2
     - The insertion estimate of 1.4 to 1.7 ns does not follow from seven stages of 0.15 to
       0.2 ns. With the buffers sized to just meet 0.25 ns of slew, the trunk, centre and
       upper stages take 0.27 to 0.37 ns each, so a free flip-flop sees 2.05 to 2.15 ns.
     - medium
     - The buffers above the leaves are sized for 0.15 ns of slew, the centre buffer is
       gone (each region's top drives its own branch), and the insertion is stated from
       the timed tree.
     - Run 17 (mean 2.03 ns at slow on the placed tree, 2.20 ns at global routing)
   * - C3
     - In the east strip's north half, 32 gates of 28 and 64 flip-flops enter at level 4,
       but an equal share of the region's fanout gives only 3 level-4 buffers, 24 load
       slots for 41 loads. The kit's fanout limit of 8 would be broken.
     - high
     - Each level's number of buffers is set from the room that the level above needs for
       the gates entering there, and the build stops with an error if a level would
       exceed 8.
     - Run 17 (no clock net above 8 loads; sign-off's fanout check)
   * - C4
     - Band A's 1,016 flip-flops fill its 127 leaves of 8, so its four banks' clock pins
       and any port register that moves find no leaf with room.
     - high
     - Leaves take 7 sinks, one under the limit.
     - Run 17 (all eight banks hung within 0.102 ns of their capture flip-flops)
   * - C5
     - One centre buffer drives 5,002 um of branch wire (0.60 to 0.76 pF), more than a
       buf_16 can drive under 0.25 ns of slew, and the east branches cross the map column
       where no buffer can stand.
     - medium
     - The centre buffer is removed, and each region's top buffer stands at the end of the
       trunk and drives its own branch.
     - Run 17
   * - C6
     - The power estimate counts only pin capacitance. A buf_2 uses 0.020 pJ a cycle inside
       against 0.0038 pJ for its input, so 1,150 buffers cost about 2.5 mW, not 0.6 mW, and
       the gated subtrees alone would cost 14.7 mW while open.
     - medium
     - The budget is derived from release 1.0's measured breakdown (the gated branches took
       0.7 mW of 24.2 mW on the workload) and the buffers' internal energy, and the
       breakdown of each new tree is measured the same way.
     - Run 16 (``make power-breakdown``)
   * - C7
     - A delay cell in front of a leaf adds 0.31 ns at slow, 70% of the skew aim, so it
       cannot balance branches that differ by 0.10 ns.
     - low
     - No delay cell is used. Regions are balanced by taking buffers one size down, and
       leaves by one size up or down.
     - Run 17 (region means within 70 ps on the placed tree)
   * - C8
     - The floorplan section gave a core of 2,560.32 by 1,598.94 um, while the placed core
       that the tree is planned on is 2,662.08 by 1,663.20 um.
     - low
     - The floorplan section gives the outline of the database, with the 1.54 growth
       factor that sizes it.
     - Runs 07 and 14
