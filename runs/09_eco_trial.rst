Run 09: trial ECO round at 8.695 ns on run 07
=============================================

The ECO scripts (``flow/eco.tcl``, ``flow/eco/round1.tcl``, ``flow/eco.mk``) were tried
on a copy of run 07's routed database (``build/foyle_det/eco_try``), since no base
database is signed off yet. Round 1 repairs setup with new buffers capped at 1% of the
cells and no buffer removal, legalizes only the changed cells, reroutes their nets,
repairs antennas and fills. Sign-off ran with ``signoff/foyle_det_eco.toml`` on the
start and on the round, for timing, frozen, goals, equiv and rtl only.

.. list-table::
   :header-rows: 1

   * - Sign-off at 8.695 ns
     - Start (run 07)
     - After round 1
   * - Setup, slow
     - -1.763 ns (84 endpoints, -23.59 ns in all)
     - -0.480 ns (6 endpoints, -1.136 ns in all)
   * - Hold, fast
     - -0.523 ns (1,031 endpoints)
     - -0.521 ns (1,068 endpoints)
   * - Cells added, resized, moved (sign-off)
     - 
     - 37, 168, 104 (309 against the bound)

``frozen`` passed 6 of 6 (no cell removed), ``equiv`` passed, ``rtl`` passed 7 of 7
with two compare points on random cycles, scan shift flushed all nine chains, and the
router and antenna checks left no violation. ``make eco-count`` gave 325 cells (0.44%),
16 more than sign-off's figure because it counts the round's antenna diodes. It was
seen failing on a database with every 25th cell moved (3,302 cells) and on a missing
start database.

The worst remaining path, ``u_map.dump_energy[16]`` to ``u_map.word_sum[13]``, is an
adder between flops. Hold, electrical and clock misses were already in run 07. The
round held flops and banks with dont_touch then; that was later found to stop
repair_design from buffering nets into them (``runs/08_closure.rst``), and the rounds now
hold only the clock nets and the tree's buffers.

The functional mode's setup uncertainty stays 0.273 ns, not 3% of 8.695 ns (0.261 ns):
the locked 110 MHz entry sets 0.273 ns as the least, and a tighter entry can only raise
it (sign-off's sdc check failed 0.261 ns). That is 12 ps stricter than the revision's
constraint.

Not done: the record rounds on a signed-off base, a second round, a whole sign-off of
the revision, and the views of the base revision.
