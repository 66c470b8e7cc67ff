Run 18: the planned tree balanced on the routed extraction, and the base closed on it
=====================================================================================

Run 17 left the planned tree with 0.659 ns of skew at slow on the routed extraction against
the 0.45 ns aim, because the tree step balances on placement estimates that do not predict the
routed order of the regions. Run 18 adds a balancing step on the routed extraction
(``flow/closure/tree_balance.tcl``, the first step of the closure round when
``CLOCK_TREE=planned``), finds and fixes the cause of the latest branches, and closes the
base and its 115 MHz revision on the planned tree. The placed database is release 1.0's
(run 15's clean build of 2cf3358), whose inputs up to placement are unchanged; from the tree
step on, the stages ran in this checkout with the flow of commits db8ed7c (tree, global and
detailed routing) and 2b13d15 (closure), at the build's thread counts (8, global routing 7),
and the trials at 2 to 4 threads.

The balancing step, tried on run 17's routed database
-----------------------------------------------------

The step times the tree on the extraction that the closure round reads (the project's
``scripts/final_timing.tcl`` extraction, the same figures as sign-off's) and only resizes tree
buffers (sg13g2_buf_1 to buf_16), so every net keeps its routed wire and the extraction
still times the change. Tried on run 17's routed database with the slow corner's parasitics
(trials that sourced the step into a timing session, with no routing after it):

.. list-table::
   :header-rows: 1

   * - Step, slow corner
     - Min ns
     - Mean ns
     - Max ns
     - Skew ns
     - Worst register clock slew
   * - Run 17 as routed
     - 1.243
     - 1.529
     - 1.902
     - 0.659
     - 0.289 ns
   * - Leaves over 0.20 ns of slew resized (93)
     - 1.243
     - 1.526
     - 1.893
     - 0.649
     - 0.199 ns
   * - Pass 1, top down toward 1.545 ns (591 resized)
     - 1.412
     - 1.554
     - 1.724
     - 0.312
     - 0.200 ns
   * - Pass 2 (93 resized)
     - 1.412
     - 1.552
     - 1.722
     - 0.310
     - 0.200 ns

The flow's timing of the same state read setup +0.158 to +0.254 ns and hold -0.051 to
-0.017 ns. A first version that refused any size whose loads stayed over the slew bound could
not move the upper levels, whose long wires hold their loads over 0.20 ns at every size (the
east strip's top drives eight buffers at 0.37 to 0.43 ns); a size there may now only not make
the worst slew worse, and the register pins keep the strict bound.

The base on the planned tree, first attempt
-------------------------------------------

The tree step of commit 5354c25 (leaves sized for 0.20 ns), routed, read 0.834 ns of skew
at slow on the extraction (min 1.245, mean 1.574, max 2.080 ns), and the balancing step could
take it only to 0.561 ns. The arrivals, in bins of 50 ps, read 1.40: 70, 1.45: 138,
1.50: 369, 1.55: 866, 1.60: 2,937, 1.65: 1,282, 1.70: 421, 1.75: 127, 1.80: 121,
1.85: 305, 1.90: 131, 1.95: 24. The latest registers were all behind clock gates whose
subtree already ran on sg13g2_buf_16 at every stage, so no size could bring them earlier:
``u_cancel.g_row[1].g_word[1]``'s gate stood at (2,374, 488) um and its leaves at (2,129, 684)
and (2,166, 578), and its flops arrived at 1.97 ns. Placement had left 24 gates of a single
region 125 to 400 um from the centre of their flops (the four energy product gates with 136
flops each at 287 to 397 um, the sixteen report gates at 169 to 217 um, three cancellation
gates at 126 to 347 um); the tree step moved only the cloned gates. The earliest registers sit
in the west strip behind buf_1 at three levels, already the smallest size.

Its closure round also stopped in detailed routing on DRT-0218 ("Guide is not connected to
design"): the incremental global route had left a net's guides apart from one of its pins.
``flow/eco.tcl`` now checks every unrouted net's guides, and a net whose guides do not join
all its pins (a pin's centre may lie up to 4 um outside its routing cell) gets the same guides
as a net without any, beside its own. On run 17's routed database the check finds no such net
among 69,805 guided nets, and it finds the net whose guides over one pin were removed.

The fix: every clock gate moves to the centre of its flops at the tree step (commit
db8ed7c), as the specification's plan says, the cloned ones as before and the 24 others too.

The base on the planned tree, closed
------------------------------------

With the gates at their flops, the tree step (placement estimate, slow) read region means of
1.664 to 1.839 ns before and 1.767 to 1.839 ns after balancing; global routing ended with no
overflow and the clock-tree check read 2.078 ns mean and 0.684 ns skew on its estimate, which
reads clock wires long (run 17). Routed and extracted, before the closure round: setup
+0.169 ns, hold -0.049 ns (``scripts/final_timing.tcl``).

The closure round (``make closure``, flow of commit 2b13d15):

.. list-table::
   :header-rows: 1

   * - Step, slow corner
     - Min ns
     - Mean ns
     - Max ns
     - Skew ns
     - Worst register clock slew
   * - Routed, before the round
     - 1.262
     - 1.569
     - 1.861
     - 0.600
     - 0.247 ns
   * - Leaves over 0.20 ns resized (21)
     - 1.262
     - 1.569
     - 1.861
     - 0.600
     - 0.199 ns
   * - Pass 1 toward 1.561 ns (618 resized)
     - 1.405
     - 1.567
     - 1.677
     - 0.271
     - 0.200 ns
   * - Pass 2 (107 resized)
     - 1.405
     - 1.563
     - 1.667
     - 0.262
     - 0.200 ns

686 tree buffers changed size (tree cells after it: 87 buf_1, 551 buf_2, 240 buf_4, 284 buf_8,
186 buf_16, 110 gates). On the extraction the flow then read setup +0.312 ns and hold
-0.020 ns; the repairs inserted 12 buffers against slew, fanout and capacitance, resized 3
cells for setup and inserted 23 hold buffers (+0.391 / +0.050 ns on the estimate). 722 cells
changed in all and 935 nets were routed again: 51 new nets had no guide and 166 had guides
that did not join all their pins, and each got guides of its own (a box over its pins, or
boxes joining its pieces, at most 914 um). The detailed route ended with no marker, and the
closed database read setup +0.381 ns and hold +0.034 ns.

Sign-off and the project's checks on the closed base:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 15)
     - Planned tree (run 18)
   * - Sign-off
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed (``runs/18_base_signoff.txt``)
   * - Setup at slow, hold (sign-off)
     - +0.3255, +0.0154 ns
     - +0.3814, +0.0380 ns
   * - ``power_mw``, workload at 9.090 ns
     - 80.08 mW
     - 63.07 mW
   * - Clock network, registers, logic, macros (``make power-breakdown``)
     - 24.23, 19.37, 10.00, 26.47 mW
     - 7.81, 19.17, 9.62, 26.47 mW
   * - Clock cells
     - 2,611 (2,147 buf_16)
     - 1,467: 87 buf_1, 557 buf_2, 240 buf_4, 285 buf_8, 188 buf_16, 110 gates
   * - Stages from the pin to a register
     - 13 to 18
     - 6 (6,640 registers) or 7 (151)
   * - Clock wire and pin capacitance
     - 59.5 and 60.6 pF
     - 39.2 and 29.3 pF
   * - Mean insertion of ``clk``, slow / typical / fast (own check)
     - 2.865 / 1.872 / 1.317 ns
     - 1.580 / 1.060 / 0.753 ns
   * - Skew of ``clk`` at slow / typical / fast (own check)
     - 0.827 / - / - ns
     - 0.270 / 0.241 / 0.219 ns
   * - Sign-off's ``clock_latency_ns``, ``clock_skew_ns``
     -
     - 1.505, 0.257 ns
   * - Standard cells (ECO count's basis), cell area, wire
     - 76,526; 1,151,190 um2; 4.36 m
     - 71,940; 1,018,606 um2; 4.11 m
   * - Utilization of the routed base
     - 53.1%
     - 50.1% (within the floorplan check's 45 to 56%)
   * - Scan shift, four-state run, floorplan, power sources, utilization
     - pass
     - pass

``make check-power-targets`` on the closed base prints each of release 1.1's targets met: the
clock network 7.810 mW (at most 12), ``power_mw`` 63.066 mW (at most 68), mean insertion
1.580 ns (at most 2.0) and skew 0.270 ns (at most 0.45). The power breakdown and the
clock-tree check's lines are in ``runs/18_power_breakdown.txt`` and ``runs/18_clock_tree.txt``;
the pictures ``runs/18_closed_clock_tree.png`` (the tree by region) and
``runs/18_closed_clocks.png`` (the final report's clock view) are of the closed base. The
fall in cell area (132,600 um2, most of it the buf_16 of release 1.0's tree) leaves the base
at 50.1% against the 53% planned on the unchanged outline.

.. image:: 18_closed_clock_tree.png

The 115 MHz revision on the new base
-----------------------------------

Sign-off's timing of the closed base at 8.695 ns (``make eco-round1``'s start run) read setup
-0.0136 ns at slow on one endpoint, hold +0.038 ns. The ECO bound is recomputed from the new
base: 71,940 standard cells, so 2,158 (``signoff/foyle_det_eco.toml`` and ``make
eco-count``).

* Round 1 (the generic repair of release 1.0, unchanged) resized 2 cells and inserted 2
  buffers, and its sign-off (``--only timing``) read the same -0.0136 ns on
  ``u_map.u_bank0.u_macro/A_DOUT[33]`` to ``u_map.bank_capture[33]``: the bank is clocked at
  1.604 ns, the capture flip-flop below the map column's middle bank pair at 1.402 ns, and the
  last net, driven by a sg13g2_buf_16 above the pair at (1,629, 1,043) um, runs round the
  stack through the east strip to the flip-flop at (1,627, 609) um with 468 fF (0.458 ns of
  wire, 0.87 ns of slew at the pin). It is the net that release 1.0's rounds 3 to 5 mended.
* Round 2, first version: the failing path's net found from sign-off's endpoint, one
  sg13g2_buf_16 beside the stack at the driver's height (1,997.8, 1,043.3) and no Metal5
  capacity over the banks. Routed with no marker; sign-off read -0.0737 ns, since the second
  part still carried 375 fF down the strip and back west.
* Round 2, second version: two buffers, at the driver's and at the load's height, so that
  the wire runs in three parts of about 400 um. The round's edits and incremental global
  route finished, but the detailed router did not: the first run grew to 43 GB while reading
  the guides and was ended by the kernel's out-of-memory killer, and the second stalled at the
  same point for 15 minutes at 2.6 GB and was stopped. The cause was not found; the guides
  that the round added covered three new nets of at most 461 um.
* Round 2, third version (committed): one sg13g2_buf_16 beside the stack halfway between the
  driver's and the load's height, at (1,997.8, 825.9) um, so that each part of the detour
  carries about half the wire. Its detailed route ended with no marker, and its sign-off
  (``--only timing``) read setup +0.0656 ns at slow and hold +0.038 ns at 8.695 ns.

The revision's whole sign-off (``make eco-signoff SIGNOFF_FLAGS=--record``) gave SIGNOFF PASS
foyle_det_eco with 30 checks passed (frozen logic, ports, pins, outline and clock tree
included): setup +0.0656 ns at slow, hold +0.038 ns, 65.92 mW, sign-off's clock power
8.16 mW, ``eco_cells_changed`` 6 (3 added, 2 resized, 1 moved), and the project's count the
same 6 against its bound of 2,158, with scan shift through all nine chains
(``runs/18_eco_signoff.txt``). The clock-tree check on it reads 1.580 / 1.060 / 0.753 ns of
mean insertion at slow, typical and fast, and 0.268 ns of skew at slow, and ``make
check-power-targets REVISION=eco`` prints its three targets met (65.918 mW against 71.1,
1.580 ns against 2.0, 0.268 ns against 0.45). The two antenna diodes that separated
sign-off's count from the project's in release 1.0 do not occur here.

While the third version was started, make redid the base's closure, because a logging line
had been added to ``flow/eco.tcl`` after the closure and round 1 had run. The closure was
stopped before it wrote a database (it had overwritten the closure's log, so the closure's
lines above come from the first run's console output), ``flow/eco.tcl`` was put back to the content that those
runs used (commit 06a3164), and the finished stages' files were touched in their order.

Not done
--------

* The kit's extra DRC rules on the base's GDS of release 1.1 (about four hours; not started,
  since it could not end within this session).
* A clean ``make signoff`` of the commit that holds both revisions, and the release runs.
