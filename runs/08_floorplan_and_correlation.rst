Run 08: bank keep-outs, corner parasitics and timing-driven placement
=====================================================================

Run 08 builds the frozen RTL (commit a031be4) from synthesis to GDS with the flow of
commit a46cc50 (``make gds VARIANT=base NUM_CORES=8``) and was judged by one whole
``signoff run signoff/foyle_det.toml -D variant=base -j 8`` (``runs/08_signoff.txt``,
``runs/08_worst_paths.txt``). It carries the fixes that run 06's sign-off and run 07
called for.

Changes
-------

- Floorplan: every bank keeps 10 um on its pin edge and 7.2 um on its sides (halo and
  hard blockages), and the middle pair of each column stands one row (3.78 um) apart.
  The floorplan check holds each figure.
- Power grid: the banks' Metal5 straps end inside the banks, and the TopMetal1 straps
  take the offset (33.4 um) that leaves every strap 11.76 um from a bank's side edge.
- Parasitics: the flow's estimates take sign-off's corner factors on the fitted
  capacitance (1.12 slow, 0.88 fast) and sign-off's via resistance, and
  ``scripts/final_timing.tcl`` extracts the routed design as sign-off does.
- Constraints: the flow holds test_mode at 0 and sets sign-off's fanout limit of 8.
  Repair works 20% inside the Liberty slew and capacitance limits.
- Placement is timing-driven. The clock tree's buffers stand 200 um apart and its
  nets route on Metal3 to Metal5. Each scan input gets a delay cell at its first flop.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Placement (ideal clocks, slow, flow constraints)
     - +0.340 ns worst setup, -0.003 ns worst hold
   * - Global routing
     - no overflow; Metal2 34.2%, Metal3 34.7%, Metal4 11.8%, Metal5 12.6%
   * - Repair after global routing
     - setup -1.410 to +0.127 ns; hold at fast from -1.332 ns on 3,399 endpoints
       to -0.037 ns (inside the 0.05 ns margin) with 3,562 iterations
   * - Detailed routing
     - 22,755, 7,795, 6,917, 169, 1 and 0 markers in rounds 0 to 5; antenna repair
       from 21 to 4 to 0 violations, each round rerouted to no marker
   * - Routed timing, ``scripts/final_timing.tcl``
     - setup -1.495 ns at slow (total -3.045 ns), hold -0.061 ns at fast,
       22 slew and 516 capacitance pins over the flow's limits

The flow's own report (one nominal extraction for both corners) read -0.79 ns. With
the corner factors the flow's routed setup figure equals sign-off's to the
picosecond (-1.495 against -1.4946 ns).

Sign-off
--------

SIGNOFF FAIL with 24 checks passed. drc and antenna fail only on their stale pending
rows: the deck ran clean (no M1.b, NW.b1, M5.b or TopVia1 marker, run 06 had 730),
and no net breaks the antenna rule. lvs, ir, equiv, rtl, gatesim, crossings,
routing, grid and macros pass. Open:

- slack: setup -1.495 ns at slow on 12 endpoints, all behind nets that cross the
  middle map banks. The worst starts at ``u_map.bank_capture[75]``, whose flop in band
  A drives an inverter in band B 480 um below it. The banks block Metal1 to Metal4 and
  Metal5 runs east to west, so the net detours round the pair (448 fF, 2.82 ns slew).
  Hold misses by up to 0.163 ns at slow and 0.072 ns at fast on 5 to 11 endpoints.
- clocks: two ingress port registers 1.19 ns from the mean at slow (limit 0.5); they
  hang on the gated window branch. One clock pin at 285 ps slew.
- electrical: 22 slew and 4 capacitance pins (the same detouring nets), fanout 32 and
  16 at the roots of two gated subtrees, and five scan_out ports with no buffer.
- record: the figures changed with the outline.

The extra DRC rules were left out of this run (``[decks] extra_rules = false``) and
have not been run on run 08. Density was not checked.

Next
----

The closure round (``make closure``, ``flow/closure/round1.tcl``) repairs slew,
capacitance, setup and hold on the routed database with the extracted parasitics,
then routes the changed nets again. The port-register skew, the subtree fanout and the
scan_out buffers need changes to the tree stage and are not in that round.

Own checks
----------

On run 08's routed database (``make check-final-floorplan check-route
CHECKED=build/foyle_det/base/results``, ``tests/fourstate/run.sh``):

- Floorplan: passed, utilization 53.0%, every bank's halo 10.0 um on its pin edge and
  7.2 um on its sides, the middle pairs 3.78 um apart, no cell inside a halo.
- Scan shift: all nine chains flushed with no mismatch (848 and 849 flops in clk, 49
  in tref_clk).
- Four-state simulation of 6_final.v: passed.
- Clock tree: the first call stopped (``slow is not the name of a scene``), because
  the layer file now names both flow corners and the check opens one. The check now
  takes only its own corner's lines; it then passed at both corners. Slow: 6,791 clk
  registers at 1.526 to 2.076 ns (mean 1.843, skew 0.551 ns), banks 0.001 to 0.027 ns
  from their capture flops, port registers at most 0.259 ns from the mean. Fast:
  0.669 to 0.911 ns (skew 0.242 ns), port registers at most 0.116 ns from the mean.
  These arrivals do not match sign-off's (mean 2.82 ns at slow, and
  u_ingress.win_timestamp[19] at 4.013 ns). The check extracts with the nominal rules
  and no corner factor, which explains part of it; the cause of the rest is not found,
  so the check's port-register figures are no substitute for sign-off's clocks check.
- The new floorplan items (side halos, middle gap) were not shown failing on a damaged
  database; the fault script damages a bank's orientation only.
