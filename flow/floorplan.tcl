# Macro field, halos and pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set core_mid [expr {$core_y0 + 3.78 * round($core_height / 2 / 3.78)}]

# Find the banks by master, and sort them into columns by instance path
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set accumulate {}
set map {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set name [$inst getName]
  regexp {(\d+)} $name -> index
  if {[string match *accum* $name]} {
    lappend accumulate [list $index $name $inst]
  } elseif {[string match *map* $name]} {
    lappend map [list $index $name $inst]
  }
}
if {[llength $accumulate] != 4 || [llength $map] != 4} {
  utl::error FLW 901 "Expected four accumulate and four map banks of $sram_master, found [llength $accumulate] and [llength $map]."
}
set accumulate [lsort -integer -index 0 [lsort -index 1 $accumulate]]
set map [lsort -integer -index 0 [lsort -index 1 $map]]

# Derive the columns from the core width
set sram [[ord::get_db] findMaster $sram_master]
set macro_width [expr {double([$sram getWidth]) / $dbu}]
set macro_height [expr {double([$sram getHeight]) / $dbu}]
set channel_width 80.0
set spare_width [expr {$core_width - 2 * $macro_width - $channel_width}]
set west_width [expr {0.48 * round(0.32 * $spare_width / 0.48)}]
set accumulate_x [expr {$core_x0 + $west_width}]
set map_x [expr {$accumulate_x + $macro_width + $channel_width}]
set east_x [expr {$map_x + $macro_width}]

# Stack each column: flush with the north and south edges, back to back in the middle
# The middle pair stands one row apart (3.78 um), since each bank's n-well reaches its edge and
# the well rule NW.b1 needs 1.8 um of p-well between n-wells of different nets.
set bank_gap 3.78
set rows [list \
  [list [expr {$core_y1 - $macro_height}] R0] \
  [list [expr {$core_mid + $bank_gap / 2}] MX] \
  [list [expr {$core_mid - $bank_gap / 2 - $macro_height}] R0] \
  [list $core_y0 MX]]

# Keep standard cells off every bank edge
# The pin edge gets 10 um for the pin escapes. The sides get 7.2 um, one routing cell: cells that
# abut a bank break M1.b and NW.b1 against its edge metal and well, and their pins would land in a
# routing cell that the bank leaves without Metal4 capacity (GRT-0116). The database keeps one halo
# box, symmetric in y, so hard blockages mark the pin edge and the sides as well.
set pin_keepout 10.0
set side_keepout 7.2

foreach column [list $accumulate $map] x [list $accumulate_x $map_x] label {ACC MAP} {
  foreach entry $column row $rows position {0 1 2 3} {
    lassign $entry index name
    lassign $row y orientation
    set inst [$block findInst $name]
    set x_dbu [expr {5 * round($x * $dbu / 5)}]
    set y_dbu [expr {5 * round($y * $dbu / 5)}]
    $inst setOrient $orientation
    $inst setLocation $x_dbu $y_dbu
    $inst setPlacementStatus FIRM
    puts [format "%s%d %-40s at (%.3f, %.3f) %s" $label $position $name \
      [expr {double($x_dbu) / $dbu}] [expr {double($y_dbu) / $dbu}] $orientation]

    set box [$inst getBBox]
    set pin_dbu [expr {round($pin_keepout * $dbu)}]
    set side_dbu [expr {round($side_keepout * $dbu)}]
    odb::dbBox_create $inst $side_dbu $pin_dbu $side_dbu $pin_dbu
    if {$orientation eq "R0"} {
      odb::dbBlockage_create $block [$box xMin] [expr {[$box yMin] - $pin_dbu}] [$box xMax] [$box yMin]
    } else {
      odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $pin_dbu}]
    }
    odb::dbBlockage_create $block [expr {[$box xMin] - $side_dbu}] [$box yMin] [$box xMin] [$box yMax]
    odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $side_dbu}] [$box yMax]
  }

  # Block the gap between the middle pair
  set x_dbu [expr {5 * round($x * $dbu / 5)}]
  odb::dbBlockage_create $block [expr {$x_dbu - round($side_keepout * $dbu)}] \
    [expr {round(($core_mid - $bank_gap / 2) * $dbu)}] \
    [expr {$x_dbu + round(($macro_width + $side_keepout) * $dbu)}] \
    [expr {round(($core_mid + $bank_gap / 2) * $dbu)}]
}

# West edge: lanes 0 and 1 at band A, lanes 2 and 3 at band B, controls between them
set band_a [list [expr {$core_mid + $bank_gap / 2 + $macro_height}] [expr {$core_y1 - $macro_height}]]
set band_b [list [expr {$core_y0 + $macro_height}] [expr {$core_mid - $bank_gap / 2 - $macro_height}]]

# Spread a list of pins over a span of one edge
proc place_edge_pins {names layer edge from to} {
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    if {$edge eq "west" || $edge eq "east"} {
      set x [expr {$edge eq "west" ? 0 : $::die_x1}]
      place_pin -pin_name $name -layer $layer -location [list $x $position] -pin_size {0.3 0.6} -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer -location [list $position 0] -pin_size {0.3 0.6} -force_to_die_boundary
    }
    set position [expr {$position + $step}]
  }
}

set ::die_x1 [expr {double([[$block getDieArea] xMax]) / $dbu}]
set band_a_inputs {}
set band_b_inputs {}
for {set bit 0} {$bit < 40} {incr bit} { lappend band_a_inputs "in_data\[$bit\]" }
for {set bit 40} {$bit < 80} {incr bit} { lappend band_b_inputs "in_data\[$bit\]" }
set band_a_inputs [lreverse $band_a_inputs]
set band_b_inputs [lreverse $band_b_inputs]
place_edge_pins $band_a_inputs Metal3 west [expr {[lindex $band_a 0] + 20}] [expr {[lindex $band_a 1] - 20}]
place_edge_pins $band_b_inputs Metal3 west [expr {[lindex $band_b 0] + 20}] [expr {[lindex $band_b 1] - 20}]
place_edge_pins {in_first in_config in_valid} Metal3 west [expr {$core_mid - 30}] [expr {$core_mid + 30}]

# East edge: reports and status over the middle half
set outputs {out_valid out_status}
for {set bit 0} {$bit < 64} {incr bit} { lappend outputs "out_data\[$bit\]" }
place_edge_pins $outputs Metal3 east [expr {$core_y0 + 0.25 * $core_height}] [expr {$core_y0 + 0.75 * $core_height}]

# South edge: clk in the channel, tref_clk under the east strip, scan ports in both strips
set channel_mid [expr {$accumulate_x + $macro_width + $channel_width / 2}]
place_edge_pins {rst_n scan_en} Metal2 south [expr {$channel_mid - 36}] [expr {$channel_mid - 8}]
place_edge_pins {clk} Metal2 south [expr {$channel_mid - 4}] [expr {$channel_mid + 4}]
place_edge_pins {test_mode} Metal2 south [expr {$channel_mid + 8}] [expr {$channel_mid + 36}]
set west_scan {}
set east_scan {}
foreach chain {0 1 2 3} { lappend west_scan "scan_in\[$chain\]" "scan_out\[$chain\]" }
foreach chain {4 5 6 7} { lappend east_scan "scan_in\[$chain\]" "scan_out\[$chain\]" }
place_edge_pins $west_scan Metal2 south [expr {$core_x0 + 20}] [expr {$accumulate_x - 20}]
set east_mid [expr {($east_x + $core_x1) / 2}]
place_edge_pins $east_scan Metal2 south [expr {$east_x + 20}] [expr {$east_mid - 40}]
place_edge_pins {tref_rst_n} Metal2 south [expr {$east_mid - 30}] [expr {$east_mid - 10}]
place_edge_pins {tref_clk} Metal2 south [expr {$east_mid - 5}] [expr {$east_mid + 5}]
place_edge_pins {scan_in[8] scan_out[8]} Metal2 south [expr {$east_mid + 10}] [expr {$east_mid + 40}]
