# Flow check after global placement

set results $::env(RESULTS)
set design_file $results/$::env(STAGE).odb
source [file dirname [info script]]/open_design.tcl
set failures 0

# Record every query in the constraints that matches nothing
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach command $queries {
  rename $command ::original_$command
  proc $command {args} [string map [list QUERY $command] {
    set found [::original_QUERY {*}$args]
    if {![llength $found]} { lappend ::unmatched "QUERY $args" }
    return $found
  }]
}
puts "Reading constraints/foyle_det_flow.sdc"
read_sdc constraints/foyle_det_flow.sdc
foreach command $queries {
  rename $command ""
  rename ::original_$command $command
}
foreach query $unmatched {
  puts "  FAIL  matches nothing: $query"
  incr failures
}
puts "Constraints: [llength $unmatched] queries match nothing"

# Look for unconstrained endpoints, unclocked registers and loops
estimate_parasitics -placement
sta::with_output_to_variable report { check_setup -verbose }
if {[string trim $report] ne ""} {
  puts $report
  puts "  FAIL  check_setup reports unconstrained or unclocked logic"
  incr failures
} else {
  puts "Timing setup: clean"
}

# Hold every macro inside the core, fixed, on the manufacturing grid and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set legal [expr {[$inst isFixed] && [$box xMin] % 5 == 0 && [$box yMin] % 5 == 0
    && [$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  foreach other $macros {
    if {[$box xMax] > [$other xMin] && [$box xMin] < [$other xMax] && [$box yMax] > [$other yMin] && [$box yMin] < [$other yMax]} {
      set legal 0
    }
  }
  lappend macros $box
  if {!$legal} {
    puts "  FAIL  [$inst getName] is not a legal macro placement"
    incr failures
  }
}
puts "Macros: [llength $macros] checked"

# Check that every supply pin is on its net and that the grid reaches every macro
set open_pins 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 5} { puts "  FAIL  [$inst getName]/[[$pin getMTerm] getName] is not on a supply net" }
    }
  }
}
if {$open_pins} { incr failures }
puts "Supply pins: $open_pins unconnected"
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "  FAIL  $net: $message"
    incr failures
  } else {
    puts "Power grid $net: connected"
  }
}

if {$failures} {
  puts "FAIL: $failures flow checks failed"
  exit 1
}
puts "PASS: flow checks"
