# Floorplan and scan check of the placed design

set results $::env(RESULTS)
set design_file [expr {[info exists ::env(DESIGN_FILE)] ? $::env(DESIGN_FILE) : "$results/3_place.odb"}]
set chains_file [expr {[info exists ::env(CHAINS_FILE)] ? $::env(CHAINS_FILE) : "$results/scan_chains.txt"}]
set config_file flow/config.mk
foreach file [list $chains_file $config_file] {
  if {![file exists $file]} {
    puts "FAIL: $file is missing"
    exit 1
  }
}
source [file dirname [info script]]/open_design.tcl
read_sdc constraints/foyle_det_func.sdc

set failures 0
proc check {ok message} {
  if {$ok} {
    puts "  ok    $message"
  } else {
    puts "  FAIL  $message"
    incr ::failures
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_mid [expr {$core_y0 + 3.78 * round(($core_y1 - $core_y0) / 2 / 3.78)}]

# Utilization, 53% on the routed design; placement may sit up to 8 points under it and 3 over
puts "Utilization"
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "  cells %.0f um2, macros %.0f um2, core %.0f um2 (%.1f x %.1f um)" \
  $cell_area $macro_area $core_area [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
check [expr {$utilization >= 45.0 && $utilization <= 56.0}] [format "utilization %.1f%% within 45%% to 56%%" $utilization]
set aspect [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
check [expr {abs($aspect - 1.6) <= 0.05}] [format "aspect ratio %.2f, west to east" $aspect]

# Banks: columns, rows and orientation from the floorplan table
puts "Macros"
set accumulate {}
set map {}
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  regexp {(\d+)} $name -> index
  if {[string match *accum* $name]} {
    lappend accumulate [list $index $name]
  } elseif {[string match *map* $name]} {
    lappend map [list $index $name]
  }
  lappend banks $inst
}
check [expr {[llength $accumulate] == 4 && [llength $map] == 4}] "four accumulate and four map banks"
set accumulate [lsort -integer -index 0 [lsort -index 1 $accumulate]]
set map [lsort -integer -index 0 [lsort -index 1 $map]]
set first [$block findInst [lindex $accumulate 0 1]]
set macro_width [um [[$first getMaster] getWidth]]
set macro_height [um [[$first getMaster] getHeight]]
set accumulate_x [um [[$first getBBox] xMin]]
set bank_gap 3.78
set expected [list \
  [list [expr {$core_y1 - $macro_height}] R0] \
  [list [expr {$core_mid + $bank_gap / 2}] MX] \
  [list [expr {$core_mid - $bank_gap / 2 - $macro_height}] R0] \
  [list $core_y0 MX]]
foreach column [list $accumulate $map] x [list $accumulate_x [expr {$accumulate_x + $macro_width + 80.0}]] label {ACC MAP} {
  foreach entry $column row $expected position {0 1 2 3} {
    set inst [$block findInst [lindex $entry 1]]
    lassign $row y orientation
    set box [$inst getBBox]
    set at_x [um [$box xMin]]
    set at_y [um [$box yMin]]
    check [expr {abs($at_x - $x) < 0.01 && abs($at_y - $y) < 0.01 && [$inst getOrient] eq $orientation}] \
      [format "%s%d %s at (%.2f, %.2f) %s" $label $position [$inst getName] $at_x $at_y [$inst getOrient]]
    check [expr {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0 && [$inst isFixed]}] "$label$position fixed on the manufacturing grid"
  }
}
check [expr {$accumulate_x - $core_x0 > 100 && $core_x1 - ($accumulate_x + 2 * $macro_width + 80) > 100}] "west and east strips left open"

# Keep-outs: no standard cell inside a halo or the required keep-out
# Each bank keeps 10 um on its pin edge and 7.2 um on its sides, and the middle pair of each
# column stands at least 1.8 um apart (NW.b1).
puts "Keep-outs"
set halo_boxes {}
foreach inst $banks {
  set halo [$inst getHalo]
  set box [$inst getBBox]
  if {$halo eq "NULL"} {
    check 0 "[$inst getName] has a halo"
    continue
  }
  set pins_south [expr {[$inst getOrient] eq "R0"}]
  set edge [expr {$pins_south ? [$halo yMin] : [$halo yMax]}]
  set side [expr {min([$halo xMin], [$halo xMax])}]
  check [expr {$edge >= 10 * $dbu}] "[$inst getName] halo [um $edge] um on its pin edge"
  check [expr {$side >= 7.2 * $dbu}] "[$inst getName] halo [um $side] um on its sides"
  # Standard cells are held out of the required keep-out, whatever the database's halo
  set edge [expr {max($edge, round(10 * $dbu))}]
  set side [expr {max($side, round(7.2 * $dbu))}]
  if {$pins_south} {
    lappend halo_boxes [list [$box xMin] [expr {[$box yMin] - $edge}] [$box xMax] [$box yMin]]
  } else {
    lappend halo_boxes [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $edge}]]
  }
  lappend halo_boxes [list [expr {[$box xMin] - $side}] [$box yMin] [$box xMin] [$box yMax]]
  lappend halo_boxes [list [$box xMax] [$box yMin] [expr {[$box xMax] + $side}] [$box yMax]]
}
foreach column [list $accumulate $map] label {ACC MAP} {
  set upper [[$block findInst [lindex $column 1 1]] getBBox]
  set lower [[$block findInst [lindex $column 2 1]] getBBox]
  set gap [um [expr {[$upper yMin] - [$lower yMax]}]]
  check [expr {$gap >= 1.8}] [format "%s1 and %s2 %.2f um apart" $label $label $gap]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach halo $halo_boxes {
    lassign $halo x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      incr intruders
      if {$intruders <= 5} { puts "    [$inst getName] lies in a halo" }
    }
  }
}
check [expr {$intruders == 0}] "$intruders standard cells inside halos"

# Pins: sides, bands and clock positions
puts "Pins"
set band_a [list [expr {$core_mid + $macro_height}] [expr {$core_y1 - $macro_height}]]
set band_b [list [expr {$core_y0 + $macro_height}] [expr {$core_mid - $macro_height}]]
set channel [list [expr {$accumulate_x + $macro_width}] [expr {$accumulate_x + $macro_width + 80}]]
set east_strip [list [expr {$accumulate_x + 2 * $macro_width + 80}] $core_x1]
set misplaced 0
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} continue
  set box [$port getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[string match in_* $name]} {
    set ok [expr {[$box xMin] == [$die xMin]}]
    if {[regexp {in_data\[(\d+)\]} $name -> bit]} {
      lassign [expr {$bit < 40 ? $band_a : $band_b}] low high
      set ok [expr {$ok && $y > $low && $y < $high}]
    }
  } elseif {[string match out_* $name]} {
    set ok [expr {[$box xMax] == [$die xMax]}]
  } else {
    set ok [expr {[$box yMin] == [$die yMin]}]
    if {$name eq "clk"} {
      set ok [expr {$ok && $x > [lindex $channel 0] && $x < [lindex $channel 1]}]
    } elseif {$name eq "tref_clk"} {
      set ok [expr {$ok && $x > [lindex $east_strip 0] && $x < [lindex $east_strip 1]}]
    }
  }
  if {!$ok} {
    incr misplaced
    puts "    $name at ([format %.2f $x], [format %.2f $y]) is off its edge or span"
  }
}
check [expr {$misplaced == 0}] "$misplaced pins off their edge: in_* west by band, out_* east, clocks, resets and scan south"

# Scan chains: nine, one clock each, every flop in exactly one
puts "Scan chains"
set chains {}
set seen {}
set file [open $chains_file]
while {[gets $file line] >= 0} {
  lassign [split $line " "] chain clock position name
  dict lappend chains $chain [list $clock $name]
  dict incr seen $name
}
close $file
check [expr {[dict size $chains] == 9}] "[dict size $chains] chains"
set domain {}
foreach clock {clk tref_clk} {
  foreach cell [all_registers -clock $clock -edge_triggered] {
    dict set domain [[sta::sta_to_db_inst $cell] getName] $clock
  }
}
set flops 0
set missing 0
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master]} { incr plain }
  if {![string match sg13g2_sdf* $master]} continue
  incr flops
  if {![dict exists $seen [$inst getName]] || [dict get $seen [$inst getName]] != 1} { incr missing }
}
check [expr {$plain == 0}] "$plain flops without scan"
check [expr {$missing == 0}] "$flops scan flops, $missing not in exactly one chain"
set lengths {}
dict for {chain members} $chains {
  set clocks {}
  foreach member $members {
    lassign $member listed name
    set actual [expr {[dict exists $domain $name] ? [dict get $domain $name] : "none"}]
    dict set clocks $actual 1
    if {$actual ne $listed} { dict set clocks mismatch 1 }
  }
  set wanted [expr {$chain < 8 ? "clk" : "tref_clk"}]
  check [expr {[dict keys $clocks] eq [list $wanted]}] "chain $chain: [llength $members] flops on [dict keys $clocks]"
  check [expr {![string match {*u_sync.stage1*} [lindex $members end 1]]}] "chain $chain does not end on a synchronizer's first stage"
  if {$chain < 8} { lappend lengths [llength $members] }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
check [expr {$longest - $shortest <= 0.05 * $longest + 1}] "clk chains of $shortest to $longest flops"

# Follow each link from a flop's Q through buffers to the next flop's SCD
proc driver_of {pin} {
  set net [$pin getNet]
  if {$net eq "NULL"} { return "" }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set inst [$other getInst]
      if {[string match sg13g2_buf* [[$inst getMaster] getName]] || [string match sg13g2_dly* [[$inst getMaster] getName]]} {
        return [driver_of [$inst findITerm A]]
      }
      return $other
    }
  }
  foreach port [$net getBTerms] { return $port }
  return ""
}
set broken 0
dict for {chain members} $chains {
  set previous "scan_in\[$chain\]"
  foreach member $members {
    set inst [$block findInst [lindex $member 1]]
    set driver [driver_of [$inst findITerm SCD]]
    set source [expr {$driver eq "" ? "" : ([catch {$driver getInst}] ? [$driver getName] : [[$driver getInst] getName])}]
    if {$source ne $previous} { incr broken }
    set previous [$inst getName]
  }
  set driver [driver_of [$block findBTerm "scan_out\[$chain\]"]]
  if {$driver eq "" || [catch {$driver getInst} inst] || [$inst getName] ne $previous} { incr broken }
}
check [expr {$broken == 0}] "$broken broken links from scan_in through the chains to scan_out"

# Routing layers: signals on Metal1 to Metal5, supplies up to TopMetal1, nothing on TopMetal2
puts "Layers"
set config [read [open $config_file]]
regexp {MAX_ROUTING_LAYER\s*=\s*(\S+)} $config -> top_layer
check [expr {$top_layer eq "Metal5"}] "signal routing up to $top_layer"
set top_shapes 0
set high_signals 0
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] eq "TopMetal2"} { incr top_shapes }
    }
  }
  set wire [$net getWire]
  if {[$net getSigType] ni {POWER GROUND} && $wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $::odb::dbWireDecoder_PATH || $opcode == $::odb::dbWireDecoder_JUNCTION} {
        if {[[$decoder getLayer] getName] in {TopMetal1 TopMetal2}} { incr high_signals }
      }
    }
  }
}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq "NULL"} continue
      set layer [[$box getTechLayer] getName]
      if {$layer eq "TopMetal2"} { incr top_shapes }
      if {[$port getSigType] ni {POWER GROUND} && $layer in {TopMetal1 TopMetal2}} { incr high_signals }
    }
  }
}
check [expr {$top_shapes == 0}] "$top_shapes shapes on TopMetal2"
check [expr {$high_signals == 0}] "$high_signals signal shapes above Metal5"

if {$failures} {
  puts "FAIL: $failures floorplan checks failed"
  exit 1
}
puts "PASS: floorplan and scan checks"
