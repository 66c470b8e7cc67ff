Run 08, closure round 1: repaired in estimate, not routed
=========================================================

``make closure VARIANT=base NUM_CORES=6`` ran ``flow/closure/round1.tcl`` through
``flow/eco.tcl`` on run 08's routed database, with the parasitics of
``scripts/final_timing.tcl`` (sign-off's extraction and corner factors), at 9.090 ns.
Two earlier starts stopped in the resizer with RSZ-3006, because the round held flops
and banks with dont_touch, which forbids a buffer in front of their pins; the round
now holds only the clock nets and the tree's buffers (commit 71883af).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the round
     - After the edits (changed nets estimated)
   * - Worst setup, slow
     - -1.495 ns
     - +0.179 ns
   * - Total setup
     - -3.045 ns
     - 0
   * - Worst hold
     - -0.163 ns
     - +0.050 ns

repair_design found 20 slew, 8 fanout and 15 capacitance violations and inserted 15
buffers and resized 9 cells. Setup repair inserted 3 buffers, removed 1 and resized
26 cells, and hold repair inserted 59 hold buffers: 133 cells added, resized or moved,
and 303 nets to route again.

The incremental detailed route did not converge. After 30 rounds 38 markers were
left, all shorts on Metal5 against the banks' VDD and VSS straps, for example::

    violation type: Short
        srcs: net:u_map.bank_capture\[74\] net:VSS
        bbox = (1321.4800, 646.1500) - (1321.6800, 648.1500) on Layer Metal5

and the round stopped with ``[ERROR FLW-0952] The round left unrouted nets.`` No
closed database was written.

Cause: ``u_map.bank_capture[74]`` and its neighbours are placed in band A and drive
logic in band B, across the middle map banks. In the full global route of run 08 such
nets detoured round the bank pair (448 fF and 2.8 ns of slew on the worst one). The
incremental global route gave the buffered net a guide straight over the banks, where
Metal1 to Metal4 are blocked and Metal5 runs east to west between the banks' straps, so
the detailed router tried to cross them the wrong way on Metal5.

Not done: a second attempt. The fix lies upstream: place u_map's capture flops on the
pin side of the bank that they read (a region per band), so that no net of that kind
crosses the middle pair, and let the closure round's global route treat a net over a
bank stack as rerouted from scratch. The sign-off figures of run 08 stand as the best
base result.
