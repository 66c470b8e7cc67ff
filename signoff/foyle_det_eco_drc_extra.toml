# The kit's extra DRC rules, run once on the 115 MHz revision's last round (make drc-extra-eco).
# The main configuration leaves them out, as a release run of over 10,000 cells does.
include = ["signoff/foyle_det.limits.toml"]
name = "foyle_det_eco_drc_extra"
design = "design.json"
patience = 3

[vars]
variant = "eco/round1"
start = "base_closed"

[files]
synth = "build/foyle_det/$start/results/1_2_yosys.v"
odb = "build/foyle_det/$variant/results/6_final.odb"
gds = "build/foyle_det/$variant/results/6_final.gds"

[decks]
extra_rules = true

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
