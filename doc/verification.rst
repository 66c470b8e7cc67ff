Verification
============

The reference model (``model/foyle_det_model.py``) follows :doc:`specification`
and :doc:`interface` at the level of the algorithm, and a cycle-level wrapper
gives the exact clock edge of every output word. ``model/gen_cases.py`` writes the
stimulus and the expected words of each case to ``tests/cases/``. The testbench
``tb/foyle_det_tb.sv`` replays a case and compares ``out_valid``, ``out_status``
and ``out_data`` with the model in every cycle after reset, zeros included. It
checks TIMESTAMP against its range and CANCEL_CYCLES against 1 to 24, since both
depend on the implementation, and fails if an output changes away from a rising
clock edge.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Content
   * - ``workload``
     - Four back-to-back windows of 8 grids with random bursts, no gaps. Gives
       ``cycles_per_symbol`` and the activity for power.
   * - ``config``
     - Rejected values, windows of 8 and 9, cap 0, cap and threshold changed
       during a window and between T0 and T0 + 2,048
   * - ``dense``
     - 12 passers into a full list, a noisy scene with 370 candidates, OVERFLOW and
       CAP_REACHED, near ties at all four pick offsets
   * - ``edges``
     - Bins 0 and 15, delay wrap, sum saturation, saturated plateaus, a window of
       zeros, equal energies, cells exactly at the threshold
   * - ``gaps_first``
     - Valid gaps, early, late and missing in_first, ABORTS up to 255, window number
       wrap
   * - ``core_reset``
     - ``rst_n`` alone during accumulation, scan and report output, beats in the
       first cycles after release
   * - ``tref_reset``
     - ``tref_rst_n`` alone at seven clock phases, TS_INVALID set and cleared, a
       stretch in test mode
   * - ``both_resets``
     - Both resets together at minimum length during report output
   * - ``mixed``
     - Random settings, gaps and configuration beats

The nine runs take about 5 s together on the RTL with Verilator.

Other checks
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Content
   * - ``tests/unit/run_time_sync.sh``
     - ``det_time_sync`` with the bits of a reset count landing one per cycle in
       four orders. It fails on a copy without the successor check.
   * - ``tests/fourstate/run.sh``
     - Four-state Icarus run of a netlist from unknown state: out_valid, out_status
       and scan_out[7:0] must be known from the third edge that samples rst_n low,
       and scan_out[8], whose chain is clocked by tref_clk, from the third tref_clk
       edge that samples tref_rst_n low. It fails on a netlist whose ``out_valid``
       register has lost its reset, and it failed on the netlists after the clock
       tree of runs 04a and 04b, whose chains ended on flops that reset does not
       clear (run 04). CI runs it on the synthesized netlist, ``make signoff`` on
       the final one. Icarus cannot compile the RTL itself (named assignment
       patterns, member selects on arrays of structures, whole-array assignments),
       so a netlist is the default.
   * - ``make check-floorplan-fault``
     - Shows the floorplan check failing on a mirrored bank

Coverage
--------

Sign-off's coverage check on commit a031be4 (CI) counts 985 of 985 lines and 319
of 320 branches. The branch left is ``rtl/det_cancel.sv`` line 141, the clamp of
the window's CAP to LIST_DEPTH: the ingress rejects a CAP above LIST_DEPTH, so the
clamp cannot act. It is kept as a guard, and not excluded.

Known surviving mutants
-----------------------

Mutation testing with the default draw catches 29 of 30 mutants over all modules and
17 of 20 in control logic (CI on commit 7489ff0, and again on commit a031be4), and
two other draws (seeds 2 and
3, on the RTL before commit 7489ff0) passed both bars too. These survivors remain,
each with the reason why no test catches it:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Reason
   * - Lost reset of ``u_cand.valid``
     - No insert, pop or read of the list happens before ``win_done``, which clears
       the list
   * - ``u_cancel.cancel_cycles[0]`` stuck at 0
     - CANCEL_CYCLES is bounded by the specification but not defined exactly, so no
       specification-based check sees an odd count turned even
   * - ``det_accum`` held-sum load condition stuck at 1
     - The bank's read data cannot change between an even beat and its odd beat
   * - Lost reset of ``u_ingress.lane_valid``
     - Every consumer of the flag is reset at the next edge, and reset lasts 32 edges
   * - ``det_cancel`` cap limit above LIST_DEPTH (seed 2)
     - The ingress rejects a CAP above LIST_DEPTH, so the arm is unreachable
   * - Reset path in test mode (seed 3)
     - No stimulus resets the core while ``test_mode`` is 1
   * - Two control mutants in the rebuilt list's hole search and merge, and three
       further survivors of seed 2
     - Not analysed yet
