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

![Placed design](runs/01_trial_place.png)

**The design is not signed off.** It has been taken through detailed placement;
the clock tree, routing and the whole sign-off run are still to come, and placed
timing misses its target (see below).

## Targets and results

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, base | 110 MHz (9.090 ns), slow corner | -28.575 ns worst setup slack after placement, before repair | run 01, 67a3d3d |
| Core clock, eco | 115 MHz (8.695 ns) after ECO | not started | |
| Throughput | 1,024 cycles per symbol grid | 1,024 (`FIGURE cycles_per_symbol`) | bench `workload`, 67a3d3d |
| Report latency | exactly 2,048 cycles | 2,048 in every run | bench, 67a3d3d |
| Cancel iteration | at most 24 cycles | 20 (dense case, 12 passers into a full list) | bench `dense`, 67a3d3d |
| Size | about 32,000 cells | 61,214 logic cells at LIST_DEPTH 32 | run 01, 67a3d3d |
| Utilization | 53% | 52.6% placed | run 01, 67a3d3d |
| Outline | about 1.6:1 | core 2,619.36 x 1,636.74 um (1.60:1) | run 01, 67a3d3d |
| Static IR drop | 3% per rail | not run | |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | met on the placed design (floorplan check) | run 01 |

Foyle-DET is one level, so flat timing across a hierarchy does not apply.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks on
the RTL, the unit test of the time-reference synchronizer, the flow through
legalized placement with the project's floorplan and scan check and
`signoff run --early`, and the four-state Icarus simulation of the synthesized
netlist. It takes about 20 minutes.

Other targets: `make synth`, `make floorplan`, `make place` (placement with
timing repair), `make check-floorplan`, `make check-floorplan-fault` (shows the
floorplan check failing on a mirrored bank), `make early`. A stage is rebuilt when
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
