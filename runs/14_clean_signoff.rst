Run 14: make signoff from a clean checkout
==========================================

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of the repository, with an empty
``build/``, on this machine (15 cores, 48 GB), beside one other job (the kit's extra DRC
rules on run 11's closed base, ``runs/11_drc_extra.txt``, at lower priority). The tool's
own lines are in ``runs/14_clean_signoff.txt``.

Thread counts
-------------

Commit 38d3f36 pinned the thread counts of run 11 and run 12 in the build: 8 threads for
every flow stage but global routing (``GRT_CORES = 7``), 8 for the closure round, and 7, 8,
7, 7 and 8 for the five ECO rounds (``ECO_ROUND_CORES`` in ``flow/eco.mk``), since the flow
repeats exactly only at the same counts and ECO rounds 3 to 5 name cells of run 11's
database. The same commit lets round 4 alone keep the 80 markers of its detailed route
(warning FLW-955), which round 5 removes by moving the buffer and rerouting its net; every
other round fails on a marker. The rounds' own sign-off runs now time the round only
(``ECO_SIGNOFF_ONLY = timing``), since the last round is signed off whole by
``make eco-signoff``.

First run (commit 38d3f36)
--------------------------

Started 02:54:08 UTC; the flow reached the closed base's GDS at 04:27 (synthesis to
placement 8 minutes, clock tree 10, global routing 26, detailed routing 25, final report
5, closure round 15 and its report and GDS 5); the sign-off steps ended at 04:42:16, 14
minutes after the GDS (1 h 48 min in all).

* Every stage's database had the same content as run 11's: the hash that the flow logs
  for each database was equal from synthesis to the closed base, but for global routing's
  (``5_1_grt.odb``, 36 bytes shorter), whose DEF and route guides were compared and are
  identical; detailed routing's database and everything after it had run 11's hashes again.
  The closed base's ``6_final.odb``, ``6_final.def`` and ``6_final.v`` are byte for byte
  those of run 11. The flow's final report: setup +0.325 ns at slow, hold +0.025 ns at fast.
* The base's whole sign-off: **SIGNOFF PASS foyle_det, 29 passed**; figures written to
  ``runs/signoff.csv``, equal to those committed from run 11.
* The project's own checks passed: feed points against the grid, the floorplan check on
  the routed database, scan shift through all nine chains, the clock tree at both corners
  (skew 0.827 ns slow, 0.511 ns fast; port registers within 0.305 ns of the mean; banks
  within 0.060 ns of their capture flops), utilization 53.1%, and the four-state run of
  the final netlist.
* ``make eco`` stopped at once: ``No rule to make target
  'build/foyle_det/eco/round4/results/6_final.odb'``. Each round's database is written by
  the rule of its GDS, and the next round named the database; in the development tree it
  existed. So ``make signoff`` failed on the ECO step only.

Fix: commit 4875ab5 states that each round's database, and the start database, are made
with their GDS. ``make -n eco-signoff`` on a clean clone then lists all five rounds.

Second run (commit 4875ab5, same checkout)
------------------------------------------

The checkout was brought to 4875ab5 (``flow/eco.mk`` and the integration notes only) and
``make signoff SIGNOFF_FLAGS=--record`` started again at 04:49 UTC. The flow and the
closure were up to date by their input hashes and did not run again.

* The base's whole sign-off: **SIGNOFF PASS foyle_det, 29 passed** (setup +0.3255 ns at
  slow, hold +0.0154 ns, 80.1 mW; the drc check without the kit's extra rules).
* Own checks: passed, as in the first run.
* ECO rounds 1 to 5 ran at their pinned counts; each round's DEF is byte for byte run 12's.
  Round 4 left its 80 markers (FLW-955), round 5 none.
* The ECO revision's whole sign-off (``make eco-signoff``): **SIGNOFF PASS foyle_det_eco,
  30 passed** (setup +0.0542 ns at 8.695 ns, hold +0.0154 ns, 83.7 mW; frozen, equiv and
  the cell-count goal pass); the ECO's own count: 46 standard cells added, resized or
  moved (0.06%, bound 2,295); scan shift through all nine chains passed.
* ``make signoff`` ended at 06:44:29 UTC: ``signoff: every step passed`` (115 minutes after
  the GDS, the ECO rounds included). ``runs/signoff.csv`` as written by this run is
  byte for byte the committed file (both revisions' rows).

Time from a clean checkout to every verdict: 1 h 48 min to the base's verdict, and 3 h 28 min
in all (the first run's 1 h 33 min to the closed base's GDS and the second run's 115 minutes
of ECO rounds and sign-off runs side by side), within the six hours that a ``make signoff``
may take on this machine. The ECO rounds run one after another, since each starts from the
database and parasitics of the one before.
