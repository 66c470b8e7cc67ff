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
       first cycles after release, and once with ``test_mode`` at 1, where it
       bypasses the synchronizer
   * - ``tref_reset``
     - ``tref_rst_n`` alone at seven clock phases, TS_INVALID set and cleared, a
       stretch in test mode
   * - ``both_resets``
     - Both resets together at minimum length during report output
   * - ``mixed``
     - Random settings, gaps and configuration beats
   * - ``list_moves``
     - A double insert that moves an entry down two places in a short list,
       re-evaluated peaks alone at the first and last frame positions of a row
       and two bins below the pick, and a full list whose first pop leaves four
       holes and whose second pick re-evaluates near ties at frame positions 4
       and 9
   * - ``grid_edge``
     - Picks at bins 0 and 15, each with a weaker peak three delays away in its
       bin, which the re-evaluation must find again with zeros beyond the grid's
       edge, and a stronger peak at the weaker peak's delay in the bin across
       that edge (bin 15 above bin 0, bin 0 below bin 15). One window of 8 grids,
       10,357 cycles; ``model/gen_cases.py`` writes it like the other cases, and
       the case list of ``tests/cases/README.rst``, which is locked, does not
       name it.

The ten runs without ``grid_edge`` took 4.1 s together on the RTL with Verilator
(``rtl_simulation_s`` of ``signoff run signoff/foyle_det.toml --only design,bench``
on the RTL of a031be4). The eleven runs took 2.8 s together in ``make
ci-function`` on the files of commit bbc5410.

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
   * - ``tests/unit/run_timebase_sync.sh``
     - ``det_timebase`` and ``det_time_sync`` together at the rated clocks, the count
       brought near 2^24 and ``tref_rst_n`` asserted in each of the eight periods
       before the wrap, the nine from it, and once away from it; every clk cycle is
       checked against the interface's bounds for TS_INVALID and TIMESTAMP. It fails
       on a copy whose ``det_time_sync`` ignores the running flag: TS_INVALID stays 0
       through resets asserted at the counts 0xFFFFFD and 0xFFFFFE.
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
       so for the RTL (``--rtl DIR``) Yosys elaborates it first with
       ``read_slang`` and ``proc``, without optimization, and a bit that no
       statement assigns stays x.
   * - ``tests/fourstate/run_cases.sh``
     - The four-state run above on the RTL over the whole of every bench case.
       CI runs it. The two-state bench cannot see a bit that the RTL never
       assigns, since Verilator starts it at 0.
   * - ``tests/fourstate/run_fault.sh``
     - Runs ``tests/fourstate/run.sh`` on a copy of the RTL whose ``det_cancel``
       has no default for its ``pass`` vector, and passes only when that run fails
       with an unknown control output (``out_status`` at edge 10,279 of the
       workload). CI runs it.
   * - ``make check-floorplan-fault``
     - Shows the floorplan check failing on a mirrored bank

Coverage
--------

Sign-off's coverage check on commit a031be4 (CI) counts 985 of 985 lines and 319
of 320 branches, and so does ``signoff run signoff/foyle_det.toml --only coverage``
with the ten runs above. With the eleven runs, ``make ci-function`` on the files of
commit bbc5410 (the RTL of d387530) counts 987 of 987 lines and 319 of 320
branches. The branch left is ``rtl/det_cancel.sv`` line 141, the
clamp of the window's CAP to LIST_DEPTH: the ingress rejects a CAP above
LIST_DEPTH, so the clamp cannot act. It is kept as a guard, and not excluded.

Mutants
-------

Sign-off's mutants check draws 30 mutants over all modules and 20 in control
logic. CI runs the default draw (``make ci-function``), and other draws are run by
hand with ``--seed``. Every figure below comes from the RTL of commit a031be4, apart from the rows with
eleven runs, which come from the RTL of d387530. The
runs with ten bench runs were made with ``signoff run signoff/foyle_det.toml --only
mutants -j 4`` (and ``--seed 2`` or ``--seed 3``), each with its own ``--out``.

.. list-table::
   :header-rows: 1
   :widths: 12 40 16 16 16

   * - Draw
     - Bench
     - All modules
     - Control logic
     - Result
   * - default
     - Nine runs (CI)
     - 29 of 30
     - 17 of 20
     - pass
   * - 2
     - Nine runs
     - 24 of 30
     - 16 of 20
     - fail (all modules)
   * - 2
     - Nine runs and an earlier ``list_moves``, without the third pick of L2 and
       the near ties of L3
     - 28 of 30
     - 16 of 20
     - pass
   * - 3
     - As the row above
     - 27 of 30
     - 19 of 20
     - pass
   * - default
     - Ten runs, as listed above
     - 29 of 30
     - 17 of 20
     - pass
   * - 2
     - Ten runs
     - 28 of 30
     - 16 of 20
     - pass
   * - 3
     - Ten runs
     - 30 of 30
     - 20 of 20
     - pass
   * - default
     - Eleven runs, with ``grid_edge`` (CI, on the files of commit bbc5410)
     - 29 of 30
     - 17 of 20
     - pass
   * - 2
     - Eleven runs (bbc5410)
     - 28 of 30
     - 16 of 20
     - pass
   * - 3
     - Eleven runs (bbc5410)
     - 30 of 30
     - 20 of 20
     - pass

Earlier draws on the RTL before commit 7489ff0 (the default draw and seeds 2 and 3)
passed both bars as well, with other survivors, among them a lost reset of
``u_cand.valid`` and two control mutants in the list's hole search and merge. The
current RTL draws none of them, and they were not analysed.

On the frozen RTL seed 2 failed the bar over all modules with the nine runs.
``list_moves`` was written for its survivors (windows L1 to L3 in
``model/gen_cases.py``), and ``core_reset`` was extended for one survivor of seed
3. These mutants are now caught:

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Draw, number
     - Mutant
     - Caught by
   * - 2, 3
     - ``det_cand`` reads ``valid`` of place 7 instead of place 3 when place 5
       takes the entry two places above it
     - ``list_moves``, window L1: a pair inserted above four entries, whose
       weakest entry is lost
   * - 2, 17
     - ``det_cand`` counts two holes among places 8 to 13 only when one lies in
       8 to 11 and the other in 12 to 13
     - ``list_moves``, window L3: after the first pop, places 8 to 11 hold two
       holes and no place above them, so the last entry is copied and the list
       overflows
   * - 2, 22
     - ``det_cancel`` does not insert a passer at frame position 10 that is the
       first of its row
     - ``list_moves``, window L2: the pick at offset 3 loses its peak at d + 3
   * - 2, 27
     - ``det_cancel`` drops bit 14 of the energy of a passer at frame position 1
     - ``list_moves``, window L2: the peak at d - 3 has energy 20,000
   * - 3, 12
     - ``det_reset_sync`` never asserts the core reset in test mode
     - ``core_reset``: settings and window number after a reset in test mode
   * - 3, 16
     - ``det_cancel`` clears bit 6 of the upper-left neighbour of frame position 9
     - ``list_moves``, window L3: a near tie passes wrongly and overflows the list
   * - 3, 30
     - ``det_cancel`` reads frame row b + 2, word 2, from the wrong bin
     - ``list_moves``, window L2: the peak two bins below the third pick is lost
   * - 3, 90
     - The clock gate of frame row b + 2, word 2, in ``det_cancel`` is inverted
     - As for 3, 30

Two one-line faults outside the draws, which the ten other runs of the bench
pass, are caught by these tests:

.. list-table::
   :header-rows: 1
   :widths: 24 44 32

   * - Fault
     - Effect
     - Caught by
   * - ``det_cancel.sv``: the default ``pass = '0;`` of the re-evaluation left out
     - Frame positions 0 and 11, which no loop assigns, hold x (Yosys's
       elaboration writes them as ``2'hx``), and through ``passed`` and
       ``candidate`` they reach the cancellation's stall. The bench runs in two
       states, where Verilator starts both bits at 0, and every bench run
       passes with the fault.
     - ``tests/fourstate/run_cases.sh``: ``out_status`` unknown at edge 10,279
       of ``workload``, the first window's first word. ``tests/fourstate/run_fault.sh``
       keeps this fault as its bad input.
   * - ``det_scan.sv``: the default ``read_enable = '0;`` set to ``'1``
     - While the scan is idle its read enables stay at 1, and the map merges
       them with the cancellation's by an OR, so every lane reads in each of the
       cancellation's read cycles. A frame row beyond the grid's edge, which the
       cancellation does not read so that it returns zeros, then holds the bin
       that it wraps to.
     - ``grid_edge``: the report of the peak of energy 20,000 three delays from
       the pick at bin 0, below the 40,000 of bin 15, is missing; the bench fails
       at cycle 10,280, where that report is due and the status word comes
       instead. The ten other runs pass with the fault.

These survivors remain, each with the reason why no test catches it:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Reason
   * - ``u_cancel.cancel_cycles[0]`` stuck at 0 (default)
     - CANCEL_CYCLES is bounded by the specification but not defined exactly, so no
       specification-based check sees an odd count turned even
   * - ``det_report`` stores a pick in place 12 whenever COUNT is 12 (default)
     - Between picks place 12 then loads the twelfth pick again. It is sent only
       after a thirteenth pick, whose own load comes last.
   * - ``det_accum`` held-sum load condition stuck at 1 (default)
     - The bank's read data cannot change between an even beat and its odd beat
   * - Lost reset of ``u_ingress.lane_valid`` (default)
     - Every consumer of the flag is reset at the next edge, and reset lasts 32 edges
   * - ``det_cancel`` cap limit above LIST_DEPTH (seed 2)
     - The ingress rejects a CAP above LIST_DEPTH, so the arm is unreachable
   * - ``scan_en`` inverted at the clock gate of the ingress results (seed 2)
     - With ``scan_en`` at 0 the gate is always open, so WIN_* copy the closing
       registers in every cycle instead of at the done pulse. Those registers
       change only when a window completes, at least 8,192 cycles after the one
       before and long after its last word, so every value that is read is the
       same. After a core reset nothing reads WIN_* before the next done pulse.
   * - A_REN of map bank 0 held at 1 during writes (seed 2)
     - The macro then shows the written word on A_DOUT after a write instead of
       the last one read. No read of a bank is issued in a cycle that writes it,
       since dumps, scan reads and the cancellation's reads and writes never
       overlap, so the captured word is never selected.
   * - ``pick_triple`` loaded on the inverted condition (seed 2)
     - It is loaded in every cycle but the one after the pick, so it takes the
       new pick one cycle late from ``pick_energy``, which holds. It is first
       used eight cycles after the pick.
   * - ``cap_reached`` not cleared at ``scan_done`` (seed 2)
     - The last decision of every window's cancellation writes CAP_REACHED before
       the status word leaves
   * - ``det_time_sync`` advances on a sample that differs from the previous one
       (seed 2)
     - The synchronizer then accepts a Gray successor that is seen for one cycle.
       In RTL simulation all bits of a time-reference reset land in the same
       cycle, so the top-level testbench cannot make such a sample, and
       TIMESTAMP stays within its range. The unit test catches it: on a copy of
       ``det_time_sync.sv`` with this change, run with the unit testbench under
       Icarus, it reports 6 errors and FAIL det_time_sync. Sign-off counts only
       benches of the top, so the draw still lists it as a survivor.
