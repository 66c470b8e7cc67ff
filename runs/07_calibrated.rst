Run 07: the current RTL with fitted wire capacitance and the larger outline
==========================================================================

Run 07 builds the RTL of commit a031be4 from synthesis to GDS with the flow of commit
bbe6f16 (``make gds VARIANT=c1 NUM_CORES=10``), after one restart of placement (see
below), and the final report and GDS again with the layer file of commit 3330738.
It was made to judge the fixes that run 06 called for; no sign-off run was made on it
in this pass.

- Synthesis: 51,807 logic cells, 744,346 um2 without buffers (LIST_DEPTH 16).
- Outline for 1.54 times the synthesized cells: core 2,662.08 x 1,663.20 um
  (4,427,571 um2), die 2,671.68 x 1,670.76 um (4,463,736 um2).
- Placement first stopped in scan stitching::

     [ERROR FLW-0913] A scan chain has no flop that its reset clears.

  On the wider core, chains 4 and 5 (between and around the banks) held only capture
  and list flops. ``flow/scan.tcl`` now lets such a chain trade its last flop for the
  nearest reset-cleared flop of a chain that has more than one (chain 4 borrowed one
  980 um away, chain 5 one 641 um away, both from chain 6).
- Placement with repair (ideal clocks, flow constraints): -0.299 ns worst setup.
- Global routing: no overflow (Metal2 37%, Metal3 35%, Metal4 and Metal5 12 to 13%),
  5.76 m; after repair -0.47 ns worst and -0.78 ns total in the flow's report (14
  minutes, against 30 in run 04c).
- Detailed routing: 23,249, 8,139, 7,272, 151, 8 and 0 markers in rounds 0 to 5;
  three rounds of antenna repair (49, 2 and 1 diodes), each rerouted to no marker; 63
  minutes on 10 threads.
- Final report (OpenRCX): worst setup -0.87 ns, total -9.34 ns, 79 setup and 1,235
  hold endpoints, 28 slew, 15 capacitance and 11 fanout violations (run 06: -1.87 ns,
  -76.03 ns, 156, 189, 312, 88, 18). The worst path starts at the test_mode port,
  which the flow's constraints leave free and sign-off's func mode holds at 0. The
  flow's drop analysis read 1.36% and 1.24%.
- Utilization of the routed design: 52.6% (cells 1,128,684 um2, macros 1,200,819
  um2, core 4,427,571 um2), within 53% +/- 3 points (``make check-utilization``).

A fault in this run: ``flow/layer_rc.tcl`` as generated at commit fbc3793 set each
routing layer's capacitance with ``set_layer_rc -capacitance`` alone, which sets the
layer's resistance to zero. Every estimate of this run from the floorplan to global
routing therefore had no wire resistance, which makes the repairs optimistic for setup
and hides hold misses (1,235 hold endpoints at the end). The final report showed it
when its drop analysis stopped (PSM-0021). Commit 3330738 writes the kit's resistance
beside each fitted capacitance and makes the file an input of the floorplan stage; the
final report and GDS of run 07 were made again with it. The next run rebuilds from the
floorplan.

Not done on this run: sign-off (a whole run took 4.7 hours in run 06, most of it the
DRC decks), the project's scan, clock and four-state checks.
