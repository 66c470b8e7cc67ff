# Utilization of the routed design

set results $::env(RESULTS)
set design_file [expr {[info exists ::env(DESIGN_FILE)] ? $::env(DESIGN_FILE) : "$results/6_final.odb"}]
source [file dirname [info script]]/open_design.tcl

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
proc um2 {width height} { return [expr {double($width) * $height / $::dbu / $::dbu}] }

# Judge only a routed database
puts "Routing"
set routed 0
set signal_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr signal_nets
  if {[$net getWire] ne "NULL"} { incr routed }
}
check [expr {$signal_nets > 0 && $routed == $signal_nets}] "$routed of $signal_nets signal nets routed"

# Sum standard cells and macros, leaving out filler and decap cells
puts "Utilization"
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
set fill_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [um2 [$master getWidth] [$master getHeight]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
    set fill_area [expr {$fill_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [um2 [expr {[$core xMax] - [$core xMin]}] [expr {[$core yMax] - [$core yMin]}]]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "  %d cells %.0f um2, %d macros %.0f um2, fill %.0f um2, core %.0f um2" \
  $cells $cell_area $macros $macro_area $fill_area $core_area]
check [expr {$macros == 8}] "$macros banks"

# Hold the routed design at 53% within 3 points
set target 53.0
set tolerance 3.0
check [expr {abs($utilization - $target) <= $tolerance}] \
  [format "utilization %.1f%% within %.0f%% +/- %.0f points" $utilization $target $tolerance]

if {$failures} {
  puts "FAIL: $failures utilization checks failed"
  exit 1
}
puts "PASS: utilization of the routed design"
