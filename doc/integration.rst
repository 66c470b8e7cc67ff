Integration notes
=================

Foyle-DET is a flat hard block in IHP SG13G2 that detects bursts in the despread
symbols of one beam. You place one instance per beam, with its west edge facing the
correlator and its east edge facing the demodulator. The block comes in two
revisions with the same function, pins, outline, SRAM macros, power grid, clock tree
and scan order. The ``eco`` revision is made from the final database of the
``base`` revision by timing ECO rounds that only resize, buffer and move standard
cells. This page therefore applies to both revisions unless a table gives a value
for each.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``clk`` period
     - Input delay, 40%
     - Output delay, 45%
     - Built by
   * - ``base``
     - 9.090 ns (110 MHz)
     - 3.636 ns
     - 4.091 ns
     - The flow, from the RTL
   * - ``eco``
     - 8.695 ns (115 MHz)
     - 3.478 ns
     - 3.913 ns
     - ECO rounds on the base's final database

The die is 2,671.68 by 1,670.76 um, and the core sits 4.80 um in from the west and
east edges and 3.78 um in from the south and north edges (outline of run 07, fixed
at RTL freeze). Signals are routed on Metal1 to Metal5, and the power grid uses
Metal5 and TopMetal1. TopMetal2 is left to the chip, and the floorplan check of run
06 found no shape on it. All coordinates on this page are in micrometres from the
south-west corner of the die.

Pins
----

Signal pins are 0.3 by 0.6 um shapes on the die edge, Metal3 on the west and east
edges and Metal2 on the south edge. Positions are pin centres as placed in run 07.
The formats and behaviour behind each port are given in :doc:`interface`.

.. list-table::
   :header-rows: 1
   :widths: 26 6 7 8 33 20

   * - Pins
     - Dir
     - Edge
     - Layer
     - Position
     - Pitch
   * - ``in_data[39:0]`` (lanes 0 and 1)
     - in
     - west
     - Metal3
     - y = 1,450.68 (bit 0) to 1,051.68 (bit 39)
     - 10.08 or 10.50
   * - ``in_valid``, ``in_config``, ``in_first``
     - in
     - west
     - Metal3
     - y = 855.54, 835.38, 815.22
     - 20.16
   * - ``in_data[79:40]`` (lanes 2 and 3)
     - in
     - west
     - Metal3
     - y = 619.08 (bit 40) to 220.08 (bit 79)
     - 10.08 or 10.50
   * - ``out_valid``, ``out_status``, ``out_data[63:0]``
     - out
     - east
     - Metal3
     - y = 425.88, 438.48, then 451.08 (bit 0) to 1,244.88 (bit 63)
     - 12.60
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - south
     - Metal2
     - x = 42.72 (``scan_in[0]``) to 290.88 (``scan_out[3]``), in and out of each
       chain in turn
     - 35.04 to 35.52
   * - ``rst_n``, ``scan_en``, ``clk``, ``test_mode``
     - in
     - south
     - Metal2
     - x = 1,124.16, 1,138.08, 1,153.44, 1,175.52
     - 
   * - ``scan_in[7:4]``, ``scan_out[7:4]``
     - in, out
     - south
     - Metal2
     - x = 2,015.52 (``scan_in[4]``) to 2,264.64 (``scan_out[7]``), in and out of
       each chain in turn
     - 35.52 to 36.00
   * - ``tref_rst_n``, ``tref_clk``, ``scan_in[8]``, ``scan_out[8]``
     - in, in, in, out
     - south
     - Metal2
     - x = 2,302.56, 2,322.24, 2,340.00, 2,354.88
     - 
   * - ``VDD``, ``VSS``
     - supply
     - core
     - TopMetal1
     - Straps over the whole core, see `Power`_
     - 37.8

The floorplan script derives each span from the outline and the bank rows. The 40
bits of lanes 0 and 1 are spread evenly over band A (between the north and the
middle bank rows, y = 1,026.72 to 1,475.64 in run 07), and those of lanes 2 and 3
over band B (y = 195.12 to 644.04), with 20 um left free at each end of a band. The
three west controls lie within 30 um of the core's centre line (y = 835.38). The
east pins take the middle half of the core height. On the south edge, ``clk`` and
its neighbours sit at the channel between the accumulate and map columns
(x = 1,113.28 to 1,193.28), chains 0 to 3 under the west strip, and chains 4 to 8
with ``tref_clk`` under the east strip. A later floorplan keeps each pin's edge,
layer, order and span, but can move exact positions by a few micrometres. Take the
positions of the revision that you integrate from its LEF.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Driver assumed
   * - ``clk``
     - 9.090 ns (``base``) or 8.695 ns (``eco``)
     - 40 ns
     - sg13g2_buf_8
   * - ``tref_clk``
     - 61.035 ns (16.384 MHz)
     - 40 ns
     - sg13g2_buf_8

The two clocks are asynchronous and need no phase relation. ``tref_clk`` must stay
below a quarter of the ``clk`` frequency. The SDC gives both a 50% duty cycle, and
all registers of the block sample on the rising edge. ``clk`` must run whenever
``rst_n`` is asserted, and ``tref_clk`` whenever ``tref_rst_n`` is asserted. Either
clock may stop while its own reset is released, but ``clk`` must run from each beat
with ``in_first`` until its window is complete or aborted.

At 115 MHz the block takes 112,305 symbols a second, because one symbol grid takes
1,024 cycles. A 14.4 Mcps carrier with 128-chip symbols delivers 112,500, so in
continuous operation the correlator would overrun the detector by one grid in
about 577. Your correlator must leave that gap, or ``clk`` must run at 8.680 ns
(115.2 MHz) or faster. The ``eco`` revision is timed at 8.695 ns only.

.. list-table::
   :header-rows: 1
   :widths: 14 16 34 36

   * - Reset
     - Domain
     - Minimum assertion
     - Note
   * - ``rst_n``
     - ``clk``
     - 32 ``clk`` cycles (290.9 ns at 110 MHz, 278.2 ns at 115 MHz)
     - Clears the core. The time reference keeps counting.
   * - ``tref_rst_n``
     - ``tref_clk``
     - 4 ``tref_clk`` cycles (244.1 ns)
     - Restarts the count at 0. Only TIMESTAMP and TS_INVALID are affected.

Both resets are active low and can be asserted and released at any time, since each
passes a two-flop synchronizer in its own domain at both edges. The outputs change
only at ``clk`` edges, also when ``rst_n`` is asserted, so the demodulator can keep
sampling through a core reset. After ``rst_n`` is released, the first beat is
accepted at the third ``clk`` edge that samples it high, and the ingress then waits
for ``in_first``. Either reset can be applied alone. Their exact effects and cycle
counts are given in :doc:`interface`.

Port timing
-----------

The west inputs are registered on entry, and every output comes straight from a
flip-flop. The budgets are shares of the period of the port's clock, counted
from the clock's mean arrival at the block's registers and not from the clock pin.

.. list-table::
   :header-rows: 1
   :widths: 44 12 22 22

   * - Ports
     - Mode
     - Input delay, max
     - Output delay, max
   * - ``in_valid``, ``in_config``, ``in_first``, ``in_data``
     - func
     - 40% of ``clk``
     - 
   * - ``out_valid``, ``out_status``, ``out_data``
     - func
     - 
     - 45% of ``clk``
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - func
     - 40% of ``clk``
     - 45% of ``clk``
   * - ``tref_rst_n``, ``scan_in[8]``, ``scan_out[8]``
     - func
     - 24.414 ns (40%)
     - 27.466 ns (45%)
   * - All ports
     - shift
     - 16.0 ns (40%)
     - 18.0 ns (45%)

The minimum input and output delays are 0 in both modes. Inputs must therefore not
change before the clock's mean arrival at the block's registers, and the outputs
hold their value at least until it. That mean lies inside the block, after the ``clk``
pin, and you must count it when you balance your clock tree to the block.

.. list-table::
   :header-rows: 1

   * - Revision
     - Slow
     - Typical
     - Fast
     - Run
   * - Release 1.0, base
     - 2.865 ns
     - 1.872 ns
     - 1.317 ns
     - 15
   * - Release 1.0, eco
     - 2.864 ns
     - 1.872 ns
     - 1.317 ns
     - 15
   * - Release 1.1, base
     - 1.544 ns
     - 1.012 ns
     - 0.702 ns
     - 20
   * - Release 1.1, eco
     - 1.544 ns
     - 1.012 ns
     - 0.702 ns
     - 20

Release 1.1's planned clock tree puts the mean arrival 1.32 ns earlier at slow, 0.86 ns at
typical and 0.62 ns at fast than release 1.0's, so the chip's clock balance to the block must
be redone for it. Its skew at slow is 0.369 ns against release 1.0's 0.827 ns.

The mean is taken over the flip-flops of ``clk`` on the signed-off database (6,791 in
release 1.0, 6,793 in 1.1), extracted as sign-off does, with each corner timed in a session of its own
(``make check-clock-tree``; ``CORNERS=typ`` for the typical corner).

In functional operation ``rst_n`` and ``tref_rst_n`` reach only the first stage of
their synchronizers, and their budgets do not constrain an asynchronous reset. In
test mode they bypass the synchronizers, and a tester must then meet the shift
budgets.

The SDC times each input with an sg13g2_buf_2 driving it, both clocks with
sg13g2_buf_8, and each output with a load of 20 fF. Your drivers must be at least
as strong, and the load on each output, wire included, must not exceed 20 fF.

Time reference
--------------

The time reference counts ``tref_clk`` rising edges in a 24-bit counter that
crosses into the ``clk`` domain in Gray code, beside a flag that is 0 while the time
reference is in reset. Each bit passes a separate two-flop synchronizer, and the path is bounded by a maximum delay of one ``clk`` period
without a hold check. The crossing lies wholly inside the block. No path runs
between the two clocks from port to port, and your constraints need no exception
for it.

A report carries the count seen in the ``clk`` domain at the window's last beat,
which is 0 to 4 counts behind the number of ``tref_clk`` edges since ``tref_rst_n``
was released. Each detector counts from its own release. If the two beams'
timestamps must agree, release both ``tref_rst_n`` inputs from one register at the
same ``tref_clk`` edge, within the input budget above. The rules for TS_INVALID are
given in :doc:`interface`.

Power
-----

The block has one supply pair, ``VDD`` at 1.20 V nominal (1.08 V at the slow corner,
1.32 V at the fast corner) and ``VSS``. Its supply pins are TopMetal1 straps, 2.2 um
wide, that run south to north over the whole core height and alternate between
``VDD`` and ``VSS`` every 37.8 um, which gives each net a strap every 75.6 um. In
run 08 there are 35 straps of each net, with the first ``VSS`` strap centred at
x = 38.2 and the first ``VDD`` strap at x = 76.0, placed so that every strap stands
at least 11.76 um from a bank's side edge. The LEF of each revision gives the exact
positions.

The static drop analysis assumed that your TopMetal2 straps run west to east
across the block, one per net every 150 um, with ``VDD`` at y = 78.78 + 150 n
(75 um above the core's south edge) and ``VSS`` 75 um above each ``VDD`` strap. Each
is assumed to be joined by TopVia2 to every TopMetal1 strap of its net that it
crosses. The grid was fed at those crossings only, never along a whole strap.
``signoff/power_sources.toml`` lists the points, and ``make power-sources``
regenerates them from the grid.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (110 MHz)
     - Eco (115 MHz)
   * - Static IR drop of the block, ``VDD``
     - 0.113% (1.35 mV)
     - 0.118% (1.41 mV)
   * - Static IR drop of the block, ``VSS``
     - 0.143% (1.72 mV)
     - 0.150% (1.80 mV)
   * - Share left to the chip of the 3% limit per rail
     - 2.887% on ``VDD``, 2.857% on ``VSS``
     - 2.882% on ``VDD``, 2.850% on ``VSS``
   * - Power at the typical corner, bench workload at the revision's period
     - 80.1 mW
     - 83.7 mW
   * - Clock network (buffers, dummy loads and clock gates)
     - 24.2 mW
     - 25.3 mW
   * - Registers
     - 19.4 mW
     - 20.2 mW
   * - Combinational logic
     - 10.0 mW
     - 10.5 mW
   * - Macros (8 banks)
     - 26.5 mW
     - 27.7 mW

Release 1.1's base (runs 20 and 21) reads 63.7 mW: clock network
8.2 mW, registers 19.3 mW, combinational logic 9.8 mW and macros 26.5 mW, and a static drop of
0.207% on ``VDD`` and 0.268% on ``VSS`` (2.5 and 3.2 mV, 2.79% and 2.73% left to the chip),
with the worst drop at the end of the clock trunk in the channel (x = 1,121 to 1,166 um,
y = 835 to 839 um), where the five region tops of the clock tree stand together. Its 115 MHz
revision reads 66.6 mW (clock network 8.6 mW, registers 20.1 mW, logic 10.2 mW, macros
27.7 mW, sign-off's groups) and a worst drop of 0.280% (3.4 mV).

The table's figures are release 1.0's, from the signed-off databases that run 15 rebuilt (base:
``build/signoff/foyle_det``; eco: ``build/signoff/foyle_det_eco/final``), and the split
of the power comes from ``make power-breakdown`` (runs/16). Leakage is 0.02 mW. The drops
of the block and the chip add, and your grid must stay within the share left to it from
the supply pads to the crossings. Your TopMetal2 straps must be at least as dense as
assumed, or the block's share no longer holds. Both revisions were fed at 385 points of
each net on the outline of runs 07 to 15 (core 2,662.08 um wide).

Test
----

All flip-flops are scan flip-flops. No chain crosses between the clocks. No lockup
latch is needed, and the tester can run the two clocks independently.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops (release 1.0, run 15)
     - Flip-flops (run 20)
     - Ports
   * - 0
     - ``clk``
     - 848
     - 849
     - South edge, west strip
   * - 1 to 3
     - ``clk``
     - 849 each
     - 849 each
     - South edge, west strip
   * - 4 to 7
     - ``clk``
     - 849 each
     - 849 each, 850 in chain 7
     - South edge, east strip
   * - 8
     - ``tref_clk``
     - 49
     - 50
     - South edge, next to ``tref_clk``

In functional operation ``scan_en`` and ``test_mode`` must be held at 0, and the
functional SDC holds them there by case analysis. To shift, set both to 1 and run
both clocks at 25 MHz. ``scan_en`` also drives the test input of the clock gates,
which keeps the gated branches running during shift. With ``test_mode`` at 1 the
reset synchronizers are bypassed, and ``rst_n`` and ``tref_rst_n`` reach the
flip-flops directly. The flow writes the order of each chain to
``build/foyle_det/base/results/scan_chains.txt``, and the ECO keeps that order. The
BIST ports of the SRAM macros are tied off inside the block and cannot be reached.

Views
-----

The views are built, never committed. ``make views`` builds one set for each
revision, the base into ``build/foyle_det/base/views/`` and the ECO revision into
``build/foyle_det/eco/views/``. From a clean checkout it first runs the whole flow
to GDS for the base and its closure round (1 h 33 min in run 14), then the ECO rounds on
the base's final database (about 70 minutes for release 1.0's five rounds, about 25 for
release 1.1's one). The tools that it needs are listed in the README.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS
     - Layout of the block
   * - LEF
     - Abstract with the outline, signal pins, supply straps and obstructions
   * - Liberty
     - Timing models at the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
       (1.32 V, -40 C) corners
   * - Verilog
     - Netlist with supply pins, and without
   * - SPEF
     - Parasitics at each of the three corners
   * - SDC
     - ``func`` and ``shift`` modes

Both SDC files source ``/opt/signoff/sdc.tcl``, which the installed sign-off
command provides, to place the port budgets at the mean clock arrival on the
layout's propagated tree. The functional SDC takes the ``clk`` period from the
environment variable ``CLK_PERIOD`` (9.090 ns if unset). Set
``CLK_PERIOD=8.695`` when you read it for the ``eco`` revision.

Known weaknesses
----------------

The sign-off status of each revision, with its open items, is given in the README.
The following limits of the hand-off remain whatever that status is.

* IR drop is analysed statically, with ideal supplies at the assumed crossings, and
  the power figure rests on switching activity from a simulation without cell
  delays, which leaves glitch power out (sign-off's ir and power checks).
* The kit's extraction rules are nominal only. Sign-off derives the slow and fast
  corners by scaling wire capacitance by 1.12 and 0.88.
* DRC and LVS treat the SRAM macros as black boxes, and sign-off's DRC does not run the
  kit's density rules.
* Equivalence and the RTL check compare the netlist with ``scan_en`` and
  ``test_mode`` at 0 and leave ``scan_out`` out. The project's shift simulation
  flushed all nine chains of both revisions without a mismatch (run 15). In release
  1.0's sign-off, 2 of 23,123 compare points of the RTL check (``u_ingress.active_cap[5]``
  and ``u_ingress.closing_cap[5]``) rest on 64 random runs of 20,000 cycles, not on a
  proof.
* The crossing check is structural. The Gray coding and the successor check of the
  time reference rest on the testbench and the unit tests of ``det_time_sync`` and of
``det_timebase`` with it.
* Release 1.0's ECO rounds 3 to 5 of the 115 MHz revision (in its commit, 2cf3358) name
  cells and nets of run 11's routed database. The flow repeats exactly only at the same
  thread counts, so release 1.0's Makefile pins run 11's counts (``GRT_CORES = 7`` for
  global routing, 8 for every other stage) and its ``flow/eco.mk`` pins run 12's rounds
  (``ECO_ROUND_CORES = 7 8 7 7 8``). A rebuild at other counts may not hold those names; the
  rounds then stop with an error rather than edit other cells. Release 1.1's one round,
  the generic repair, names no cell, and its round 4 exception for markers is gone.
* Release 1.0's clock tree keeps seven wires that cross a bank stack, for which no net on
  the load's side switched within 150 ps, two of them in the trunk (0.43 and 0.33 ns of
  stage delay at slow in run 11's sign-off). Skew at the registers is 0.825 ns at slow,
  and the tree takes 24.2 mW, 30% of the block's power (runs/16).
* Only scan shift is timed as a test mode. No mode times scan capture, no ATPG
  patterns or fault coverage are delivered, and the SRAM macros cannot be tested
  from the ports.
