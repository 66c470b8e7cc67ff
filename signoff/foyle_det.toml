include = ["signoff/foyle_det.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
# 52,000 logic cells flat on a 4.1 mm2 die: every tool gets three times its usual time
patience = 3

# The flow's variant under build/foyle_det/ (make VARIANT=...; signoff run ... -D variant=...)
[vars]
variant = "base"

[files]
synth = "build/foyle_det/$variant/results/1_2_yosys.v"
odb = "build/foyle_det/$variant/results/6_final.odb"
gds = "build/foyle_det/$variant/results/6_final.gds"

# The kit's extra rules are left out, as a release run of over 10,000 cells does: in run 06 they
# took most of the drc check's 17,075 s. make drc-extra runs them once on the final database.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/foyle_det_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/foyle_det_shift.sdc"]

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
