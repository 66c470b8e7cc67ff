Run 04: clock tree and global routing of the real design
========================================================

Run 04 takes the RTL of commit 7489ff0 through placement, the clock tree and
global routing, with the flow of commits 524e514 (04a), ca1d243 (04b) and 8ca1e69
with the global-routing settings of ff40982 (04c). It was made in three steps, each with a
fix that the one before called for. Thread count: 8 for placement and the tree, 8 for
global routing.

04a: tree and global routing as first set up
--------------------------------------------

Placement with repair came out as in run 03 (-0.067 ns, flow constraints). The tree
step stopped once::

   [ERROR FLW-0921] No leaf of clk with room lies within 200 um of u_map.u_bank3.u_macro/A_CLK.

Map bank 3's read data reaches only one capture flop directly (the rest pass buffers),
and no free leaf of its root lay within 200 um. ``post_cts.tcl`` now widens the search
to 400 and 800 um; the bank hangs on a leaf 358 um away, 0.010 ns before its capture
flop at the slow corner. After the tree and the flow's repair, with placement
parasitics: setup +0.002 ns, 1,136 hold buffers. The project's clock check
(``scripts/check_clock_tree.sh``)::

   clk   6791 registers   min 2.838   mean 3.226   max 3.553   skew 0.715 ns (slow)
   clk   6791 registers   min 1.404   mean 1.644   max 2.041   skew 0.637 ns (fast)
   every bank within 0.150 ns of its capture flops at both corners

Global routing with the placer's layer derates (0.65 on Metal2, 0.5 on Metal3, 0.15
above) did not converge. Total overflow after 5, 10, 15, 20 and 25 rounds: 7,527,
3,132, 1,148, 643 and 330, left in a few tiles at the map banks' pin edges at x = 1,760
to 1,920 um, next to the cancellation, where band A's wires to the east strip spill
onto Metal5 over the banks. The router then began a second series of 30 rounds and was
stopped.

The four-state run of the netlist after the tree
(``tests/fourstate/run.sh``) failed::

   edge 5: out_valid 0 out_status 0 scan_out x0xxxx0xx
   FOURSTATE FAIL control output unknown after reset

Six of the nine chains ended on data flops that have no reset.

04b: chain ends by name, more routing capacity
----------------------------------------------

``scan.tcl`` moved to each chain's end the last flop that synthesis marks as
synchronously cleared. The four-state run still failed (``scan_out x000xx000``): two
chains ended on ``u_cancel.subtrahend`` flops, whose clear is a data condition, and
the bench judged ``scan_out[8]``, whose chain is clocked by ``tref_clk``, before
``tref_rst_n`` had acted. Global routing with derates of 0.5, 0.35 and 0.1 ended with
one unit of overflow on Metal5 after 30 rounds (GRT-0116), in the same place; with
0.05 on Metal4 and Metal5 and up to 60 rounds it ended with none.

04c: chain ends on the reset net
--------------------------------

``scan.tcl`` now finds each domain's reset net behind its synchronizer and ends each
chain on a flop whose D gate reads it (541 of 6,840 flops qualify); the four-state
bench judges ``scan_out[8]`` once ``tref_rst_n`` has acted. The four-state run of the
netlist after the tree passed (529 edges checked). Global routing, with 0.5, 0.35 and
0.05 and 60 rounds, ended with no overflow after 17 rounds::

   Layer     Resource   Demand   Usage (%)   Overflow
   Metal2      373379   147565     39.52%       0
   Metal3      605372   232109     38.34%       0
   Metal4      742607   111313     14.99%       0
   Metal5      880568   135189     15.35%       0

After the flow's repair at global routing (134 buffers for slew and capacitance, 170
cells resized and 37 buffers for setup), the flow's worst setup slack was -0.067 ns
at ``u_map.u_bank1.u_macro/A_MEN``; hold repair added 15 buffers and met its 0.05 ns
margin, and check_antennas found no violation. The flow's report at the end of the
stage (``5_global_route.rpt``) reads::

   wns max -0.20
   tns max -1.61
