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

**The design is not signed off.** It has been taken through placement with timing
repair, where it is within 0.07 ns of 9.090 ns at the slow corner with ideal
clocks. The clock tree, routing and the whole sign-off run of the real design are
still to come. The stages after placement
(clock tree, global and detailed route, fill, GDS) and their checks have run on a
scratch design only. The open items are listed in `signoff/pending`.

## Targets and results

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, base | 110 MHz (9.090 ns), slow corner | -0.067 ns worst setup slack after placement and repair, ideal clocks (-3.988 ns before repair) | run 03, 7489ff0 |
| Core clock, eco | 115 MHz (8.695 ns) after ECO | not started | |
| Throughput | 1,024 cycles per symbol grid | 1,024 (`FIGURE cycles_per_symbol`) | bench `workload`, 7489ff0 |
| Report latency | exactly 2,048 cycles | 2,048 in every run | bench, 7489ff0 |
| Cancel iteration | at most 24 cycles | 21 (dense case, 12 passers into a full list) | bench `dense`, 7489ff0 |
| Size | about 32,000 cells | 51,647 logic cells at LIST_DEPTH 16 | run 03, 7489ff0 |
| Utilization | 53% | 53.0% placed | run 03, 7489ff0 |
| Outline | about 1.6:1 | core 2,560.32 x 1,598.94 um (1.60:1) | run 03, 7489ff0 |
| Static IR drop | 3% per rail | not run on the real design | |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | met on the placed design (floorplan check) | run 03 |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 17 of 20 | CI, 7489ff0 |
| Coverage | 90% of lines and branches | passed | CI, 7489ff0 |

LIST_DEPTH is 16, the setting nearest the planned 32,000 cells, and the
specification's planned size is corrected to about 52,000 cells. Foyle-DET is one
level, so flat timing across a hierarchy does not apply.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks on
the RTL, the unit test of the time-reference synchronizer, the flow through
legalized placement with the project's floorplan and scan check and
`signoff run --early`, and the four-state Icarus simulation of the synthesized
netlist. It took 17 minutes on a clean clone (commit 7489ff0).

Other targets: `make synth`, `make floorplan`, `make place` (placement with
timing repair), `make cts`, `make grt`, `make route`, `make final`, `make gds`,
`make check-floorplan`, `make check-route` (scan shift through every chain, clock
skew and utilization on the routed design), `make early`, and
`make check-floorplan-fault` and `make check-route-fault`, which show the checks
failing on damaged copies. `make signoff` does not exist yet. A stage is rebuilt when
the content of its inputs changes. Results go to `build/foyle_det/base/`.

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
