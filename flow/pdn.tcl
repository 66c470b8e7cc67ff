# Power grid

# Supplies of the cells and the banks
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Place the TopMetal1 straps clear of the banks' side edges
# A strap across a bank's side edge meets the end of a bank's Metal5 strap there, and the TopVia1
# array between them is cut short (TV1.a, TV1.b). VDD and VSS straps alternate every 37.8 um, so
# the offset is the one whose straps lie farthest from every bank edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set strap_step 37.8
set edges {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach x [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]] {
    lappend edges [expr {fmod(double($x) / $dbu - $core_x0, $strap_step)}]
  }
}
set best_offset 13.6
set best_clearance -1
for {set step 0} {$step < 378} {incr step} {
  set offset [expr {$step * 0.1}]
  set clearance $strap_step
  foreach edge $edges {
    set distance [expr {abs(fmod($offset - $edge + 2 * $strap_step, $strap_step))}]
    set distance [expr {min($distance, $strap_step - $distance)}]
    set clearance [expr {min($clearance, $distance)}]
  }
  if {$clearance > $best_clearance + 1e-6} {
    set best_clearance $clearance
    set best_offset $offset
  }
}
if {$best_offset < 2.0} { set best_offset [expr {$best_offset + $strap_step}] }
puts [format "TopMetal1 straps at offset %.1f um, %.2f um from the nearest bank edge" $best_offset $best_clearance]

# Cell rails and the TopMetal1 straps, which are the block's supply pins
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 75.6 -offset $best_offset
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# Metal5 straps across each bank's Metal4 supply pins, joined to the TopMetal1 straps
# The straps end at the bank's edges, so that none reaches into the cell area beside it.
define_pdn_grid -macro -name sram_grid -cells RM_IHPSG13_1P_512x64_c2_bm_bist -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
