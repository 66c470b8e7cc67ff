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
proc collect_leaves {} {
  set ::leaves {}
  set leaf_arrivals {}
  foreach inst [$::block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || ![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
    dict lappend leaf_arrivals [[$clock getNet] getName] [clock_arrival $clock]
  }
  dict for {name arrivals} $leaf_arrivals {
    set net [$::block findNet $name]
    set x ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { lassign [[$pin getInst] getLocation] x y }
    }
    if {$x eq ""} continue
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set ::leaves $name [list [clock_root $net] $x $y [expr {[llength [$net getITerms]] - 1}] $mean]
  }
}

# Walk the clock networks from the clock ports through buffers and gates
proc clock_tree_nets {} {
  set todo {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [$::block findBTerm [get_full_name $source]]
      if {$port ne "NULL" && [$port getNet] ne "NULL"} { lappend todo [$port getNet] }
    }
  }
  set found {}
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {[dict exists $found [$net getName]]} continue
    set driver ""
    set loads {}
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] } elseif {[$pin isInputSignal]} { lappend loads $pin }
    }
    dict set found [$net getName] [list $net $driver $loads]
    foreach load $loads {
      set master [[[$load getInst] getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        set next [[[$load getInst] findITerm X] getNet]
      } elseif {[string match sg13g2_slgcp* $master] && [[$load getMTerm] getName] eq "CLK"} {
        set next [[[$load getInst] findITerm GCLK] getNet]
      } else continue
      if {$next ne "NULL"} { lappend todo $next }
    }
  }
  return $found
}

# Split every clock net of more than 8 loads
# The kit's fanout limit of 8 holds on the tree too. The tree builder left the roots of two gated
# subtrees of run 08 driving 32 and 16 buffers. Their loads go in groups of at most 8, by position,
# each behind a new buffer of the driver's master at the group's centre.
proc split_clock_nets {} {
  set nets {}
  dict for {name entry} [clock_tree_nets] {
    lassign $entry net driver loads
    if {$driver ne "" && [llength $loads] > 8} { lappend nets [list $net $driver $loads] }
  }
  set added 0
  foreach entry $nets {
    lassign $entry net driver loads
    set master [$driver getMaster]
    if {[string match sg13g2_slgcp* [$master getName]]} { set master [[ord::get_db] findMaster sg13g2_buf_16] }
    set groups [expr {int(ceil([llength $loads] / 8.0))}]
    set placed {}
    foreach load $loads {
      lassign [$load getAvgXY] found x y
      if {!$found} { lassign [[$load getInst] getLocation] x y }
      lappend placed [list $x $y $load]
    }
    # Columns by x, then rows by y within each column
    set columns [expr {int(ceil(sqrt($groups)))}]
    set placed [lsort -integer -index 0 $placed]
    set per_column [expr {int(ceil(double([llength $placed]) / $columns))}]
    set index 0
    for {set column 0} {$column < $columns} {incr column} {
      set slice [lsort -integer -index 1 [lrange $placed [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]]
      for {set first 0} {$first < [llength $slice]} {incr first 8} {
        set group [lrange $slice $first [expr {$first + 7}]]
        set sx 0; set sy 0
        foreach item $group { incr sx [lindex $item 0]; incr sy [lindex $item 1] }
        set name "[$driver getName]_split_$index"
        set buffer [odb::dbInst_create $::block $master $name]
        set new_net [odb::dbNet_create $::block "[$net getName]_split_$index"]
        $new_net setSigType CLOCK
        $buffer setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $new_net
        foreach item $group {
          set load [lindex $item 2]
          $load disconnect
          $load connect $new_net
        }
        incr index
        incr added
      }
    }
    puts [format "Clock net %s: %d loads split over %d buffers" [$net getName] [llength $loads] $index]
  }
  puts "Clock nets over fanout 8: [llength $nets], buffers added: $added"
  global_connect
}
split_clock_nets
estimate_parasitics -placement
collect_leaves

# Keep clock wires off the bank stacks
# The tree builder places its buffers by distance, as if wires could cross the banks. A wire
# from band B to band A over a column's middle pair has to go round it through the channel or a
# strip: in run 10 such wires carried up to 730 fF and left the routed tree 1.46 ns wide at slow.
# A tree load whose wire would cross a bank moves to another net of its own tree, on its side of
# the banks, whose driver switches within 150 ps of its old driver's time.
set ::bank_boxes {}
foreach inst [$::block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::bank_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc crosses_banks {x1 y1 x2 y2} {
  set margin [expr {round(7.2 * $::dbu)}]
  set low_x [expr {min($x1, $x2)}]
  set high_x [expr {max($x1, $x2)}]
  set low_y [expr {min($y1, $y2)}]
  set high_y [expr {max($y1, $y2)}]
  foreach box $::bank_boxes {
    lassign $box x0 y0 x1b y1b
    if {$low_x >= $x0 - $margin && $high_x <= $x1b + $margin && $low_y <= $y0 && $high_y >= $y1b} { return 1 }
  }
  return 0
}
proc pin_xy {pin} {
  lassign [$pin getAvgXY] found x y
  if {!$found} { lassign [[$pin getInst] getLocation] x y }
  return [list $x $y]
}
proc downstream_nets {inst} {
  set found {}
  set todo {}
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend todo [$pin getNet] }
  }
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {[dict exists $found [$net getName]]} continue
    dict set found [$net getName] 1
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      foreach out [[$pin getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend todo [$out getNet] }
      }
    }
  }
  return $found
}
proc rehang_crossings {} {
  set tree [clock_tree_nets]
  set candidates {}
  dict for {name entry} $tree {
    lassign $entry net driver loads
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
    lassign [$driver getLocation] x y
    lappend candidates [list $net $driver $x $y [get_property [sta::find_pin "[$driver getName]/X"] arrival_max_rise] [clock_root $net]]
  }
  set moved 0
  set kept 0
  dict for {name entry} $tree {
    lassign $entry net driver loads
    if {$driver eq ""} continue
    lassign [$driver getLocation] dx dy
    set root [clock_root $net]
    foreach pin [$driver getITerms] {
      if {[$pin isOutputSignal]} { set out_pin $pin }
    }
    set target [get_property [sta::find_pin "[$driver getName]/[[$out_pin getMTerm] getName]"] arrival_max_rise]
    foreach load $loads {
      lassign [pin_xy $load] lx ly
      if {![crosses_banks $dx $dy $lx $ly]} continue
      set below [downstream_nets [$load getInst]]
      set best ""
      foreach candidate $candidates {
        lassign $candidate cnet cdriver cx cy arrival croot
        if {$croot ne $root || $cnet eq $net || [dict exists $below [$cnet getName]]} continue
        if {[llength [$cnet getITerms]] > 8 || [crosses_banks $cx $cy $lx $ly]} continue
        set distance [expr {double(abs($cx - $lx) + abs($cy - $ly)) / $::dbu}]
        if {$distance > 600} continue
        set miss [expr {$arrival + 0.0005 * $distance - $target}]
        set score [expr {abs($miss) + 0.0002 * $distance}]
        if {$best eq "" || $score < [lindex $best 0]} { set best [list $score $cnet $miss $distance] }
      }
      set label "[[$load getInst] getName]/[[$load getMTerm] getName]"
      if {$best eq "" || abs([lindex $best 2]) > 0.150} {
        incr kept
        puts [format "Crossing kept: %s on %s%s" $label [$net getName] \
          [expr {$best eq "" ? "" : [format " (nearest %s, %+.3f ns)" [[lindex $best 1] getName] [lindex $best 2]]}]]
        continue
      }
      lassign $best score cnet miss distance
      $load disconnect
      $load connect $cnet
      incr moved
      puts [format "Crossing moved: %s from %s to %s (%+.3f ns, %.0f um)" $label [$net getName] [$cnet getName] $miss $distance]
    }
  }
  puts "Tree loads moved off a bank crossing: $moved, kept: $kept"
}
rehang_crossings
estimate_parasitics -placement
collect_leaves

# Balance the gated branches against the free tree
# The tree builder builds each clock gate's subtree on its own and hangs the gate on a leaf, so a
# gated branch arrives late by its own depth: run 08 had the ingress window registers, port
# registers on a gated branch, 1.19 ns after the mean at slow in sign-off (limit 0.5 ns), and hold
# misses into them. Each gate whose flops lie more than 150 ps from the clock's mean moves to the
# net of its own tree, within 400 um and with room under the fanout limit, whose arrival brings its
# flops nearest the mean.
proc subtree_flop_arrivals {net} {
  set arrivals {}
  set todo [list $net]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend todo [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_*df* $master] && [[$pin getMTerm] getName] eq "CLK"} {
        lappend arrivals [clock_arrival $pin]
      }
    }
  }
  return $arrivals
}
proc balance_gates {} {
  set tree [clock_tree_nets]
  set moved 0
  set gates 0
  foreach clock [all_clocks] {
    set arrivals {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[string match sg13g2_*df* [[$inst getMaster] getName]]} { lappend arrivals [get_property $pin arrival_max_rise] }
    }
    if {![llength $arrivals]} continue
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set source [$::block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]]
    set root [[$source getNet] getName]
    # Candidate nets: buffered nets of this clock's free tree with room for one more load
    set candidates {}
    dict for {name entry} $tree {
      lassign $entry net driver loads
      if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
      if {[llength $loads] >= 8 || [clock_root $net] ne $root} continue
      lassign [$driver getLocation] x y
      set arrival [get_property [sta::find_pin "[$driver getName]/X"] arrival_max_rise]
      lappend candidates [list $net $x $y $arrival]
    }
    dict for {name entry} $tree {
      lassign $entry net driver loads
      foreach load $loads {
        set gate [$load getInst]
        if {![string match sg13g2_slgcp* [[$gate getMaster] getName]] || [[$load getMTerm] getName] ne "CLK"} continue
        if {[clock_root $net] ne $root} continue
        set flops [subtree_flop_arrivals [[$gate findITerm GCLK] getNet]]
        if {![llength $flops]} continue
        incr gates
        set offset [expr {[tcl::mathop::+ {*}$flops] / [llength $flops] - $mean}]
        if {abs($offset) <= 0.150} continue
        set gate_arrival [clock_arrival $load]
        set target [expr {$gate_arrival - $offset}]
        lassign [$gate getLocation] gx gy
        set best ""
        foreach candidate $candidates {
          lassign $candidate cnet x y arrival
          if {$cnet eq $net || [crosses_banks $x $y $gx $gy]} continue
          set distance [expr {double(abs($x - $gx) + abs($y - $gy)) / $::dbu}]
          if {$distance > 400} continue
          set miss [expr {$arrival + 0.001 * $distance - $target}]
          set score [expr {abs($miss) + 0.0005 * $distance}]
          if {$best eq "" || $score < [lindex $best 0]} { set best [list $score $cnet $miss $distance] }
        }
        if {$best eq "" || abs([lindex $best 2]) > abs($offset) - 0.050} {
          puts [format "Gate %s: flops %+.3f ns from the mean, no better net" [$gate getName] $offset]
          continue
        }
        lassign $best score cnet miss distance
        $load disconnect
        $load connect $cnet
        incr moved
        puts [format "Gate %s: flops %+.3f ns from the mean, moved to %s (%+.3f ns, %.0f um)" \
          [$gate getName] $offset [$cnet getName] $miss $distance]
        # The candidate has one load more
        set index [lsearch -index 0 $candidates $cnet]
        if {[llength [$cnet getITerms]] > 8} { set candidates [lreplace $candidates $index $index] }
      }
    }
  }
  puts "Clock gates moved to balance their branches: $moved of $gates"
}
balance_gates
estimate_parasitics -placement
collect_leaves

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
    if {[info exists ::bank_boxes] && [crosses_banks $x $y $pin_x $pin_y]} continue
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
