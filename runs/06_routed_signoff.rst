Run 06: detailed routing, GDS and the first whole sign-off run
===============================================================

Run 06 routes the globally routed database of run 04c with the flow of commit daa30ba
(``make -o .../5_1_grt.odb gds VARIANT=b3 NUM_CORES=14``; the ``-o`` keeps run 04c's
database, whose synthesis came from the RTL before commit a031be4, see below), and runs
the whole sign-off on it with the configuration of commit f3a7d9d
(``signoff run signoff/foyle_det.toml -D variant=b3 --record -j 12``), in both modes
and at the slow, typical and fast corners.

Detailed routing
----------------

The hook of commit daa30ba (``flow/pre_detail_route.tcl``) put the 209 clock nets
behind clock gates on the default rule before the router started; the free clocks'
20 nets kept the tree's double spacing. Markers after each round (DRT-0199)::

   round      0      1     2    3   4   5   6   7
   markers  25643  8255  7674  360  29  18  18   0

Run 05, on the same database with every tree net on the non-default rule, had 742
markers after round 3 and held 4 from round 24 to round 43. One round of antenna repair
then inserted 51 diodes, and the router cleared the 1,241 markers that they caused in
four rounds. The stage took 62 minutes on 14 threads (run 05: three hours, stopped).
Wire: 4.54 m (Metal2 1.10, Metal3 1.64, Metal4 0.82, Metal5 0.97), 496,000 vias.
Three nets stayed just over the antenna ratio after the one repair round that the flow
then allowed (``drt_antennas.log``; sign-off's figures below).

The flow's report at the end (``6_finish.rpt``, OpenRCX parasitics, flow constraints):
worst setup -1.87 ns, total -76.03 ns, 156 setup and 189 hold endpoints missed, 312
slew, 88 capacitance and 18 fanout violations. At the end of global routing the same
report had read -0.20 ns and -1.61 ns.

Sign-off
--------

The run's verdict is SIGNOFF FAIL: antenna, drc, slack, clocks and electrical were
open (failing under their pending rows), and 15 checks that passed failed only because
``signoff/pending`` still listed each of them as waiting for a routed database
("nothing fails under the pending row": gatesim, equiv, rtl, structure, crossings,
placement, macros, grid, routing, power, ir, lvs, corners, parasitics, record). The
rows now list exactly the misses. The run wrote its 16 figures to
``runs/signoff.csv`` (power 83.1 mW, wire 4.54 m, cell area 1,150,340 um2); goals
passed (1,024 cycles per symbol, 2,048 cycles of report latency). The figures (``runs/06_signoff.txt`` holds the tool's lines, ``runs/06_worst_paths.txt``
the worst setup and hold paths):

======================  ==========================================================
Check                   Result
======================  ==========================================================
lock, design, bench,    pass
coverage, size,
mutants, constrained,
exceptions, sdc
structure, crossings,   pass but for the stale pending row: the final netlist equals
equiv, rtl, gatesim     the synthesized one and the RTL (rtl: 2 of 23,123 points on
                        random cycles), the Gray crossing is as listed
placement, macros,      pass but for the stale pending row
grid, routing, power,
parasitics, corners,
lvs
ir                      pass but for the stale pending row: 0.15% on VDD and 0.11%
                        on VSS, fed at the 374 and 340 assumed crossings
antenna                 3 nets over the ratio of 200: 200.80 and 230.98 on Metal2,
                        200.72 on Metal3
slack                   setup -2.736 ns at slow (466 of 14,354 endpoints, -264.5 ns
                        in all), worst u_map.lane_select[2] to u_scan.passed[3];
                        hold -0.191 ns at fast (117 endpoints, mostly scan_in to the
                        first flop of each chain), -0.119 ns at typical, -0.026 ns
                        at slow (2 endpoints into an accumulate bank's data pins)
clocks                  clock-pin slew 648 ps at typical on 37 pins of
                        u_cancel.u_weight_gate's branch (limit 150 ps); port
                        registers 0.700 ns from the mean at slow (limit 0.500)
electrical              551 slew pins at slow (worst 7.24 ns against 2.51), 147
                        capacitance pins (worst 605 fF against 300), and at fast one
                        bank address pin at 0.41 ns against 0.38
drc                     688 M1.b (Metal1 space) along the west edges of all eight
                        banks (x = 296.6 and 1,161.1 um), where cells abut them; 24
                        NW.b1 (PWell width between NWells) at (1,945, 997), the map
                        banks' east corner at the middle rows, where MX and R0
                        banks abut; 3 M5.b and 15 TopVia1 (TV1.a, TV1.b) at x =
                        1,946 um, the grid's vias at the map banks' east edge;
                        density not checked; 17,075 s
======================  ==========================================================

The project's own checks on the routed database: scan shift through all nine chains
passed (``scripts/scan_shift.sh``); the clock tree check passed at both corners
(``scripts/check_clock_tree.sh``: skew 0.686 ns, mean insertion 2.431 ns at slow; 0.304
and 1.070 ns at fast; every bank within 0.007 ns of its capture flops); the four-state
run of ``6_final.v`` passed; the floorplan check passed everything but utilization,
and the utilization check failed: 57.4% (cells 1,150,337 um2 with the antenna diodes,
macros 1,200,819 um2, core 4,093,798 um2) against 53% within 3 points.

Diagnosis
---------

Setup fell from -0.20 ns at global routing to -2.74 ns at sign-off, and the slew and
capacitance misses grew from 96 and 49 before repair to 551 and 147, although the
router's wire (4.54 m) is shorter than global routing's estimate (5.80 m). The nets
that fail run on Metal5: ``_011909_``, 394 um between its two pins, was estimated at
0.044 pF at global routing and extracted at 0.088 pF. A least-squares fit of the
extracted capacitance of the 16,559 nets of 50 um or more against their routed length
on each layer (``scripts/fit_layer_rc.py``, median ratio 1.04) gives, in fF/um::

   layer    fitted   kit's setRC.tcl
   Metal2   0.134    0.169
   Metal3   0.189    0.183
   Metal4   0.182    0.166
   Metal5   0.202    0.086

Metal5 carries 2.4 times the capacitance that the flow assumed, most likely from the
grid's Metal5 straps beside each track, and global routing's derate of 0.05 there
(run 04c) put the longest nets on it. Repair at global routing therefore left long
Metal5 nets on weak drivers (the worst path's first net, u_map.lane_select[2], is
0.30 pF estimated and 0.40 pF extracted, on a 1x flop). The worst path itself, from
the map's lane selects through the 64-bit read-data multiplexer of each lane into the
scan's comparisons, is the one that placement already reported worst.

Utilization came out at 57.4%: from 746,438 um2 synthesized (buffers apart) the cells
grew to 1,150,337 um2, 1.54 times, where the outline allowed 1.3.

The DRC misses come from the floorplan: standard cells and fillers abut the banks'
west edges (the keep-out is on the pin edge only), the middle rows stack an MX bank on
an R0 bank with no gap, and the grid's vias sit on the map banks' east edge. They call
for a keep-out on every bank edge, a gap between the middle rows, and the macro grid's
straps kept off the east edge; these are not yet made.

Fixes for the next run (commit of run 07): the flow reads the fitted capacitances
(``flow/layer_rc.tcl`` through LAYER_PARASITICS_FILE, generated by the fit from this
run's DEF and sign-off's typical SPEF); the outline grows the cells by 1.54; repair
aims at the 0.35 ns margin of the base revision; and up to three rounds of antenna
repair follow detailed routing.

The database's netlist
----------------------

Run 04c was synthesized before commit a031be4, which states two constant registers of
the cancellation as constants; synthesis of the RTL of a031be4 gives 51,807 logic cells
(744,346 um2) against 51,647 (746,438 um2). Sign-off's rtl check of this run proves the
routed netlist equal to the RTL of a031be4, so the verdict stands for that RTL, but
``make`` from a clean checkout would not rebuild this database; run 07 is built from
the current RTL.
