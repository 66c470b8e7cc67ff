include = ["signoff/foyle_det.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
# 52,000 logic cells flat on a 4.5 mm2 die: every tool gets three times its usual time
patience = 3

# The ECO's build under build/foyle_det/ (round N: -D variant=eco/roundN), and the base build
# whose final database and netlist it starts from
[vars]
variant = "eco"
start = "base_closed"

[files]
synth = "build/foyle_det/$start/results/1_2_yosys.v"
odb = "build/foyle_det/$variant/results/6_final.odb"
gds = "build/foyle_det/$variant/results/6_final.gds"

[frozen]
start = "build/foyle_det/$start/results/6_final.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the 115 MHz revision is a timing ECO on the signed-off base database: only sizing, buffering and moves of standard cells on data paths may differ, while function, flops, pins, outline and clock tree stay as built"

# The kit's extra rules are left out, as a release run of over 10,000 cells does, because they
# take most of the drc check's time on this die
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Both modes read the base constraints. In the functional mode the core clock's period, the port
# budgets and the bound on the time-reference crossing follow CLK_PERIOD.
[[mode]]
name = "func"
sdc = ["constraints/foyle_det_func.sdc"]
vars = { CLK_PERIOD = "8.695" }

[[mode]]
name = "shift"
sdc = ["constraints/foyle_det_shift.sdc"]

# Core clock at 115 MHz in functional mode, ahead of the 110 MHz catch-all. Its setup uncertainty
# stays at the base's 0.273 ns, the least that the catch-all allows, which is 12 ps above 3% of
# 8.695 ns.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.273]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into chains after placement"

[[timing.macro_pin]]
name = ["*u_macro/A_DOUT*"]
reason = "the SRAM view limits its read data outputs to 6.4e-14 pF, a load that no cell input meets; each output drives one capture flop at the macro pins"

[[crossing]]
scheme = "synchroniser"
from = ["u_timebase.count_gray", "u_timebase.count[23]", "u_timebase.running"]
reason = "the time reference's 24-bit Gray count and its running flag (0 while the time reference is in reset) enter the clk domain through det_sync's two stages in det_time_sync, which takes a count only after two equal samples and restarts the valid run while the flag is 0; the Gray count's top bit equals the binary count's, so synthesis keeps one register for both"

# ECO size: standard cells added, resized and moved over all rounds together, at most 3% of the
# base's standard cells. Logic, buffers, clock tree, ties, delay cells and antenna diodes count,
# fill, decap and tap cells do not. The closed base of the planned clock tree with the
# time-reference mend, where the rounds start, holds 72,298 such cells (run 20), so the bound is
# 2,168 (release 1.0's base held 76,526 and its bound was 2,295). make eco-count gives the figure
# from the databases and recomputes the bound from the base that the rounds start on.
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_resized + cells_moved"
max = 2168

# Power and drop on the workload at the revision's period: the bench takes the clk period as a
# plusarg, and the main configuration's workload runs at 9.09 ns
[power]
workload = "case=workload +period_ns=8.695"
