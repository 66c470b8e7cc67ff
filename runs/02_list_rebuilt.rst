Run 02: candidate list rebuilt
==============================

The candidate list of run 01 was rebuilt (commit 3ed471e): the two new entries are
ordered and registered before the merge, each place of the list selects its next
entry from its neighbours only, and the first and second holes come from a prefix
tree. The flow is unchanged. LIST_DEPTH is still 32.

Synthesis gave 57,917 logic cells (61,214 in run 01). At detailed placement, before
timing repair, the worst setup slack at the slow corner improved from -28.575 ns to
-6.283 ns::

   Worst setup slack (func, slow): -6.283 ns
   Total negative setup slack (func, slow): -5567.777 ns
   u_scan.passed[3]$_SDFF_PP0_/D (sg13g2_sdfrbpq_1)    8.18   14.46   -6.28 (VIOLATED)
   u_cancel.passed[3]$_SDFFE_PP0P_/D (sg13g2_sdfrbpq_1)    8.39   14.10   -5.71 (VIOLATED)
   u_cancel.g_row[2].g_word[1].word[62]$_DFF_P_/D (sg13g2_sdfrbpq_1)    8.42   13.97   -5.55 (VIOLATED)

The worst path now starts at ``u_map.rotation_returned[0]``, the select that
returns the four banks' read words to their lanes. It fans out to about 500 mux
selects in the scan and the cancellation, through ten levels of sg13g2_buf_1
before any repair (9.0 ns of the 14.5 ns), and then through the scan's
local-maximum compare. The next group is the cancellation's footprint subtract,
whose offset select also fans out widely. Both are fixed in the RTL by registering
the select near its loads and by a stage ahead of the subtract.

The list itself no longer appears among the worst 10 endpoints.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 01
     - Run 02
   * - Logic cells
     - 61,214
     - 57,917
   * - Worst setup slack before repair
     - -28.575 ns
     - -6.283 ns
   * - Total negative slack before repair
     - -18,731 ns
     - -5,568 ns
   * - Worst hold slack, fast corner
     - -0.261 ns
     - -0.264 ns
