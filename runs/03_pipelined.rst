Run 03: pipelined map return and cancellation, LIST_DEPTH 16
===========================================================

Commit 7489ff0 answers the paths of run 02 in the RTL: the map returns read words
through registered one-hot selects near their loads, the cancellation aligns and
registers the subtrahend before the subtract and keeps its own copies of the pick
offset, the floor sum and the threshold product take a register stage, and
``det_energy`` splits its squares into partial products. Each accumulate lane keeps
its own control registers, because flat synthesis had merged the four lanes' equal
registers into one with several hundred loads. LIST_DEPTH is set to 16. The run is
the CI flow of a clean clone of that commit, through detailed placement.

Synthesis gave 51,647 logic cells (746,438 um2 without buffers). The outline grew
to a core of 2,560.32 by 1,598.94 um from the new area::

   Outline: cells 746613 um2, macros 1200819 um2, core 4097011 um2 (2560.32 x 1598.94 um)
   Worst setup slack (func, slow): -3.988 ns
   Total negative setup slack (func, slow): -392.542 ns
   Worst hold slack (func, fast): -0.253 ns
   u_cancel.passed[10]$_SDFFE_PP0P_/D (sg13g2_sdfrbpq_1)    8.46   12.45   -3.99 (VIOLATED)
   u_cancel.passed_bin[1]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    8.45   11.96   -3.51 (VIOLATED)
   u_report.out_data[52]$_SDFF_PP0_/D (sg13g2_sdfrbpq_1)    8.35   11.81   -3.45 (VIOLATED)

The worst path before repair runs from one ``passed`` flag of the cancellation's
re-evaluation through a chain of a21oi cells (the choice of the next two passers
to insert) and then through a net with a slew of 2 ns. About 4 ns of the 12.4 ns
are sg13g2_buf_1 fanout trees and weak drivers.

The flow's timing repair after placement (``make place``) then met setup with the
flow's constraints in 72 s, with 171 cells resized, 25 buffers inserted and 12
removed, followed by 412 hold buffers. The flow's figure before repair, -7.442 ns,
is worse than the one above because the flow's constraints leave ``test_mode`` free,
and its path through the reset bypass is timed too. Timed again in the functional
mode (``runs/03_place_timing.txt``)::

   Worst setup slack (func, slow): -0.067 ns
   Total negative setup slack (func, slow): -0.102 ns
   Worst hold slack (func, fast): -0.003 ns
   u_cancel.subtrahend[79]$_SDFF_PN0_/D (sg13g2_sdfrbpq_1)    8.25    8.32   -0.07 (VIOLATED)

This is within the 0.45 ns that the placed design may miss by, with ideal clocks.
The base revision must still close with 0.35 ns of setup margin after routing, so
the cancellation's subtrahend path and the choice of passers remain the first
candidates for work.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 02
     - Run 03
   * - LIST_DEPTH
     - 32
     - 16
   * - Logic cells
     - 57,917
     - 51,647
   * - Worst setup slack before repair
     - -6.283 ns
     - -3.988 ns
   * - Total negative slack before repair
     - -5,568 ns
     - -393 ns
   * - Worst hold slack, fast corner
     - -0.264 ns
     - -0.253 ns
   * - Worst setup slack after repair
     - not run
     - -0.067 ns
   * - Placer's overflow estimate
     - 473 (21% of tiles)
     - 664 (22% of tiles)

The placer's routing estimate still shows overflow in about a fifth of the tiles.
No global route has been run on the real design yet, so it is unknown whether the
bands between the macros route.
