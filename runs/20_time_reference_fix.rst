Run 20: the time-reference reset at the count's wrap mended, and both revisions rebuilt on it
==============================================================================================

A ``tref_rst_n`` asserted in the ``tref_clk`` period of the count 0xFFFFFD or 0xFFFFFE left
TS_INVALID at 0 and passed TIMESTAMP 0 as valid through the reset. The clk domain learned of
a time-reference reset only from the count's jump to 0: a reset that cleared the count as it
wrapped from 0xFFFFFF gave the accepted value's Gray successor (a valid step), and one that
landed on the count at 0 after the wrap gave the accepted value itself, so neither restarted
the valid run.

The mend (commit d387530)
-------------------------

``det_timebase`` registers a running flag, 0 while its domain is in reset and 1 from the first
count after it. The flag crosses as bit 24 of the count's two-flop synchronizer, so the SDC's
bound of one clk period covers it with no new exception, and ``det_time_sync`` restarts the
valid run on every sample with the flag at 0. The flag changes together with the count only on
leaving reset (bits 24 and 0 in one edge); any mix of the two that the clk domain samples
restarts the run at an invalid timestamp, and the next increments run it out as before.

The new unit test ``tests/unit/run_timebase_sync.sh`` runs ``det_timebase`` and
``det_time_sync`` together at the rated clocks (9.090 and 61.035 ns), forces the count near
2^24 for one period, and asserts ``tref_rst_n`` for 16 periods in each of the 17 periods of the
counts 0xFFFFF8 to 0x000008 and once at 0x123456, at a point of the period that moves from case
to case. Every clk cycle is checked against the interface: TS_INVALID 1 from 4 periods after
the assertion to 8 after the release and 0 from 16 after it, a valid TIMESTAMP within N - 4 to
N after the release and equal to a count of the last 4 periods at any time.

.. list-table::
   :header-rows: 1

   * - RTL
     - Icarus
     - Verilator
   * - ``det_time_sync`` of d387530
     - PASS, 18 cases, 9,964 clk cycles checked
     - PASS
   * - the same with ``resync = ~same & ~step`` (the flag ignored, as before the mend)
     - FAIL, 260 errors, all in the cases 0xFFFFFD and 0xFFFFFE (TS_INVALID 0, TIMESTAMP 0)
     - not run

The top-level bench and its cases are unchanged and pass (``make ci-function``: lock, design,
bench, coverage and mutants pass; the four survivors of the default draw are those listed in
``doc/verification.rst``, no new one).

First clean build, commit d387530: stopped
------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone, started 09:04 UTC. Synthesis gave
51,991 logic cells (45,148 gates, 6,843 flops; release 1.1 before the mend: 51,807 and 6,840),
749,189 um2 without buffers against 744,346 um2. The outline step then sized the core from this
area, as it had at RTL freeze, and gave 2,665.9 x 1,667.0 um instead of 2,662.08 x 1,663.20
um. The closed base's GDS came at 10:38. Two of the project's own checks then failed::

    signoff/power_sources.toml is not the grid's: run make power-sources
    FAIL  utilization 49.9% within 53% +/- 3 points

The grid's TopMetal1 straps had moved with the core (VDD's first strap from x = 76.000 to
77.400 um), and the larger core took the utilization from release 1.1's 50.1% to 49.9%. The
die, the pins and the grid are the chip floorplan's contract and the limits' die area, and a
four-flop mend must not move them. The run was stopped during the base's sign-off and ECO
round 1 (whose flow timing read +0.059 ns at 8.695 ns), and commit 93dc03c keeps the outline
at the size fixed at RTL freeze; the outline step prints what 53% would need for the present
netlist beside it (4,442,586 um2 against the core's 4,427,571 um2).

Second clean build, commit 93dc03c
----------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone with an empty ``build/``, started
10:54 UTC at the build's pinned thread counts, with CI's run on another clone beside it for
its first 12 minutes. The floorplan's feed points equal ``signoff/power_sources.toml``.
Global routing read +0.352 ns setup and +0.050 ns hold in the flow's timing, no overflow.

The closure round's tree balance on the routed extraction (slow corner):

.. list-table::
   :header-rows: 1

   * - Step
     - Min ns
     - Mean ns
     - Max ns
     - Skew ns
     - Worst register clock slew
   * - As routed (1,452 tree cells over 6,793 registers)
     - 1.226
     - 1.554
     - 1.838
     - 0.612
     - 0.284 ns
   * - Leaves over 0.20 ns resized (24)
     - 1.226
     - 1.553
     - 1.838
     - 0.612
     - 0.199 ns
   * - Pass 1 toward 1.541 ns (650 resized)
     - 1.357
     - 1.555
     - 1.722
     - 0.365
     - 0.200 ns
   * - Pass 2 (77 resized)
     - 1.361
     - 1.555
     - 1.722
     - 0.360
     - 0.200 ns

The closure round then stopped at 12:22 UTC (88 minutes after the start) when the detailed
router read the guides::

    Nets whose guides do not join all their pins after the incremental pass: 251
    Nets without guides, or with guides that do not join their pins, after the incremental pass: 293
    Guides added for 293 nets, spanning at most 914.4 um (x plus y, net net24808)
    [ERROR DRT-0218] Guide is not connected to design for net ctg_u_cancel_g_row_0_g_word_0_u_gate_u_cell_l2_0_out
    [ERROR DRT-0218] Guide is not connected to design for net ctg_u_cancel_g_row_7_g_word_2_u_gate_u_cell_l2_0_out
    [ERROR DRT-0218] Guide is not connected to design for net ctg_u_report_g_place_2_u_gate_u_cell_l2_0_out
    [ERROR DRT-0218] Guide is not connected to design for net ctg_u_report_g_place_12_u_gate_u_cell_east_l2_0_out
    Error: eco.tcl, 302 DRT-0218

All five are clock nets of clock-gate subtrees, which incremental global routing keeps to
Metal4 and Metal5 on the planned tree, and whose buffers the tree balance had resized. Commit
239cee1 gives every pin of each net that the round routes a stack of guides from Metal1 to the
net's top guide layer over the routing cells within 4 um of it, and the boxes that join a net's
pieces now reach the same layer. The closure round was restarted from the routed base at
12:43 UTC in the same build, with a second build beside it as a fallback that also let the
clock nets use Metal2 to Metal5 in incremental routing; the first passed the guides and the
detailed router, so the second was stopped::

    Pins covered from Metal1 to the net's top guide layer: 918 nets
    Nets without guides, or with guides that do not join their pins, after the pin covers: 141
    Guides added for 141 nets, spanning at most 914.4 um (x plus y, net net24808)

The closed base's GDS was written at 13:03 UTC. Its own checks then passed (feed points equal
to the grid's, the floorplan check on the routed database with utilization 50.4%, scan shift
through all nine chains, the clock tree at slow and fast, utilization 50.4% within 53% +/- 3
points, the four-state run), and the base's sign-off stopped in its crossings check::

    FAIL  crossings    2 of 3 items passed, 82 s
            fail unlisted/func: 1 crossings with no [[crossing]] entry: u_timebase.running (tref_clk) to u_time_sync.u_sync.stage1[24] (clk).

The running flag is bit 24 of the count's synchronizer, so commit eab7b74 lists it in both
configurations' synchroniser entry beside the Gray count. ECO round 1 had meanwhile timed
+0.322 ns at 8.695 ns without changing a cell (``RSZ-0098 No setup violations found``), so
round 2, which looks for failing wires round a bank stack, had nothing to do; commit 2753459
takes it out of the build (``ECO_ROUNDS := 1``), and ``flow/eco/round2.tcl`` stays in the tree
and runs at 254d024. Neither commit changes an input of a stage before the sign-off, so
``make signoff SIGNOFF_FLAGS=--record`` of 2753459 ran in the same build and reused every
stage: it started 13:24 UTC and ended ``signoff: every step passed``, 21 minutes after the GDS.
The ECO's bound was then recomputed from the base's 72,298 standard cells (2,168, commit
c652a68) and ``make eco-signoff SIGNOFF_FLAGS=--record`` rerun on the same databases: SIGNOFF
PASS foyle_det_eco, 30 passed, with the figures of the run before, the own count 0 of 2,168 and
scan shift through all nine chains (``eco-signoff: every step passed``). ``runs/signoff.csv`` is
the base's rows as make signoff wrote them and the revision's as the rerun wrote them, equal to
make signoff's.

Figures against release 1.1 before the mend (run 18) and release 1.0 (runs 15 and 16)
---------------------------------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 20
     - Run 18
     - Release 1.0
   * - Logic cells (synthesis), flops
     - 51,991, 6,843
     - 51,807, 6,840
     - 51,807, 6,840
   * - Standard cells of the closed base, cell area, utilization
     - 72,298, 1,029,692 um2, 50.4%
     - 71,940, 1,018,610 um2, 50.1%
     - 76,526, 53.1%
   * - Base setup at slow, hold at fast (sign-off)
     - +0.717 ns, +0.030 ns
     - +0.381 ns, +0.038 ns
     - +0.3255 ns, +0.015 ns
   * - Base worst path
     - ``u_cancel.passed[1]`` to ``u_cancel.passed[4]`` (cancel engine)
     - bank 0 of the map to ``u_map.bank_capture[33]``
     - bank read wire round the map column's middle pair
   * - Base power_mw; clock network, registers, logic, macros
     - 63.741; 8.246, 19.263, 9.760, 26.472 mW
     - 63.066; 7.810, 19.2, 9.6, 26.5 mW
     - 80.077; 24.231, 19.369, 10.004, 26.473 mW
   * - Clock cells (buffers and gates)
     - 1,462: 72 buf_1, 478 buf_2, 253 buf_4, 300 buf_8, 248 buf_16, 111 gates
     - 1,467
     - 2,611 (2,147 buf_16)
   * - Mean insertion of clk at slow, typical, fast
     - 1.544, 1.012, 0.702 ns
     - 1.580, 1.060, 0.753 ns
     - 2.865, 1.872, 1.317 ns
   * - Skew of clk at slow (own check; sign-off's clock_skew_ns)
     - 0.369 ns; 0.351 ns
     - 0.270 ns; 0.257 ns
     - 0.827 ns
   * - Static drop (sign-off's worst)
     - 0.268% (3.2 mV, VSS)
     - 0.275%
     - 0.143%
   * - 115 MHz revision: rounds, cells changed, setup, power
     - 1 round, 0 cells, +0.322 ns, 66.625 mW
     - 2 rounds, 6 cells, +0.066 ns, 65.918 mW
     - 5 rounds, 44 (own count 46), +0.054 ns, 83.697 mW

Both revisions meet the job's power and tree targets (``make power-targets``: clock network
8.246 mW against 12, power_mw 63.741 and 66.625 mW against 68.0 and 71.1, mean insertion
1.544 ns against 2.0, skew 0.369 ns against 0.45). The skew is 0.099 ns worse than run 18's
on a different placement; the tree balance's pass 1 reached 0.365 ns (run 18: 0.312 ns).
The base's setup margin grew from +0.381 to +0.717 ns: the bank read wire that limited runs
11 to 18 is no longer the worst path on this placement.

Records: ``runs/20_base_signoff.txt``, ``runs/20_eco_signoff.txt``, ``runs/20_worst_paths.txt``,
``runs/20_clock_tree.txt``, ``runs/20_power_breakdown.txt`` and ``runs/20_routed.png`` (the
closed base's GDS).
