Run 17: the planned clock tree, from placement to the routed database
=====================================================================

Release 1.0's placed database (run 15, the same as run 11's) was given the clock tree of
the specification's Clock tree section, built by ``flow/clock_tree.tcl``
(``make cts CLOCK_TREE=planned``), and judged after the tree, after global routing and on the
routed database, beside release 1.0's tree at the same stages. The trials ran in
scratch folders on copies of the placed database, 4 to 6 threads each.

Trials on the placed design
---------------------------

Each trial built the tree and timed it at the slow corner with placement parasitics. The
first six used the flow's estimate for clock wires (1.32 ohm/um, the mean of all signal
layers), the last two that of Metal4 (0.63 ohm/um), which the trunk and branches use.

.. list-table::
   :header-rows: 1
   :widths: 5 55 12 12 16

   * - Trial
     - Change
     - Mean ns
     - Skew ns
     - Cause of the worst
   * - 1
     - Halving tree of five levels per region, one centre buffer, each region's top at
       the centre of its sinks, buffers sized for 0.25 ns of slew
     - 2.810
     - 2.590
     - ingress threshold gates, 116 flip-flops from x = 100 to 2,620 um, at 4.9 ns
   * - 2
     - Region tops at the end of the trunk, 0.15 ns of slew above the leaves, each gate's
       top buffer next to the gate
     - 2.326
     - 2.001
     - the same gates at 3.1 to 3.8 ns
   * - 3
     - Gates cloned by region (60 clones), gates moved by predicted arrival
     - 2.328
     - 1.823
     - the original gates far from the part they kept; moves that oscillated
   * - 4
     - Clones only across a bank stack (44), every cloned gate moved to the centre of its
       flip-flops, moves judged by the distance to the nearest pin of the new net
     - 2.296
     - 0.672
     - east strip 0.3 ns behind band A
   * - 5
     - Centre buffer removed, the pin's buffer drives the trunk and the five tops
     - 2.113
     - 0.673
     - as trial 4
   * - 6
     - Regions balanced by downsizing toward the latest region
     - (3.3)
     -
     - rejected: each step moved the latest region, and the means ran away
   * - 7
     - Clock wires estimated on Metal4; regions balanced against a fixed target
     - 1.768
     - 0.576
     - region means within 70 ps; gates and leaves 0.1 to 0.2 ns off
   * - 8
     - Gate moves timed and kept only if they gain 30 ps, leaves of 7 sinks, leaves sized
       toward the mean
     - 1.753
     - 0.491
     -

With trial 8's script, the whole tree step (with the banks hung on their leaves, port
registers moved, and setup and hold repaired) gave on the flow's estimate:

.. list-table::
   :header-rows: 1

   * - Stage, slow corner
     - Release 1.0
     - Planned tree
   * - After the tree (placement parasitics): mean, skew
     - 2.793, 0.603 ns
     - 2.027, 0.668 ns
   * - Banks against their capture flip-flops
     - within 0.150 ns
     - within 0.102 ns
   * - Tree cells
     - 2,611 (2,147 buf_16)
     - 1,357 buffers (989 buf_2, 192 buf_4, 148 buf_8, 28 buf_16) and 110 gates
   * - Clock group, report_power at activity 0.1, slow corner
     - 43.3 mW
     - 12.8 to 13.8 mW

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - Global routing, slow corner
     - Release 1.0
     - Planned, clock on Metal3 to Metal5
     - Planned, clock on Metal4 and Metal5
   * - Mean, skew of ``clk`` (route estimate)
     - 3.517, 1.560 ns
     - 2.195, 0.980 ns
     - 2.040, 0.664 ns
   * - Port registers from the mean
     - +0.634 ns
     - +0.505 ns
     - +0.362 ns
   * - Worst setup after the stage's repair (flow's constraints)
     - +0.130 ns
     - -0.124 ns
     - +0.178 ns
   * - Overflow
     - 0
     - 0
     - 0

On Metal3 (1.54 ohm/um) the branches to the east strip's south half arrived 0.7 ns after
band B. Held to Metal4 and Metal5, the clock wires took the east strip's lateness out and
global routing still ended with no overflow (Metal4 10.6%, Metal5 12.8%), so
``flow/pre_global_route.tcl`` gives the planned tree's clock nets those two layers. The
route estimate reads long for clock nets: release 1.0's tree read 3.517 ns and 1.560 ns
there, and 2.865 ns and 0.827 ns at sign-off.

Detailed routing and sign-off's view
------------------------------------

With no overflow and the stage's setup at +0.178 ns, the Metal4 and Metal5 trial was
detail-routed (6 threads): 0 markers after 9 rounds, no antenna violation, and the final
report's database. The first sign-off run on it (``--only parasitics,power,clocks,timing``)
failed its parasitics check on 1,355 nets: the script had named each buffer's output net
after the buffer, and a net and an instance of one name share one entry of the SPEF name
map, so those nets read back without their wires. The project's clock-tree check had read
the same extraction and reported an ideal tree (0.96 ns mean, 0.27 ns skew at slow) without
a warning. Two fixes followed: the script names each output net ``<buffer>_out``, and the
clock-tree check now fails on any loaded clock net without parasitics (it fails on that
database with 1,355 nets, and finds none on release 1.0's, whose tree leaves six delay
buffers with no load). The routed database's nets were renamed
the same way in a copy and judged again.

.. list-table::
   :header-rows: 1

   * - Routed and extracted, before closure
     - Release 1.0 (signed off, after closure)
     - Planned tree (no closure round)
   * - Sign-off's ``power_mw``, workload at 9.090 ns
     - 80.08 mW
     - 62.45 mW
   * - Clock network (sign-off's ``clock_power_mw``)
     - 24.23 mW
     - 7.24 mW
   * - Registers, logic, macros
     - 19.37, 10.00, 26.47 mW
     - 19.13, 9.61, 26.47 mW
   * - Mean insertion of ``clk``, slow / typical / fast (own check)
     - 2.865 / 1.872 / 1.317 ns
     - 1.529 / 1.019 / 0.720 ns
   * - Skew of ``clk`` at slow (own check)
     - 0.827 ns
     - 0.659 ns
   * - Port registers from the mean, slow
     - +0.305 ns
     - -0.275 ns
   * - Setup at slow (sign-off)
     - +0.325 ns
     - +0.158 ns
   * - Hold (sign-off)
     - +0.015 ns
     - -0.051 ns at slow, 3 to 4 endpoints at bank data inputs
   * - Clock-pin slew at typical (sign-off, at most 150 ps)
     - pass
     - 175 ps, 65 of 6,840 pins over

The power aims are met with room: the clock network takes 7.2 mW against 12 mW, and the
block 62.5 mW against 68.0 mW, before any closure repair. Mean insertion is 1.53 ns against
2.0 ns. Skew misses its 0.45 ns aim: on the routed extraction the west strip's free
flip-flops arrive at 1.35 ns on average, the east strip's south half at 1.57 ns, and the
cancellation rows' gated flip-flops up to 1.90 ns, while each region's free flip-flops
spread over 0.3 to 0.4 ns. The regions were balanced on the Metal4 estimate, which read
the west and east strips differently from the routed wires. The hold misses are the kind
that release 1.0's closure round repairs. The 65 slow clock pins are leaves sized for
0.25 ns of slew at slow, which reads 175 ps at typical after routing: the leaves need a
tighter bound.

The flow's own pictures of the routed trial show the tree by region
(``runs/17_placed_clock_tree.png``, the tree step's view at the slow corner, and
``runs/17_routed_clock_tree.png``, the final report's clock view): the trunk up the channel
from the ``clk`` pin, the branches to the strips across the middle bank pairs on Metal5,
and the bands' subtrees. They were taken from ``reports/cts_slow_clk_layout.webp.png`` and
``reports/final_clocks.webp.png`` of the trial and reduced to 1,200 pixels and 64 colours.

.. image:: 17_placed_clock_tree.png

Not done
--------

The planned tree has not been closed or signed off whole, and release 1.1's ECO rounds do
not exist yet.

Neither placement estimate predicts the routed order of the regions. After the whole tree
step, the free flip-flops' means read, west, band A, band B, east north and east south:

.. list-table::
   :header-rows: 1

   * - Estimate, slow
     - West
     - Band A
     - Band B
     - East north
     - East south
   * - Placement, flow's wire (1.32 ohm/um)
     - 2.181
     - 1.942
     - 1.815
     - 2.161
     - 2.132
   * - Placement, Metal4
     - 1.856
     - 1.766
     - 1.626
     - 1.787
     - 1.766
   * - Routed, sign-off's extraction
     - 1.354
     - 1.507
     - 1.495
     - 1.463
     - 1.573

The west branch runs straight across the accumulate column on Metal5, and both estimates
read it slow. Next: leaves sized for 0.2 ns at slow, and the regions, gates and leaves
balanced again on the routed tree's extraction, as a scripted step after routing that
resizes tree buffers only, then the closure round, both sign-offs and the new ECO rounds.
