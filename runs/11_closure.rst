Run 11, closure round 1: setup and hold repaired on the extraction, routed clean
===============================================================================

``make closure VARIANT=base NUM_CORES=8`` ran ``flow/closure/round1.tcl`` through
``flow/eco.tcl`` on run 11's routed database, with the parasitics of
``scripts/final_timing.tcl`` (sign-off's extraction and corner factors), at 9.090 ns.
The closed database is ``build/foyle_det/base_closed`` (scripts of commit a38e93b).

Edits
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Found
     - Done
   * - repair_design (20% margins)
     - 7 slew and 10 capacitance violations
     - 7 buffers in 16 nets, 1 cell resized
   * - repair_timing -setup (0.35 ns margin)
     - 49 endpoints below the margin, worst -0.054 ns
     - 3 buffers added, 1 removed, 11 cells resized, 4 pin swaps
   * - repair_timing -hold (0.05 ns margin)
     - 185 endpoints, worst -0.153 ns
     - 39 hold buffers
   * - Estimate after the edits
     - setup +0.352 ns, hold +0.050 ns
     - 430 nets to route again

Routing
-------

The first two attempts stopped with FLW-0952: the incremental global route left 192 of
the new buffers' nets without a guide, even after a second incremental pass (FLW-0953),
so the detailed router left them without a wire. ``flow/eco.tcl`` now gives each such
net guides on Metal1 to Metal3 over the routing cells that its pins span (at most
993.6 um in x plus y here). Detailed routing then ended with 0 markers after 5 rounds;
one net broke the antenna rule, took one diode and a second detailed route, again with
0 markers and no antenna violation.

Result
------

``scripts/final_timing.tcl`` on the closed database: setup +0.325 ns at slow, hold
+0.025 ns at fast, no slew violation. Its 512 capacitance violations are the banks'
A_DOUT pins, whose limit the script reads from the kit's view as 6.4e-14 pF; sign-off
lists them under ``[[timing.macro_pin]]`` and counts none. The whole sign-off of the closed
database is recorded in ``runs/11_closed_signoff.txt``.
