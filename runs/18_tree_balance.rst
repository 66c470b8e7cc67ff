Run 18: the planned tree balanced on the routed extraction, and the base closed on it
=====================================================================================

Run 17 left the planned tree with 0.659 ns of skew at slow on the routed extraction against
the 0.45 ns aim, because the tree step balances on placement estimates that do not predict the
routed order of the regions. Run 18 adds a balancing step on the routed extraction
(``flow/closure/tree_balance.tcl``, the first step of the closure round when
``CLOCK_TREE=planned``), finds and fixes the cause of the latest branches, and closes the
base on the planned tree. Flow of commits 5354c25 and db8ed7c; the stages ran at the
build's thread counts (8, global routing 7) and the trials at 2 to 4 threads.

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
