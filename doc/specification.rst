Foyle-DET specification
=======================

Foyle-DET detects bursts of a preamble-less spread-ALOHA return link. The
correlator ahead of it despreads every cell of a grid of 256 delays (half-chip
steps of a 128-chip code) by 16 frequency bins, once per symbol. Foyle-DET strips
the BPSK data by squaring, integrates each cell over a window of 8 to 16 symbols,
finds the local maxima of the window's energy map above a noise floor, removes the
strongest detections one at a time together with their side lobes, and sends one
64-bit report per detection to the demodulator, followed by a status word. The
payload has one instance per beam.

The block is hardened flat as ``foyle_det`` in IHP SG13G2 with eight
RM_IHPSG13_1P_512x64_c2_bm_bist macros. It closes at 110 MHz (revision ``base``),
and a timing ECO on the signed-off base database brings it to 115 MHz (revision
``eco``). Ports, registers and formats are in :doc:`interface`.

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Unit
     - Count
     - Function
   * - ``det_ingress``
     - 1
     - Registers the west ports, decodes configuration beats, tracks grids and
       windows, copies the settings at each window's first beat, samples the
       timestamp at T0
   * - ``det_square``
     - 4
     - Squares one symbol a cycle
   * - ``det_accum``
     - 4
     - Read-modify-write of its accumulate bank
   * - ``det_energy``
     - 4
     - Energy of each cell at the window's last grid
   * - ``det_map``
     - 1
     - Writes the dumped energies into the map banks, sums the noise floor, and
       arbitrates the map banks between scan and cancellation
   * - ``det_scan``
     - 1
     - 3 x 3 local-maximum search of the whole map
   * - ``det_cand``
     - 1
     - Sorted candidate list of LIST_DEPTH entries, two inserts a cycle
   * - ``det_cancel``
     - 1
     - Picks, subtracts the footprint and re-evaluates the neighbourhood
   * - ``det_report``
     - 1
     - Holds the window's detections and releases them at T0 + 2,048
   * - ``det_timebase``
     - 1
     - Gray-coded count of ``tref_clk``
   * - ``det_time_sync``
     - 1
     - Synchronizes and checks the count in the clk domain

Lane k (k = 0 to 3) takes symbol k of every beat, so it sees delays 4j + k for
j = 0 to 63, and owns one accumulate bank.

Squaring
~~~~~~~~

For a symbol I + jQ (10-bit two's complement each), the squaring lane gives

* SI = sat13((I*I - Q*Q) >> 6)
* SQ = sat13((I*Q) >> 5)

where >> is an arithmetic shift (rounding towards minus infinity) and sat13 clamps
to -4,096 to 4,095. A BPSK symbol of amplitude A gives A^2 / 64 whatever its data
bit.

Accumulation
~~~~~~~~~~~~

Each cell keeps a 16-bit signed sum of SI and one of SQ. At the first grid of a
window the sum is overwritten with the squared symbol, and at every later grid the
squared symbol is added with saturation to -32,768 and 32,767. Saturation is
applied after each addition, so the order of the grids matters.

Accumulate bank k holds the cells of lane k two to a word: the word at address
c[9:1] holds beat c = 2a in bits 31:0 and beat 2a + 1 in bits 63:32, each with the
I sum in its low 16 bits. No bank needs clearing after reset, because the first
grid of every window overwrites each cell before it is read.

Energy and noise floor
~~~~~~~~~~~~~~~~~~~~~~

At the window's last grid each cell's energy is taken from the sum that includes
that grid:

* E = min(65,535, (SUMI^2 + SUMQ^2) >> 12)

The noise floor of the window is the mean energy, FLOOR = (sum of the 4,096
energies) >> 12.

Map address
~~~~~~~~~~~

The map has two copies, selected by the window number's lowest bit. Map word
(bin b, column j) holds the energies of delays 4j to 4j + 3 of bin b, delay 4j + k
in bits 16k + 15 to 16k. It lives in map bank (j + b) mod 4 at address
{copy, b[3:0], j[5:2]}. Three neighbouring bins of one column are then always in
three different banks, and a cancellation neighbourhood spreads evenly over the
four banks.

Local maxima
~~~~~~~~~~~~

Cells are ordered by scan index 256 b + d. The neighbours of cell (b, d) are the
cells (b + i, (d + j) mod 256) for i, j in -1, 0, 1, not both 0, where the delay
axis wraps and a neighbour beyond bin 0 or bin 15 has energy 0. Cell (b, d) with
energy E passes if

* E is greater than the energy of every neighbour with a lower scan index,
* E is at least the energy of every neighbour with a higher scan index, and
* 16 E > FLOOR x THRESHOLD.

A straight run of equal cells along the delay axis, saturated cells included, so
passes only at its first cell. A run that crosses delay 0 has two first cells
(delay 0 and its own start), and both can pass. A window of zeros passes no cell.

Candidate list
~~~~~~~~~~~~~~

Candidates are ordered by energy, highest first, then by bin, lowest first, then
by delay, lowest first. The list holds the first LIST_DEPTH candidates in this
order of all that were inserted and not removed. When an insert finds the list
full, the last candidate in the order, which may be the new one, is dropped and
OVERFLOW is set. The outcome does not depend on the order of the inserts.

The scan inserts every cell that passes. CANDIDATES counts them.

Cancellation
~~~~~~~~~~~~

Cancellation repeats the following iteration while the list is not empty and fewer
than CAP detections have been made. If it stops at CAP with the list not empty,
CAP_REACHED is set.

1. The first candidate in the list, with energy P at (b, d), is removed and
   becomes the next report.
2. The footprint is subtracted from the map. The picked cell itself is set to 0.
   Each of the other 14 cells (b + i, (d + j) mod 256), i in -1 to 1 and j in
   -2 to 2, that lies inside bins 0 to 15 becomes max(0, E - ((P x W) >> 4)),
   where W is its TEMPLATE weight. If P is 65,535, each of those cells that is at
   65,535 is set to 0 instead.
3. Every list entry within bins b - 2 to b + 2 and delays d - 3 to d + 3 (modulo
   256) is removed.
4. Every cell within bins b - 2 to b + 2 (inside 0 to 15) and delays d - 3 to d + 3
   is tested as a local maximum on the updated map, with the window's FLOOR and
   THRESHOLD, and each that passes is inserted.

TEMPLATE weight n is V[4n + 3:4n] of the TEMPLATE register, for the offsets
(i, j) in this order: (-1, -2), (-1, -1), (-1, 0), (-1, 1), (-1, 2), (0, -2),
(0, -1), (0, 1), (0, 2), (1, -2), (1, -1), (1, 0), (1, 1), (1, 2).

The re-evaluated region holds every cell whose neighbourhood touches the
footprint. A cell of the region that was dropped from a full list earlier enters
again if it passes. CANDIDATES counts only the cells that passed the scan, while
OVERFLOW is also set by drops during cancellation. A CAP of 0 with a non-empty
list sets CAP_REACHED. When P is 65,535, footprint cells below 65,535 get the
ordinary subtraction.

Every iteration takes at most 24 cycles. The RTL asserts this bound, and the
status word reports the longest iteration of the window.

Window timeline
---------------

T0 is the clock edge that samples the last beat of a window.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles after T0
     - Budget
   * - Dump drains, FLOOR known
     - 0 to 20
     - 20
   * - Scan, one column of three bins a cycle
     - 20 to 1,100
     - 1,080
   * - Cancellation, at most LIST_DEPTH iterations of at most 24 cycles
     - 1,100 to 1,870
     - 768
   * - Reports wait for release
     - to 2,047
     - 178 spare
   * - First report on the outputs
     - 2,048
     -

The next window's last grid starts at least 7 grids after T0, so a window's scan,
cancellation and reports never overlap the next window's dump.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
   * - ``clk``
     - ``clk``
     - 9.090 ns (``base``), 8.695 ns (``eco``)
     - 40 ns
   * - ``tref_clk``
     - ``tref_clk``
     - 61.035 ns, asynchronous to ``clk``
     - 40 ns

Setup uncertainty is 3% of the period and hold uncertainty 50 ps. The ``eco``
revision keeps the base limits and tightens the period, so its setup uncertainty
stays at 0.273 ns. At 115 MHz the block takes 112,305 symbols a second, 0.17%
below the 112,500 of a 14.4 Mcps carrier; 8.680 ns would close that gap.

The count of ``det_timebase`` crosses into the clk domain bit by bit through
two-flop synchronizers, bounded in time by one clk period. ``det_time_sync``
accepts a sample only if it equals the last one or is its Gray successor. A
time-reference reset lands all bits at once, and they can resolve in different
cycles, so a stray value can appear for a cycle; the check turns it into an
invalid timestamp instead of a wrong one. A reset can also clear the count to the
accepted value or to its successor, at the wrap, which the check alone would take
as valid. ``det_timebase`` therefore sends a running flag beside the count, 0 while
its domain is in reset and 1 from the first count after it, through the same
synchronizer; while the clk domain sees it at 0, every sample restarts the valid
run.

Each reset is synchronized to its own clock at both edges and used as a
synchronous reset, so that a core reset in mid-traffic cannot change part of an
output word between clock edges. Clock gates are open while the reset is active.
In ``test_mode`` the reset synchronizers are bypassed so that the reset ports
reach the flip-flops directly.

Clock tree
~~~~~~~~~~

The tree of ``clk`` is planned from the floorplan and built by the project's own script
(``flow/clock_tree.tcl``) in place of the stock tree builder. Release 1.0's stock tree spent
24.2 mW of the block's 80.1 mW on the workload: 2,147 sg13g2_buf_16 among 2,611 clock cells
for 6,840 flip-flops, five buf_16 in a chain at the root used as delay, and dummy loads, with
2.865 ns of mean insertion and 0.825 ns of skew at the slow corner (runs/16).

The tree has these parts:

* One buffer next to the ``clk`` pin, so that the port drives a single input.
* A trunk of 835 um from the pin up the channel to the centre of the macro field, on Metal4
  and Metal5 like every clock wire. Every bank blocks Metal1 to Metal4, so a clock wire can
  cross a column from west to east on Metal5, never from south to north.
* At the end of the trunk, the top buffer of each of five regions: band A and band B, the
  west strip, and the north and south halves of the east strip. Each drives its own branch,
  so that no single buffer drives the 5,000 um of all branches. The east strip has two
  regions because it holds 58 of the 66 clock gates and about 900 of the free flip-flops.
* Below each top, a subtree of five levels. Each region's sinks are halved along the longer
  side of their box until each group fits under one buffer. A leaf drives up to 7 sinks, one
  under the kit's fanout limit of 8, so that every bank's clock pin and every port register
  that moves later finds a leaf with room. The levels above share the rest of the region's
  fanout equally, with room kept at each level for the clock gates that enter there. Each
  buffer sits at the centre of its group, moved off any bank.
* Each clock gate whose flip-flops lie on both sides of a bank stack is cloned, one
  sg13g2_slgcp_1 on the same enable for each part, and every gate, cloned or not, moves to the
  centre of its flip-flops (placement had left 24 gates 125 to 400 um from theirs, run 18). The ingress thresholds, for example, clock 116 flip-flops from x = 100 to
  2,620 um, and one gate there cannot drive a subtree that arrives with the rest.
* Each gate gets its own subtree, built the same way, with its top buffer next to the gate.
  The gate first enters its region's subtree at the level where its flip-flops see as many
  stages as the free ones (a gate with h levels below it is driven from level h + 2). Once
  the tree is sized and timed, a gate whose flip-flops miss the free flip-flops' mean by more
  than 60 ps moves to the tree net within 400 um whose arrival brings them nearest the mean,
  and the move is kept only if it gains at least 30 ps.
* Each buffer is the smallest of sg13g2_buf_2, buf_4, buf_8 and buf_16 whose output slew at
  the slow corner stays under 0.20 ns at a leaf and 0.15 ns above, where few buffers drive
  long wires and each stage's delay adds to every sink.

The depth follows from the counts. The largest regions hold about 1,000 free flip-flops and
the largest gates 136, so a gate's subtree needs three levels and its region five. From the
pin to a free flip-flop there are then six buffers, and five buffers, a gate and its subtree on
a gated branch. The tree is balanced by its topology and then by size, never by a buffer chain
at the root. A region that arrives early against the latest one has its buffers taken one size
down, a whole level at a time from its top, which delays it and saves power. A leaf whose
flip-flops miss the mean by more than 60 ps goes one size up when late and one size down when
early. A delay cell would be too coarse for this (sg13g2_dlygate4sd1_1 adds 0.31 ns at the slow
corner, two thirds of the skew aim), so none is used.

The placement estimates do not predict the routed order of the regions (run 17: the west
strip 0.22 ns ahead of the east strip's south half once routed, gated branches up to 0.37 ns
behind the mean), so the tree is balanced once more on the routed extraction, as the first
step of the base's closure round (``flow/closure/tree_balance.tcl``). Only sizes change
(sg13g2_buf_1 to buf_16), so each net keeps its routed wire and the extraction still times
the change; the round then legalizes the resized buffers and routes their nets again on
Metal4 and Metal5. First every leaf whose flip-flops see more than 0.20 ns of slew at the slow
corner (about 0.12 ns at typical, under sign-off's 150 ps) takes the smallest larger size that
meets it. Then every buffer, from the top down and twice, takes the size that brings the mean
arrival of its flip-flops nearest the target, the middle of the arrivals between the first
and the 99th percentile, if that mean misses it by more than 30 ps (20 ps at a leaf) and no
clock pin's slew goes over its bound.

The power follows from the capacitance that switches and from the cells' internal energy. At
1.2 V and 110 MHz, 1 pF switched every cycle costs 0.158 mW. The 6,791 flip-flop clock pins of
``clk`` (2.98 fF each) are 20.2 pF whatever the tree, and release 1.0's tree added 37 pF of
buf_16 inputs and 59 pF of wire (runs/16). Half of the flip-flops sit behind clock gates,
whose subtrees switch only while the gate is open, and on the workload the gated branches took
0.7 mW of the 24.2 mW. The new tree's 1,300 or so buffers are mostly buf_2 (2.66 fF in, about
0.02 pJ a cycle inside), so the free tree's buffers, wires and pins are budgeted at about 8 mW
and the gated branches at their release 1.0 share. The aim is 12 mW for the clock network.

The banks' clock pins are taken off the net before the tree is built and each is then hung on
the leaf whose arrival is nearest the mean arrival at the flip-flops that capture that bank's
read data, because the read path is the longest in the block and a bank clocked late loses the
difference from it. The banks are held within 150 ps of those flip-flops. Port registers more
than 150 ps from the clock's mean arrival move to a nearer leaf, and sign-off holds them within
0.5 ns of it. The tree of ``tref_clk`` drives its 49 flip-flops from one buffer at its pin
through two levels.

Every flip-flop is a scan flip-flop. Chains 0 to 7 are in the clk domain and chain 8
in the ``tref_clk`` domain, so no chain crosses clocks. Clock gates are
sg13g2_slgcp_1 behind ``det_clock_gate``, with the scan enable on their test
input.

Floorplan
---------

The core is a rectangle of about 1.6:1, long from west to east, between the
correlator and the demodulator. Its area is the standard cells as routed plus the
1.20 mm2 of the eight banks, over the utilization target of 53%. ``flow/outline.tcl``
computes it from the synthesized netlist. Scan, the tree, repair and antenna diodes grew
the cells of run 06 from 746,438 um2 as synthesized (buffers apart) to 1,150,337 um2
routed, 1.54 times, so the outline sizes the core for 1.54 times the synthesized cells. For the design at LIST_DEPTH 16 it gives a core of 2,662.08 by 1,663.20 um
(4.43 mm2, 1.60:1), and the routed base sits at 53.1% (runs/07, runs/14).

.. code-block:: text

                               north edge
    +--------+------------------+----+------------------+-------------+
    |        | ACC0 (R0, pins S)|    | MAP0 (R0, pins S)|             |
    |  west  |  band A          | c  |  band A          |  east strip |
    |  strip | ACC1 (MX, pins N)| h  | MAP1 (MX, pins N)|  scan, list,|
    |        | ACC2 (R0, pins S)| a  | MAP2 (R0, pins S)|  cancel,    |
    |        |  band B          | n  |  band B          |  report     |
    |        | ACC3 (MX, pins N)|    | MAP3 (MX, pins N)|             |
    +--------+------------------+----+------------------+-------------+
                 south edge: clocks, resets, scan

Each bank is 784.48 um wide and 191.34 um high. The accumulate column (ACC0 to
ACC3, lanes 0 to 3) and the map column (MAP0 to MAP3, map banks 0 to 3) are
separated by an 80 um channel that is open to logic and routing. ACC0 and MAP0 sit
flush with the north edge, ACC3 and MAP3 with the south edge, and the middle pair
back to back on the core's centre line, so that each band faces two pin edges.
The west strip takes 32% of the width left over by the two columns and the
channel, and the east strip, which holds scan, list, cancellation and report,
takes the rest.

Every bank has a 10 um keep-out on its pin edge, for the pin escapes, and 7.2 um on
its sides. The side figure is one routing cell: cells that abut a bank break the
Metal1 spacing (M1.b, 0.18 um) and the well spacing (NW.b1, 1.8 um) against its edge
shapes, and pins next to the bank fall in a routing cell that the bank leaves without
Metal4. The middle pair of each column stands one row (3.78 um) apart, the smallest
row-aligned gap above NW.b1's 1.8 um, since each bank's n-well reaches its edge. The
banks' Metal5 straps end inside the banks, and the TopMetal1 straps take the offset
that leaves each of them farthest from a bank's side edge (11.76 um in run 08), so that
no TopVia1 array is cut by a strap end.

The in_data bits of lanes 0 and 1 enter the west edge at the height of band A and
those of lanes 2 and 3 at band B. The out_* pins are on the east edge. ``clk``
enters the south edge at the channel, ``tref_clk`` under the east strip, and
resets and scan ports along the south edge.

The power grid has Metal1 follow-pin rails, vertical TopMetal1 straps over the
whole core, which are the block's supply pins, and horizontal Metal5 straps over
each bank that pick up its Metal4 VDD!, VDDARRAY! and VSS! pins and join the
TopMetal1 straps. TopMetal2 is left to the chip. Signals use Metal1 to Metal5.

Sizing
------

LIST_DEPTH sets the size of ``det_cand``, ``det_cancel`` and ``det_report`` and
nothing else that the ports show, apart from the accepted range of CAP. It is set
within 16 to 32 to come nearest 32,000 cells, which gives 16: the first synthesis
counted 61,214 logic cells at a depth of 32 (runs/01), and after the pipelining of
runs/02 and runs/03 the design counts 51,647 logic cells at a depth of 16 (flops
included, buffers and ties apart; commit 7489ff0). The planned size of the block is
therefore about 52,000 cells, not 32,000. Most of the difference lies in the back
half, where the candidate list alone takes about 520 cells a place and the
cancellation holds its 9 by 7 neighbourhood and the footprint products in
registers.

Verification
------------

``model/foyle_det_model.py`` is the reference model of this page and of
:doc:`interface`. ``model/gen_cases.py`` writes each test case's stimulus and
expected output words to ``tests/cases/``. The testbench ``tb/foyle_det_tb.sv``
replays a case cycle by cycle and compares every output word with the model,
except the fields that depend on the implementation (TIMESTAMP, checked within its
range, and CANCEL_CYCLES, checked against 24).
