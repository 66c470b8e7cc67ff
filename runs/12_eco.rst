Run 12: the 115 MHz revision by timing ECO on the signed-off base
==================================================================

The rounds start from run 11's closed database (``build/foyle_det/base_closed``), which
gave SIGNOFF PASS at 9.090 ns (``runs/11_closed_signoff.txt``). Each round reads the
previous database with sign-off's parasitics of it at 8.695 ns, makes its edits
(``flow/eco/roundN.tcl``), routes the changed nets incrementally through
``flow/eco.tcl``, and is judged by a whole ``signoff run signoff/foyle_det_eco.toml``
(``make eco-roundN``). The base timed at 8.695 ns: setup -0.0695 ns at slow on 7
endpoints, hold +0.015 ns.

.. list-table::
   :header-rows: 1

   * - Round
     - Edits
     - Estimate after the edits
     - Sign-off, setup at slow
   * - 1 (``repair_timing -setup``, margin 0.05 ns, buffers capped at 1%)
     - 2 buffers added, 11 cells resized, 4 pin swaps: 13 cells; 34 nets routed again
     - -0.011 ns
     - -0.0096 ns, 2 endpoints (u_cand.entry_x[10] to u_cand.entry[84])
   * - 2 (sizing and pin swaps only, margin 0.10 ns)
     - 12 cells resized, 5 pin swaps: 12 cells; 41 nets routed again
     - -0.009 ns
     - -0.0083 ns, 2 endpoints (u_map.u_bank0 A_DOUT[39] to u_map.bank_capture[39],
       and the u_cand path)
   * - 3 (by hand, ``flow/eco/round3.tcl``)
     - a sg13g2_buf_16 at the middle of a 494 fF bank read wire, a sg13g2_buf_4 behind
       the sg13g2_a221oi_1 ``_144475_`` (88 fF at 1.75 ns slew), ``place18072`` from
       sg13g2_buf_1 to sg13g2_buf_4: 3 cells
     - +0.054 ns
     - -0.0831 ns, 1 endpoint (the bank read path)
   * - 4 (by hand, ``flow/eco/round4.tcl``)
     - round 3's read-wire buffer moved into the east strip: 3 cells moved with the
       legalizer's shifts
     - not estimated (moved cells keep the annotated parasitics)
     - slack passed (30 of 30 items), but routing and lvs failed: 18 Metal5 shorts
       (``runs/12_eco_round4_signoff.txt``)
   * - 5 (by hand, ``flow/eco/round5.tcl``)
     - the same buffer moved to the strip at its driver's height (band A), and no
       Metal5 global-routing capacity over the banks in this round: 1 cell moved
     - not estimated
     - see below

Round 2 first tried buffering as round 1 did, and stopped in the resizer with RSZ-0074
(``Failed to build tree from global routes``, a net whose guides reach four of its five
pins), so it sizes only. Every round routed with 0 markers and no antenna violation.

Round 2's sign-off run also failed power and ir: the configuration's workload ran the
bench at 9.09 ns while the revision signs off at 8.695 ns. ``signoff/foyle_det_eco.toml``
now runs the workload with ``+period_ns=8.695`` (``[power] workload``). Frozen, equiv,
rtl, gatesim, clocks, electrical, antenna and routing passed on round 2.

Round 3's buffer went to the middle of the straight line between its driver and its load,
which lies over the map column's middle bank pair: the wire runs from band A (y = 1043 um)
to band B (y = 627 um), is routed round the banks through the east strip, and still carried
489 fF after the buffer, which added its own delay (-0.0831 ns). Round 4 moves the buffer
into the east strip at the height of the gap between the middle pair, 20 um east of the
banks, where each half of the wire stays on its own side.

Round 4's incremental global route gave the buffer's first net a guide over the map banks,
and the detailed router ran Metal5 the wrong way between the banks' straps: it ended with
80 markers, which ``flow/eco.tcl`` did not then check, and sign-off found 18 Metal5 shorts
against VDD and VSS. ``flow/eco.tcl`` now fails a round whose detailed route leaves a
marker. Round 5 moves the buffer to the east strip at the height of its driver in band A,
and takes Metal5's global-routing capacity off the banks for its reroutes; its detailed
route ended with 0 markers.

Round 5's sign-off
------------------

``signoff run signoff/foyle_det_eco.toml -D variant=eco/round5 -D start=base_closed -j 11
--record`` (``runs/12_eco_signoff.txt``). The ECO's own count over the five rounds
(``scripts/eco_count.tcl``, ``runs/12_eco_count.txt``): 6 cells added, 24 resized, 16
moved, 46 in all (0.06% of the base's 76,526 standard cells; bound 2,295). Scan shift
through all nine chains of round 5's database: passed.

Every round's sign-off run passed equiv against the frozen RTL (rounds 1 to 4 as well).
Round 1's run was stopped after its timing and equivalence checks, to start round 2.
