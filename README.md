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

![Placed design, run 03](runs/03_placed.png)

**The design is not signed off.** The first full pass takes the scanned netlist
through the clock tree and global routing with no overflow (run 04). Detailed
routing (run 05) came down to 4 markers on Metal2 by round 24 and held them to
round 43, where it was stopped without a database, so the GDS and the whole
sign-off run are still to come. `runs/05_detailed_route.rst` gives the cause and
the fixes for the next pass; `signoff/pending` lists every open item. The 115 MHz
ECO revision is not started.

## Targets and results

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, base | 110 MHz (9.090 ns), slow corner, 0.35 ns margin | -0.20 ns worst setup slack, -1.61 ns total, in the flow's report at the end of global routing (flow constraints, propagated clocks; -0.067 ns right after repair) | run 04c, ff40982 |
| Core clock, eco | 115 MHz (8.695 ns) after ECO | not started | |
| Throughput | 1,024 cycles per symbol grid | 1,024 (`FIGURE cycles_per_symbol`) | bench `workload`, a031be4 |
| Report latency | exactly 2,048 cycles | 2,048 in every run | bench, a031be4 |
| Cancel iteration | at most 24 cycles | 21 (dense case, 12 passers into a full list) | bench `dense`, a031be4 |
| Size | about 32,000 cells | 51,647 logic cells at LIST_DEPTH 16 | run 03, 7489ff0 |
| Utilization | 53% on the routed design | 55.8% after the clock tree and hold repair (56% in the flow's report) | run 04a, 524e514 |
| Outline | about 1.6:1 | core 2,560.32 x 1,598.94 um (1.60:1), die 2,569.92 x 1,606.50 um | run 04c, ff40982 |
| Global routing | no overflow | 0 after 17 rounds; Metal2 39%, Metal3 38%, Metal4 and Metal5 15% | run 04c, ff40982 |
| Detailed routing | no marker | 4 Metal2 markers from round 24 to round 43, stopped | run 05, ff40982 |
| Static IR drop | 3% per rail | not yet run on the real design | |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | met on the placed design (floorplan check) | run 03 |
| Clock tree | skew and insertion reported | 0.715 ns skew, 3.226 ns mean insertion (slow); 0.637 and 1.644 ns (fast) | run 04a, 524e514 |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 17 of 20 | CI, a031be4 |
| Coverage | 90% of lines and branches | 100% of lines, 99.7% of branches | CI, a031be4 |

The layout of run 04c was built from the RTL before commit a031be4, which states
two registers of the cancellation that synthesis had folded into constants
(`u_cancel.covered[5]` and `[6]`) as constants. Its netlist is unchanged in
function: sign-off's rtl check (`--only rtl`) proved the globally routed netlist of
run 04c equal to the RTL of commit a031be4, with 2 of 23,123 points on random
cycles; the next pass rebuilds the layout from it.

LIST_DEPTH is 16, the setting nearest the planned 32,000 cells, and the
specification's planned size is corrected to about 52,000 cells.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks on
the RTL, the unit test of the time-reference synchronizer, the flow through
legalized placement with the project's floorplan and scan check and
`signoff run --early`, and the four-state Icarus simulation of the synthesized
netlist. It took 20 minutes on a clean clone (commit a031be4).

`make signoff` rebuilds everything from a clean checkout to the GDS (several hours
on 8 to 14 threads), then runs the whole `signoff run signoff/foyle_det.toml`, and
the project's own checks of what sign-off does not judge: the feed points of the
drop analysis against the grid, the floorplan check on the routed database, scan
shift through every chain, the clock tree's skew and the banks' clock offsets,
utilization, and the four-state simulation of the final netlist. It fails if any
of them fails; only the sign-off command's SIGNOFF PASS counts as signed off. It
does not run in CI.

Other targets: `make synth`, `make floorplan`, `make place` (placement with
timing repair), `make cts`, `make grt`, `make route`, `make final`, `make gds`,
`make check-floorplan`, `make check-final-floorplan`, `make check-route` (scan
shift, clock tree and utilization on the routed design), `make early`,
`make power-sources` (writes `signoff/power_sources.toml`, the assumed crossings
of the chip's TopMetal2 straps every 150 um, from the grid), and
`make check-floorplan-fault` and `make check-route-fault`, which show the checks
failing on damaged copies. A stage is rebuilt when the content of its inputs
changes. Results go to `build/foyle_det/base/`.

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
| `tests/` | Generated cases, the time-sync unit test and the four-state check |
| `constraints/` | SDC for the `func` and `shift` modes and for the flow |
| `flow/` | Flow settings and the setup, floorplan, power grid, scan and clock scripts |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface, integration notes and design review |
| `runs/` | Table of runs and a record of each run that decided something |
