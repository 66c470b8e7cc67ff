Run 01: trial synthesis and placement
=====================================

The first full-size synthesis of the RTL (LIST_DEPTH 32) was taken through the
floorplan, the power grid, scan replacement, global placement, scan stitching and
detailed placement at 9.090 ns. The RTL is that of commit 67a3d3d, with the flow of
commit c9ce067.

Synthesis gave 61,214 logic cells (6,874 flops) and 65,793 buffers that the flow
removes again, against a planned 32,000 cells. The outline derived from the
synthesized area is a core of 2,619.36 by 1,636.74 um, and the placed design sits at
52.6% utilization.

Timing at the slow corner, with scan flops, 65 clock gates, 5% derates and 0.273 ns
uncertainty, ideal clocks, before timing repair::

   Worst setup slack (func, slow): -28.575 ns
   Total negative setup slack (func, slow): -18731.062 ns
   Worst hold slack (func, fast): -0.261 ns
   u_cand.entry[1][378]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    8.44   37.01  -28.58 (VIOLATED)

The worst path runs from ``u_cand.valid[0]`` through about 116 cells, alternating
nand2 pairs and fanout buffers, to the list entries. It is the list's hole search
and compaction, which synthesis built as a ripple chain across all 32 places, in
series with the merge of two inserts. The floorplan cannot recover a path of four
periods, so the fix is in the RTL: log-depth prefix logic and pipelining of
``det_cand``, and a smaller list.

The global placer's routing estimate showed 618 units of overflow in 21% of the
tiles, concentrated in the bands between the macros. It was not followed up with a
global route, because the timing has to be fixed first.

Timing repair after placement was stopped after its first iteration (7,771 failing
endpoints), so no repaired figure exists. `signoff run --early` on this database
passed lock, sdc, constrained and exceptions.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Logic cells (flops included, buffers and ties apart)
     - 61,214
   * - Standard-cell area without buffers
     - 825,037 um2
   * - Core
     - 2,619.36 x 1,636.74 um
   * - Worst setup slack, slow corner
     - -28.575 ns
   * - Worst hold slack, fast corner
     - -0.261 ns
