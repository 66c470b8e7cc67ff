# Hand-off views of one corner and mode

set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set views $::env(VIEWS)
set corner $::env(CORNER)
set mode $::env(MODE)
set libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_m40C}
}
lassign [dict get $libraries $corner] cells sram_corner extraction
puts "Views of $::env(DESIGN_FILE): corner $corner, mode $mode"

# Load only this corner's Liberty
# With several corners in one session, the fast model takes the slow clock-to-output.
read_liberty $platform/lib/$cells.lib
read_liberty $platform/lib/${sram}_$sram_corner.lib
if {![file exists $::env(DESIGN_FILE)]} {
  puts "FAIL: $::env(DESIGN_FILE) is missing"
  exit 1
}
read_db $::env(DESIGN_FILE)

# Read the mode's constraints without input drivers
# A timing model would count the clock port's driving cell into every arc, so set_driving_cell is
# skipped while the SDC is read. The port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
rename set_driving_cell kept_set_driving_cell
proc set_driving_cell {args} {}
read_sdc [file normalize constraints/foyle_det_$mode.sdc]
rename set_driving_cell {}
rename kept_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# Annotate sign-off's parasitics of this corner
set spef $::env(PARASITICS)/$extraction.spef
if {![file exists $spef]} {
  puts "FAIL: $spef is missing"
  exit 1
}
read_spef $spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Write the timing model of the functional mode
# The model holds the block's own clock latency, not the source latency that the top adds.
if {$mode eq "func"} {
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name foyle_det_$corner -cell_name foyle_det $views/foyle_det_$corner.lib
  puts "Wrote $views/foyle_det_$corner.lib"
}

# Write the abstract, the netlists and the mode's SDC once, at the typical corner
if {$corner eq "typ"} {
  write_sdc -no_timestamp $views/foyle_det_$mode.sdc
  puts "Wrote $views/foyle_det_$mode.sdc"
}
if {$corner eq "typ" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views/foyle_det.lef
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match sg13g2_fill* [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/foyle_det.v
  write_verilog -include_pwr_gnd $views/foyle_det_supplies.v
  puts "Wrote $views/foyle_det.lef, foyle_det.v and foyle_det_supplies.v"
}
