# Foyle-DET

Foyle-DET is the preamble-less spread-ALOHA burst detector of a satellite IoT
payload ASIC, one instance per beam. It squares the correlator's despread symbols
over a grid of 256 delays by 16 frequency bins, integrates them over windows of 8
to 16 symbols in four accumulate banks, finds the 3 x 3 local maxima of each
window's energy map in four map banks, cancels the strongest detections one at a
time with their side lobes, and reports each detection to the demodulator exactly
2,048 cycles after the window's last symbol. It is hardened flat as `foyle_det` in
IHP SG13G2 with eight RM_IHPSG13_1P_512x64_c2_bm_bist macros, for 110 MHz
(revision `base`) and, by timing ECO, 115 MHz (revision `eco`).

![Routed design, release 1.1 (run 20)](runs/20_routed.png)

**Release 1.1 is the current release, commit 87235f8: the base is signed off at 110 MHz and
the ECO revision at 115 MHz, with a clock tree redesigned for power and the time-reference
mend of commit d387530.** One `make signoff` from an empty checkout of 87235f8 passed every
step in 2 h 05 min (run 21, `runs/21_release_1_1.rst`). Its base gave SIGNOFF PASS foyle_det
with 30 checks passed: setup +0.717 ns at slow, hold +0.030 ns, 63.7 mW against release 1.0's
80.1 mW, the clock network 8.2 mW against 24.2 mW, and skew 0.369 ns at slow against 0.827 ns.
Its 115 MHz revision, ECO round 1 on that base, needed no change: SIGNOFF PASS foyle_det_eco
with 31 checks passed, setup +0.322 ns at slow, 66.6 mW, 0 cells changed against a bound of
2,168 (`runs/21_clean_signoff.txt`). `signoff run --release` passed on both revisions of that
build (`runs/21_release_base.txt`, `runs/21_release_eco.txt`), and the kit's extra DRC rules
found no marker on either GDS (`runs/21_drc_extra.txt`, `runs/21_drc_extra_eco.txt`). The
layout is the one that run 20 built first (`runs/20_time_reference_fix.rst`). Release 1.1's
tree puts the mean clock arrival 1.32 ns earlier at slow than release 1.0's, so the chip's
clock balance to the block must be redone for it. The views, databases and GDS are built,
not committed: `make views` rebuilds them. `signoff/pending` lists every open item.

Release 1.0, commit 2cf3358, stays buildable from its own commit; it carries the
time-reference defect that release 1.1 mends (see the known weaknesses). Run 11's closed
database gave SIGNOFF PASS foyle_det with 29 checks passed: setup +0.325 ns at slow, hold
+0.015 ns (`runs/11_closed_signoff.txt`, `runs/11_closure.rst`). Its 115 MHz revision came
from five ECO rounds (`runs/12_eco.rst`): 46 standard cells added, resized or moved (0.06%;
bound 3%, 2,295 cells), and SIGNOFF PASS foyle_det_eco with 30 checks passed
(`runs/12_eco_signoff.txt`).

## Releases

| Release | Commit | Clean `make signoff` | Release runs | Content |
|---|---|---|---|---|
| 1.1 | 87235f8 | run 21 (`runs/21_release_1_1.rst`, 2 h 05 min) | `signoff run --release` on each revision of run 21's build (`runs/21_release_base.txt`, 30 passed; `runs/21_release_eco.txt`, 31 passed) | base at 110 MHz and ECO revision at 115 MHz (one round, no cell changed), planned clock tree, time-reference mend |
| 1.0 | 2cf3358 | run 15 (`runs/15_release_1_0.rst`) | `signoff run --release` on each revision (`runs/13_release_base.txt`, 30 passed; `runs/13_release_eco.txt`, 31 passed), made on commit 8125c3a's build | base at 110 MHz and ECO revision at 115 MHz (five rounds), stock clock tree |

To rebuild a release, check out its commit and run `make signoff` (on a machine with 15
cores, about 2 hours for release 1.1 and 3.5 hours for release 1.0). For release 1.1, run 21
built 87235f8 from a clean checkout: every step passed, its GDS equal to run 20's apart from
date stamps (`scripts/gds_compare.py`), and the kit's extra DRC rules ran on run 20's GDS of
both revisions (862 rules each, no marker). For release 1.0, run 15 rebuilt from a clean checkout of 2cf3358
the base with the same sign-off figures as run 11 and the 115 MHz revision with the same as
run 12, and every step of `make signoff` passed in that one run. The release runs of
`runs/13_*` gave the same figures on 8125c3a's build. Commit 2cf3358 differs from the commit
before it only in how a stage's input hash is written: a clean `make signoff` of db5a98e
stopped at its ECO step because the makes that run side by side removed each other's
temporary file (run 15). The kit's extra DRC rules passed on the base's GDS of release 1.0
(`runs/14_drc_extra.txt`) and on its 115 MHz GDS, round 5 of run 15's clean build (862
rules, no marker, `runs/19_drc_extra_eco_1_0.txt`).

In release 1.0, sign-off's `eco_cells_changed` of the 115 MHz revision is 44, and the ECO's own count
(`make eco-count`) is 46. Both compare the final database with the start database and
agree on 24 resized and 16 moved cells. Of the 6 added cells, sign-off counts the 4
buffers, while the own count also counts the 2 antenna diodes (sg13g2_antennanp,
`ANTENNA_161` and `ANTENNA_162`) that the rounds' antenna repair added, since
`signoff/foyle_det_eco.toml` states that antenna diodes count toward the 3% (run 15). Both
figures are within the bound of 2,295.

## Targets and results

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, base | 110 MHz (9.090 ns), slow corner, 0.35 ns margin | release 1.1: setup +0.717 ns at slow, hold +0.030 ns, SIGNOFF PASS (30 passed); release 1.0: +0.325 ns, hold +0.015 ns (margin aim missed by 25 ps) | run 21, 87235f8 (run 20's figures); run 14, 38d3f36 |
| Flow against sign-off | about 50 ps | release 1.1 closed base: +0.717 ns (`scripts/final_timing.tcl`) against +0.7172 ns; release 1.0: +0.325 against +0.3255 ns, and before closure -0.054 against -0.0538 ns | run 21, 87235f8; run 11, 112c43d |
| Core clock, eco | 115 MHz (8.695 ns) after ECO, at most 3% of cells changed | release 1.1: round 1, setup +0.322 ns at slow, hold +0.030 ns, SIGNOFF PASS (31 passed), 0 cells changed (sign-off and own count; bound 2,168 of 72,298); release 1.0: round 5, +0.054 ns, 46 cells changed (bound 2,295 of 76,526) | run 21, 87235f8; run 14, 4875ab5 |
| Throughput | 1,024 cycles per symbol grid | 1,024 (`FIGURE cycles_per_symbol`) | bench `workload`, a031be4; run 21 |
| Report latency | exactly 2,048 cycles | 2,048 in every run | bench, a031be4; run 21 |
| Cancel iteration | at most 24 cycles | 21 (dense case, 12 passers into a full list) | bench `dense`, a031be4 |
| Size | about 32,000 cells | 51,991 logic cells at LIST_DEPTH 16 (51,807 before the time-reference mend) | run 20, d387530; run 07, a031be4 |
| Utilization | 53% on the routed design | release 1.1: 50.4%; release 1.0: 53.1% (own check on the closed base) | run 21, 87235f8; run 14, 38d3f36 |
| Outline | about 1.6:1, die 4,441,000 to 4,486,000 um2 | core 2,662.08 x 1,663.20 um (1.60:1), die 2,671.68 x 1,670.76 um (4,463,700 um2) | run 08, a46cc50 |
| Global routing | no overflow | release 1.1: 0 (Metal2 33.1%, Metal3 32.4%, Metal4 10.7%, Metal5 12.5%); release 1.0: 0 | run 20, 2753459; run 11, 2260359 |
| DRC | no marker | release 1.1: router 0, sign-off deck 0 (main rules), the kit's extra rules 0 on both GDS (`runs/21_drc_extra.txt`, `runs/21_drc_extra_eco.txt`); release 1.0: the same (`runs/14_drc_extra.txt`, `runs/19_drc_extra_eco_1_0.txt`) | run 21, 87235f8 and c652a68; runs 14 and 19 |
| Antenna | no violation | release 1.1: 0 (sign-off); a stricter probe deck marks one net at 200.13 against 200 (`runs/21_release_1_1.rst`); release 1.0: 0 | run 21; run 14 |
| Static IR drop | 3% per rail | release 1.1: 0.207% VDD, 0.268% VSS; release 1.0: 0.113% VDD, 0.143% VSS (sign-off, at the assumed TopMetal2 crossings) | run 21, 87235f8; run 14, 38d3f36 |
| Power | reported | release 1.1: 63.7 mW base, 66.6 mW eco; release 1.0: 80.1 mW base, 83.7 mW eco (sign-off, typical) | run 21, 87235f8; run 15 |
| Clock tree | clock-pin slew 150 ps, port registers within 0.5 ns of the mean | release 1.1: sign-off's clocks pass (slew 133.5 ps); own check: skew 0.369 ns at slow, port registers within 0.154 ns of the mean, banks within 0.071 ns of their capture flops; release 1.0: skew 0.827 ns, 0.305 ns, 0.060 ns | run 21, 87235f8; run 14, 38d3f36 |
| Scan | every chain shifts | 9 chains flushed on both revisions, no mismatch; every scan output buffered | run 21, 87235f8; run 14 |
| Clock network power (release 1.1) | at most 12 mW on the workload at 9.090 ns | base 8.25 mW (1,462 clock cells: 72 buf_1, 478 buf_2, 253 buf_4, 300 buf_8, 248 buf_16, 111 gates), eco 8.62 mW; release 1.0: 24.2 mW (2,611 clock cells, 2,147 of them buf_16) | run 20, 2753459 (run 21: 8.246 mW); run 16 |
| Total power (release 1.1) | at most 68.0 mW base, 71.1 mW eco | 63.74 mW base, 66.63 mW eco (sign-off) | run 21, 87235f8 (= run 20) |
| Mean insertion of `clk` (release 1.1) | at most 2.0 ns at slow | 1.544 ns on both revisions (typical 1.012, fast 0.702); release 1.0: 2.865 ns | run 20, 2753459 (run 21: 1.544 ns at slow); run 15 |
| Skew of `clk` (release 1.1) | at most 0.45 ns at slow | 0.369 ns on both revisions (sign-off's clock_skew_ns 0.351); release 1.0: 0.827 ns | run 21, 87235f8 (= run 20); run 15 |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 17 of 20 (default draw); seed 2: 28 of 30; seed 3: 30 of 30 | 4b42936 |
| Coverage | 90% of lines and branches | 100% of lines, 99.7% of branches | 4b42936 |

## Open items and known weaknesses

- Release 1.0 (2cf3358) carries the time-reference defect that d387530 mends: a `tref_rst_n`
  asserted in the `tref_clk` periods of the counts 0xFFFFFD and 0xFFFFFE (two of every 2^24
  periods) leaves TS_INVALID at 0, and TIMESTAMP 0 passes as valid, through that reset and
  for 8 periods after it.
- Release 1.1's extra DRC rules ran on run 20's GDS of both revisions, which run 21's clean
  build reproduced apart from date stamps, not on run 21's own files.
- A stricter copy of the kit's antenna deck (a probe outside the build, `runs/21_release_1_1.rst`)
  marks one net of release 1.1 at a cumulative ratio of 200.13 against 200 on Metal3; sign-off
  and the flow's antenna check pass it.
- Release 1.1's base sits at 50.4% utilization against the 53% planned: the new tree and the
  repairs take about 120,500 um2 less cell area than release 1.0 on the outline fixed at the
  freeze (the project's check allows 50 to 56%, the floorplan check 45 to 56%).
- Release 1.1's worst static drop (0.268%, 3.2 mV on VSS) lies at the end of the clock trunk
  (x = 1,121 to 1,166 um, y = 835 to 839 um), where the five region tops stand together;
  release 1.0's was 0.143%.
- `flow/eco/round2.tcl`, the buffer beside the map column's middle bank pair that run 18's
  base needed at 115 MHz, is outside the build (it runs at 254d024); a version with two
  buffers on that wire made the detailed router fail (run 18, cause not found).
- `flow/closure/tree_balance.tcl`, `flow/clock_tree.tcl` and `flow/post_cts.tcl` each walk
  a clock net down to its registers with loops of the same shape; they run in separate
  sessions and share no file.
- Size: 51,991 logic cells at LIST_DEPTH 16 against about 32,000 planned (`signoff/pending`,
  `cell_count`); LIST_DEPTH 16 is the setting nearest the plan.
- Release 1.0: the base's setup margin is 0.325 ns against the aim of 0.35 ns (25 ps
  short); the 115 MHz revision passes with 46 of its 2,295 allowed cell changes; its ECO
  rounds 3 to 5 name cells of run 11's database, and its build pins the thread counts at
  which the flow repeats it (`doc/integration.rst`); seven clock-tree wires cross a bank
  stack, and skew at the registers is 0.827 ns at slow.
- Four mutants of the default draw survive, with their reasons in `doc/verification.rst`;
  the CAP clamp branch of `det_cancel` cannot be reached; sign-off's rtl check rests 2 of
  23,132 compare points (run 20; 23,123 in release 1.0) on random cycles, not on a proof.

## RTL freeze

The RTL is frozen at commit a031be4: 51,807 logic cells (744,346 um2 without buffers)
at LIST_DEPTH 16. The outline at 53% utilization, taken from the routed design of run
07 (52.6%: cells 1,128,684 um2 and macros 1,200,819 um2), is a core of 2,662.08 x
1,663.20 um (4,427,571 um2) and a die of 2,671.68 x 1,670.76 um (4,463,736 um2).
After freeze, an RTL change needs a reason from a report, a review or a failing test.
Since the freeze the RTL has changed once: commit d387530 makes a time-reference reset that
lands as the count wraps set TS_INVALID (a failing unit test,
`tests/unit/run_timebase_sync.sh`, run 20). Its synthesis gives 51,991 logic cells
(749,189 um2 without buffers). The outline stays the one fixed at the freeze
(`flow/outline.tcl`), which prints what 53% would need for the present netlist.

LIST_DEPTH is 16, the setting nearest the planned 32,000 cells, and the
specification's planned size is corrected to about 52,000 cells.

### Cell counts

The 51,807 logic cells above are `scripts/synth_summary.py`'s count of Yosys's
statistics for the synthesized netlist (run 07, RTL of a031be4): gates, flops, clock
gates and delay cells, without buffers and tie cells. Sign-off's figure
`synth_cells` (107,928 in run 06) counts every standard cell of the flow's netlist
`1_2_yosys.v`. Run 06's netlist, synthesized before a031be4, holds 44,689 gates,
6,840 flops, 66 clock gates, 52 delay cells, 56,279 buffers and 2 tie cells, which
is 51,647 logic cells by the project's count. Sign-off's own `logic_cells` of that
run, which leaves out the delay cells, is 51,595.

The buffers come from the `buffer -c` step of ABC's area script (`ABC_AREA = 1`),
which buffers nets against the clock period. None reaches the layout: with
`REMOVE_ABC_BUFFERS = 1` the floorplan step deletes them (`Removed 56331 buffers` in
run 06's floorplan log, the buffers and the delay cells) and placement buffers the
nets again. Yosys maps every constant to one tie-high and one tie-low cell. The
tie-high net reaches 7,360 pins, mostly the unused RESET_B pin of each flop (every
flop of the kit has an asynchronous reset, and the design resets synchronously), and
the tie-low net 1,145 pins, mostly the banks' unused BIST inputs. The floorplan step
gives each pin its own tie cell (8,505 in run 06), which neither synthesis figure
counts.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks on
the RTL, the unit tests of the time-reference synchronizer and of the counter with it, the flow through
legalized placement with the project's floorplan and scan check and
`signoff run --early`, and the four-state Icarus simulation of the synthesized
netlist and, elaborated by Yosys, of the RTL over every bench case, with a run that
must fail on a copy of the RTL with one bit left unassigned (`tests/fourstate/`).
It took 651 seconds on a clean clone of commit 7da466a, alone (686 seconds on
6a6d051 at lowered priority beside run 15, before the four-state runs of the RTL).

`make signoff` rebuilds everything from a clean checkout: the flow to the GDS, the
closure rounds on the routed database (`make closure`, into
`build/foyle_det/base_closed/`), and the 115 MHz ECO rounds on the closed database
(`make eco`). It then runs, side by side, the whole `signoff run
signoff/foyle_det.toml` on the closed base, the project's own checks of what
sign-off does not judge (the feed points of the drop analysis against the grid, the
floorplan check on the routed database, scan shift through every chain, the clock
tree's skew and the banks' clock offsets, utilization, and the four-state simulation
of the final netlist), and `make eco-signoff` (the whole sign-off of the ECO
revision with `signoff/foyle_det_eco.toml`, the ECO's cell count against 3% of the
base's standard cells, and scan shift). It fails if any of them fails; only the
sign-off command's SIGNOFF PASS counts as signed off. It does not run in CI. From a
clean checkout (run 14, `runs/14_clean_signoff.rst`) it took 1 h 33 min to the closed
base's GDS, 14 minutes more to the base's verdict, and 115 minutes for the five ECO rounds
and the sign-off runs beside them: 3 h 28 min in all. Run 15, one clean run of release
1.0's commit beside other work, took 4 h 13 min, 147 minutes of it after the GDS (both
release 1.0). Run 20's first clean build of release 1.1 reached the closed base's GDS in 1 h 34 min,
and `make signoff` of 2753459 took 21 minutes after the GDS with one ECO round. The flow repeats exactly only at the same thread counts, so the build pins
them: 8 threads for every stage but global routing (`GRT_CORES = 7`), 8 for the closure
round and for each ECO round (`ECO_ROUND_CORES` in `flow/eco.mk`). Release 1.1 has one ECO
round, the generic repair; `flow/eco/round2.tcl`, which finds its wire from the failing path,
is outside the build and runs at commit 254d024 (run 18). Each ECO round's own sign-off run times it only
(`ECO_SIGNOFF_ONLY = timing`; empty runs it whole); the last round is signed off whole by
`make eco-signoff`.

The kit's extra DRC rules are left out of both configurations (`[decks] extra_rules
= false`), as a release run of over 10,000 cells does, because they took most of
run 06's 4.7-hour sign-off run. `make drc-extra` runs them once on the closed base
(`signoff/foyle_det_drc_extra.toml`, `--only drc`), and `make drc-extra-eco` on the last
ECO round (`signoff/foyle_det_eco_drc_extra.toml`); most of their time is one
single-threaded rule group. On release 1.1's GDS they passed with no marker in 3 h 56 min
(base) and 4 h 08 min (115 MHz), side by side (run 21, `runs/21_drc_extra.txt`,
`runs/21_drc_extra_eco.txt`); on release 1.0's, in 3 h 26 min (base, `runs/14_drc_extra.txt`)
and 4 h 07 min (115 MHz, `runs/19_drc_extra_eco_1_0.txt`).

The build's clock tree is release 1.1's (`CLOCK_TREE=planned`, the default):
`flow/clock_tree.tcl` builds it from the specification's Clock tree section in place of the
stock tree builder's, clock nets are routed on Metal4 and Metal5, and the closure round first
balances the tree again on the routed extraction (`flow/closure/tree_balance.tcl`).
`CLOCK_TREE=stock` builds the stock tree builder's tree, as release 1.0 did, but the ECO
rounds of `flow/eco/` are release 1.1's; release 1.0 is rebuilt from its own commit.
`make signoff` also runs `make power-targets`: the power breakdown of the base and the
job's power and tree targets of both revisions. `make power-breakdown` splits sign-off's power of a revision into the
clock network, registers, logic and macros and lists the clock network's cells, levels
and loads (`CHECKED=` the results folder, `SIGNOFF_OUT=` the sign-off run), and `make
check-power-targets` prints release 1.1's targets against it (`REVISION=eco` for the
115 MHz revision). `make drc-extra-eco` runs the kit's extra DRC rules on the last ECO
round.

Other targets: `make synth`, `make floorplan`, `make place` (placement with
timing repair), `make cts`, `make grt`, `make route`, `make final` (with
`scripts/final_timing.tcl`, which extracts the routed design as sign-off does and
times each corner with its own capacitance factor), `make gds`, `make closure`,
`make eco`, `make eco-count` and `make eco-count-fault`, `make views` (GDS, LEF,
Liberty at slow, typical and fast, netlists with and without supply pins, SPEF per
corner and SDC per mode, for each revision),
`make check-floorplan`, `make check-final-floorplan`, `make check-route` (scan
shift, clock tree and utilization on the routed design; `CHECKED=` names another
results folder), `make early`,
`make power-sources` (writes `signoff/power_sources.toml`, the assumed crossings
of the chip's TopMetal2 straps every 150 um, from the grid), and
`make check-floorplan-fault`, `make check-route-fault` and `make power-breakdown-fault`,
which show the checks failing on damaged copies, and `make image-final` (a picture of the routed GDS).
`scripts/fit_layer_rc.py` writes `flow/layer_rc.tcl`, the flow's layer capacitances
fitted to a routed design's extraction (run 06), scaled for each corner.
`scripts/gds_compare.py A.gds B.gds` compares two GDS streams record by record, apart from
their date stamps (exit 0 equal, 1 different, 2 unreadable; run 21), and
`scripts/gds_compare_fault.py GDS` shows it failing on damaged copies of a GDS. A stage is
rebuilt when the content of its inputs changes. Results go to
`build/foyle_det/$(VARIANT)/` (default `base`), and `make signoff VARIANT=...` passes
the variant to the sign-off configuration.

Foyle-DET is one level with no hardened partitions, so flat timing across a
hierarchy and the `levels` check do not apply.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only
SIGNOFF PASS counts as signed off. It also needs OpenROAD with
OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus
Verilog, KLayout, Python 3 and the IHP SG13G2 kit in `PDK_ROOT`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; kit cells and macros only in the `det_sram_512x64`, `det_clock_gate`, `det_sync` and `det_reset_sync` wrappers |
| `tb/` | Self-checking top-level testbench |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tests/` | Generated cases, the time-reference unit tests and the four-state check |
| `constraints/` | SDC for the `func` and `shift` modes and for the flow |
| `flow/` | Flow settings and the setup, floorplan, power grid, scan and clock scripts |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface, integration notes and design review |
| `runs/` | Table of runs and a record of each run that decided something |
