Runs 10 and 11: routes round the banks, port buffers and a tree that stays on its side
=====================================================================================

Both runs build the frozen RTL (commit a031be4) with the floorplan of run 08. Run 10 uses
the flow of commit cdcc876, run 11 the flow of commit 2260359; each was judged with
``signoff run signoff/foyle_det.toml -D variant=base --only timing`` (its own ``--out``).
Routing ran on 12 threads in run 10 and on 8 in run 11; every other stage on 7 or 8.

Changes in run 10 (from run 08's sign-off)
------------------------------------------

- ``flow/bank_routing.tcl``: global routing gets no Metal2 or Metal4 capacity over a bank,
  apart from a 15 um strip along its pin edge. The banks obstruct those layers only in
  strips, and the router had counted the gaps as capacity, so that nets from band A to
  band B were guided over a stack of banks that the detailed router then had to leave.
  ``scripts/report_bank_crossings.tcl`` reads the guides: 0 over a bank in run 10.
- ``flow/scan.tcl``: every scan output gets a port buffer (five had none in run 08).
- ``flow/post_cts.tcl``: clock nets of more than 8 loads are split by position (run 08:
  32 and 16 at the roots of gated subtrees), and a clock gate whose flops lie more than
  150 ps from the clock's mean moves to the tree net that brings them nearest it (26 of
  the 66 gates moved, all within 0.15 ns after the move).

Run 10: what sign-off showed (``build/signoff/r10_timing``)
-----------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Run 08 (whole sign-off)
     - Run 10
   * - Setup, slow
     - -1.4946 ns, 12 endpoints
     - -1.9317 ns, 2 endpoints
   * - Hold, slow / fast
     - -0.163 / -0.072 ns
     - -0.669 / -0.601 ns (63 / 149 endpoints)
   * - Port registers from the mean, slow
     - 1.193 ns (limit 0.5)
     - 0.872 ns, one register
   * - Clock-pin slew, typical
     - 285 ps (limit 150)
     - 114 ps, pass
   * - Fanout, capacitance, slew
     - fanout 32 and 16; 4 capacitance and 22 slew pins
     - fanout pass; 2 capacitance pins, 18 slew pins (all behind those two)
   * - Port buffers
     - five scan outputs without one
     - pass

Two causes, each read from the database:

1. The antenna repair at the end of global routing inserts diodes and routes their nets
   again after timing repair. ``u_map.bank_capture[75]`` was rerouted from band A round
   the map banks through the east strip (its guide runs from x = 1332 to 2016 um and back)
   and carried 0.61 pF at global route, 0.577 pF after extraction, on a sg13g2_sdfrbpq_1;
   the inverter ``_149695_`` drove 0.635 pF the same way. Nothing repaired them after.
2. The tree builder joins band A and band B by wires that would cross a column's middle
   bank pair: 23 such tree wires (19 after discounting the banks' own pins), for example
   ``clkbuf_5_19_0_clk_regs`` at (1395, 627) driving two buffers at (1465, 1043). Routed
   round the banks they carried up to 730 fF, and the project's clock-tree check, corrected
   as below, read the routed tree 1.458 ns wide at slow (0.825 ns in run 11).

The clock-tree check had read arrivals about 1 ns short since it was written:
``extract_parasitics`` alone leaves the timer without wires. It now writes and reads the
extraction as a SPEF with sign-off's corner factor, which explains the difference noted for
run 08 (1.84 against 2.82 ns mean).

Changes in run 11
-----------------

- ``flow/post_global_route.tcl``: after the antenna repair, repair slew, capacitance,
  setup and hold once more on the final guides, route the changed nets, and check the
  antennas again. In run 11 it found setup -0.806 ns, 23 slew and 5 capacitance pins, and
  left +0.130 ns setup, -0.050 ns hold (the margin) and none of either electrical kind.
- ``flow/post_cts.tcl``: a tree load whose wire would cross a bank stack moves to a net of
  its own tree on its side, whose driver switches within 150 ps of its old one. Run 11
  moved 12 and kept 7, which found no such net: the trunk's own crossings
  (``clkbuf_1_0_1_clk_regs`` to ``clkbuf_1_0_2_clk_regs`` and ``clkbuf_2_0_0_clk_regs`` to
  ``clkbuf_2_0_1_clk_regs``, 347 and 275 fF, 0.43 and 0.33 ns in sign-off) and four inside
  the ingress' gated subtrees. Gates, port registers and banks avoid such nets too.

Run 11: flow and sign-off
-------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Placement (ideal clocks, slow)
     - +0.324 ns worst setup, -0.011 ns worst hold
   * - Clock tree and repair
     - 14 split buffers, 26 gates moved, 12 tree loads moved, 11 port registers moved;
       897 hold buffers
   * - Global routing
     - no overflow; Metal2 34.1%, Metal3 34.0%, Metal4 11.3%, Metal5 12.8%
   * - Detailed routing
     - 0 markers; 0 antenna violations
   * - Final report (``scripts/final_timing.tcl``)
     - setup -0.054 ns, hold -0.105 ns at fast
   * - Sign-off timing (``build/signoff/r10b_timing``)
     - setup -0.0538 ns (2 of 14,354 endpoints, u_cand.entry_x[24] to
       u_cand.entry[349]); hold -0.153 ns slow, -0.112 ns fast (27 and 57 endpoints, all
       scan links between lane 2's and lane 3's energy registers); clocks and electrical
       pass
   * - Clock-tree check, routed
     - skew 0.825 ns slow, 0.509 ns fast; port registers within 0.303 ns of the mean;
       every bank within 0.150 ns of its capture flops

A trunk of two buffers in the channel, one for each band, with the clock port's loads
split between them ahead of the tree builder, was tried on a copy of run 11 from
placement. At global route, estimated from the guides, its tree was 2.506 ns wide at slow
with a mean of 4.895 ns, against 1.560 and 3.517 ns for run 11 estimated the same way, so
it was not routed and is not in the flow.
