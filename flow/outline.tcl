# Core outline from the synthesized area

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum standard cells and macros, leaving out the buffers that the floorplan step removes
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match sg13g2_buf_* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core for 53% utilization at 1.6:1. Scan, the tree, repair and antenna diodes grew the
# cells of run 06 from 746,438 um2 (synthesized, buffers apart) to 1,150,337 um2 routed: 1.54 times
set core_area [expr {($cell_area * 1.54 + $macro_area) / 0.53}]
set site_width 0.48
set row_height 3.78
set core_width [expr {$site_width * round(sqrt($core_area * 1.6) / $site_width)}]
set core_height [expr {$row_height * round($core_area / $core_width / $row_height)}]

# Leave a margin of one row and ten sites between the die edge and the core
set margin_x [expr {10 * $site_width}]
set margin_y $row_height
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin_x + $core_width}] [expr {2 * $margin_y + $core_height}]]

puts [format "Outline: cells %.0f um2, macros %.0f um2, core %.0f um2 (%.2f x %.2f um)" \
  $cell_area $macro_area $core_area $core_width $core_height]
