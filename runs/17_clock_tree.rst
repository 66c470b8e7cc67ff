Run 17: the planned clock tree, from placement to global routing
================================================================

Release 1.0's placed database (run 15, the same as run 11's) was given the clock tree of
the specification's Clock tree section, built by ``flow/clock_tree.tcl``
(``make cts CLOCK_TREE=planned``), and judged after the tree and after global routing with
the clock-tree check, beside release 1.0's tree at the same stages. The trials ran in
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

Not done
--------

The planned tree has not been detail-routed, closed or signed off, and its power has not
been measured on the workload. The power figures above are report_power at a flat
activity, for comparison only.
