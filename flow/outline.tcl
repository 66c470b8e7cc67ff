# Core outline, fixed at RTL freeze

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

# The core was sized at RTL freeze (commit a031be4) for 53% utilization at 1.6:1: scan, the tree,
# repair and antenna diodes grew the cells of run 06 from 746,438 um2 (synthesized, buffers apart)
# to 1,150,337 um2 routed, 1.54 times, and (cells * 1.54 + macros) / 0.53 gave the core below.
# It stays fixed after the freeze, so that an RTL change keeps the die, the pins and the grid that
# the chip floorplan and the limits (die area) hold; the estimate for the present netlist is
# printed beside it.
set site_width 0.48
set row_height 3.78
set core_width 2662.08
set core_height 1663.20
set estimate [expr {($cell_area * 1.54 + $macro_area) / 0.53}]
set core_area [expr {$core_width * $core_height}]

# Leave a margin of one row and ten sites between the die edge and the core
set margin_x [expr {10 * $site_width}]
set margin_y $row_height
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin_x + $core_width}] [expr {2 * $margin_y + $core_height}]]

puts [format "Outline: cells %.0f um2, macros %.0f um2, core %.0f um2 (%.2f x %.2f um), fixed at RTL freeze; 53%% would need %.0f um2 for this netlist" \
  $cell_area $macro_area $core_area $core_width $core_height $estimate]
