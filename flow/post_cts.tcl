# Clock tree fixes and timing repair

# Time the built tree
# The hook runs inside a procedure, so the procedures below share their variables through '::'.
set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set block $::block
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Give the late clock arrival at a pin
proc clock_arrival {pin} {
  return [get_property [sta::find_pin "[[$pin getInst] getName]/[[$pin getMTerm] getName]"] arrival_max_rise]
}

# Find the port or gate that roots a clock net
proc clock_root {net} {
  while 1 {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} { return [$net getName] }
    set net [[$driver findITerm A] getNet]
  }
}

# Record each leaf: root, driver position, sinks, mean arrival
set ::leaves {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL" || ![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
  dict lappend leaf_arrivals [[$clock getNet] getName] [clock_arrival $clock]
}
dict for {name arrivals} $leaf_arrivals {
  set net [$block findNet $name]
  set x ""
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { lassign [[$pin getInst] getLocation] x y }
  }
  if {$x eq ""} continue
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  dict set ::leaves $name [list [clock_root $net] $x $y [expr {[llength [$net getITerms]] - 1}] $mean]
}

# Find the leaf nearest a target arrival
# Only leaves of the same root within reach (200 um unless given) count, each um of new wire costs 1 ps, and a leaf
# at the kit's fanout limit of 8 is full.
proc nearest_leaf {pin root target {reach 200}} {
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  dict for {name leaf} $::leaves {
    lassign $leaf leaf_root x y sinks mean
    set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $::dbu}]
    if {$leaf_root ne $root || $sinks >= 8 || $distance > $reach} continue
    set score [expr {abs($mean - $target) + 0.001 * $distance}]
    if {$best eq "" || $score < [lindex $best 0]} { set best [list $score $name [expr {$mean - $target}] $distance] }
  }
  return [lrange $best 1 end]
}

# Move a clock pin to a leaf
proc hang {pin name} {
  set old [$pin getNet]
  if {$old ne "NULL"} {
    $pin disconnect
    if {[dict exists $::leaves [$old getName]]} {
      dict set ::leaves [$old getName] [lreplace [dict get $::leaves [$old getName]] 3 3 \
        [expr {[lindex [dict get $::leaves [$old getName]] 3] - 1}]]
    }
  }
  $pin connect [$::block findNet $name]
  dict set ::leaves $name [lreplace [dict get $::leaves $name] 3 3 [expr {[lindex [dict get $::leaves $name] 3] + 1}]]
}

# Measure each clock's mean arrival at its flops
set register_clock {}
foreach clock [all_clocks] {
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
    dict set register_clock [$inst getName] [get_name $clock]
  }
  set clock_mean([get_name $clock]) [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
# Find the flops at the ports
set port_registers {}
foreach ends {{-from {in_* scan_in*}} {-to {out_* scan_out*}}} {
  lassign $ends side ports
  foreach path [find_timing_paths $side [get_ports $ports] -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
      if {[catch {sta::sta_to_db_inst [get_cells -of_objects $end]} inst]} continue
      if {[dict exists $register_clock [$inst getName]]} { dict set port_registers [$inst getName] $inst }
    }
  }
}
# Move port flops toward the mean
# Port budgets count from the mean arrival, and sign-off holds every port register within 300 ps
# of it. A port flop beyond 150 ps moves, the farthest first, when another leaf gains 50 ps.
set far {}
dict for {name inst} $port_registers {
  set clock_pin [$inst findITerm CLK]
  set offset [expr {[clock_arrival $clock_pin] - $clock_mean([dict get $register_clock $name])}]
  if {abs($offset) > 0.150} { lappend far [list [expr {abs($offset)}] $name $inst $offset] }
}
set moves 0
foreach entry [lsort -real -decreasing -index 0 $far] {
  lassign $entry size name inst offset
  set clock_pin [$inst findITerm CLK]
  set old [[$clock_pin getNet] getName]
  if {![dict exists $::leaves $old]} continue
  set target $clock_mean([dict get $register_clock $name])
  set leaf [nearest_leaf $clock_pin [lindex [dict get $::leaves $old] 0] $target]
  if {$leaf eq "" || abs([lindex $leaf 1]) > abs($offset) - 0.050} continue
  hang $clock_pin [lindex $leaf 0]
  incr moves
  puts [format "%s from %s (%+.3f ns) to %s (%+.3f ns)" $name $old $offset {*}[lrange $leaf 0 1]]
}
puts "Port registers moved to other leaves: $moves of [dict size $port_registers]"

# Hang each bank on the tree
# The pins were taken off in pre_cts.tcl. Each goes to the leaf nearest the mean arrival of the
# flops that capture its read data, because a bank clocked later than those flops loses the
# difference from its read path, the longest in the block.
foreach entry $::bank_clock_pins {
  lassign $entry inst_name pin_name root
  set inst [$block findInst $inst_name]
  set arrivals {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      set flop_clock [[$load getInst] findITerm CLK]
      if {[$load isInputSignal] && $flop_clock ne "NULL"} { lappend arrivals [clock_arrival $flop_clock] }
    }
  }
  set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set clock_pin [$inst findITerm $pin_name]
  # A bank whose neighbours sit on gated branches may find no free leaf nearby: look further, and
  # let the tree's timing repair after this buffer the longer wire.
  foreach reach {200 400 800} {
    set leaf [nearest_leaf $clock_pin $root $target $reach]
    if {$leaf ne ""} break
  }
  if {$leaf eq ""} {
    utl::error FLW 921 "No leaf of $root with room lies within 800 um of $inst_name/$pin_name."
  }
  hang $clock_pin [lindex $leaf 0]
  puts [format "%s/%s on %s, %+.3f ns from its capture flops, %.0f um away" $inst_name $pin_name {*}$leaf]
}

# Read the constraints again
# The port budgets then count from the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Delay each scan input at its first flop
# The chains' first flops sit far from the south edge on late leaves, and the ports' hold budget
# counts from the mean arrival, so each scan_in gets one delay cell next to its flop before the
# hold repair, which then adds what is still missing.
foreach port [$block getBTerms] {
  if {![string match {scan_in*} [$port getName]] || [$port getNet] eq "NULL"} continue
  set net [$port getNet]
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} { lappend loads [$pin getInst]/[[$pin getMTerm] getName] }
  }
  if {[llength $loads] == 0} continue
  lassign [[lindex [$net getITerms] 0] getAvgXY] found x y
  set index [regsub -all {\D} [$port getName] {}]
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [$net getName] -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
    -buffer_name scan_in_delay_$index -net_name scan_in_delayed_$index
  puts "Delay cell on [$port getName] at ([expr {double($x) / $::dbu}], [expr {double($y) / $::dbu}]) for [llength $loads] loads"
}
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement
estimate_parasitics -placement
