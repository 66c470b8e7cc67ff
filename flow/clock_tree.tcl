# Clock tree

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(PRE_CTS_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

# Estimate clock wires as Metal4, where the trunk and branches run
# The flow's placement estimate takes the mean of all signal layers (1.32 ohm/um), twice the
# resistance of Metal4 and Metal5, which would make the long branches to the strips look late.
foreach corner {slow fast} {
  set_wire_rc -corner $corner -clock -layer Metal4
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Find the banks and the regions between them
# The accumulate and map columns stand between the west and east strips, and bands A and B lie
# between each column's outer and middle banks. Every bank blocks Metal1 to Metal4, so a clock
# wire can cross a column on Metal5 from west to east but never from south to north.
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend banks [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
set columns_x0 [tcl::mathfunc::min {*}[lmap box $banks {lindex $box 0}]]
set columns_x1 [tcl::mathfunc::max {*}[lmap box $banks {lindex $box 2}]]
set field_mid [expr {([tcl::mathfunc::max {*}[lmap box $banks {lindex $box 1}]] + \
  [tcl::mathfunc::min {*}[lmap box $banks {lindex $box 3}]]) / 2.0}]
set bank_x_edges [lsort -real -unique [lmap box $banks {lindex $box 2}]]
set channel_x [expr {([lindex $bank_x_edges 0] + [tcl::mathfunc::min {*}[lmap box $banks {
  expr {[lindex $box 0] > [lindex $bank_x_edges 0] ? [lindex $box 0] : 1e9}}]]) / 2.0}]
puts [format "Macro field from x %.1f to %.1f um, channel at x %.1f um, middle at y %.1f um" \
  $columns_x0 $columns_x1 $channel_x $field_mid]

# Give the region of a point: west strip, band A, band B, or the east strip's north or south half
# The east strip holds the list, the cancellation and the report, with 58 of the 66 clock gates,
# so each of its halves gets a subtree of its own.
proc region_of {x y} {
  if {$x < $::columns_x0} { return west }
  if {$x > $::columns_x1} { return [expr {$y > $::field_mid ? "east_north" : "east_south"}] }
  if {$y > $::field_mid} { return band_a }
  return band_b
}

# Move a point off any bank, to the nearest side with room for a cell
proc off_banks {x y} {
  set margin 12.0
  foreach box $::banks {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 - $margin || $x >= $x1 + $margin || $y <= $y0 - $margin || $y >= $y1 + $margin} continue
    set moves [list [list [expr {$x - $x0 + $margin}] [expr {$x0 - $margin}] $y] \
                    [list [expr {$x1 + $margin - $x}] [expr {$x1 + $margin}] $y] \
                    [list [expr {$y - $y0 + $margin}] $x [expr {$y0 - $margin}]] \
                    [list [expr {$y1 + $margin - $y}] $x [expr {$y1 + $margin}]]]
    set moves [lsort -real -index 0 $moves]
    foreach move $moves {
      lassign $move cost nx ny
      if {$nx > $::core_x0 && $nx < $::core_x1 && $ny > $::core_y0 && $ny < $::core_y1} {
        return [list $nx $ny]
      }
    }
  }
  return [list $x $y]
}

# A node of the tree is a load pin with its place: {iterm x y}
proc pin_node {pin} {
  lassign [$pin getAvgXY] found x y
  if {!$found} { lassign [[$pin getInst] getLocation] x y }
  return [list $pin [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# Split nodes into groups of about equal size, by halving along the longer side
proc split_groups {nodes groups} {
  if {$groups <= 1 || [llength $nodes] <= 1} { return [list $nodes] }
  set xs [lmap node $nodes {lindex $node 1}]
  set ys [lmap node $nodes {lindex $node 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set nodes [lsort -real -index $axis $nodes]
  set low_groups [expr {$groups / 2}]
  set count [expr {round(double([llength $nodes]) * $low_groups / $groups)}]
  return [concat [split_groups [lrange $nodes 0 [expr {$count - 1}]] $low_groups] \
                 [split_groups [lrange $nodes $count end] [expr {$groups - $low_groups}]]]
}

# Give the centre of some nodes, moved off any bank
proc centre_of {nodes} {
  set sx 0.0
  set sy 0.0
  foreach node $nodes {
    set sx [expr {$sx + [lindex $node 1]}]
    set sy [expr {$sy + [lindex $node 2]}]
  }
  return [off_banks [expr {$sx / [llength $nodes]}] [expr {$sy / [llength $nodes]}]]
}

# Drive each group from a new buffer at its centre, and give the buffers as the next nodes
set ::tree_buffers {}
proc drive_groups {groups prefix level {place {}}} {
  set master [$::db findMaster sg13g2_buf_4]
  set next {}
  set index 0
  foreach group $groups {
    lassign [centre_of $group] x y
    if {[llength $place]} { lassign $place x y }
    set name "${prefix}_l${level}_$index"
    set buffer [odb::dbInst_create $::block $master $name]
    $buffer setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $::block "${name}_out"]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach node $group {
      set pin [lindex $node 0]
      $pin disconnect
      $pin connect $net
    }
    lappend ::tree_buffers [list $buffer $level]
    lappend next [list [$buffer findITerm A] $x $y]
    incr index
  }
  return $next
}

# Give the fanout of the levels above the leaves for a given depth
# Leaves take up to 8 sinks, the kit's fanout limit. The levels above share the rest of the
# depth, so that every subtree of one clock has the same number of stages.
proc upper_fanout {leaves levels} {
  if {$levels <= 0} { return 1 }
  set fanout [expr {int(ceil(pow($leaves, 1.0 / $levels) - 1e-9))}]
  return [expr {max(2, min(8, $fanout))}]
}

# Build a subtree of a given depth over sinks and earlier roots
# Leaves take 7 sinks, one under the kit's fanout limit of 8, so that every bank's clock pin
# and every port register that moves later finds a leaf with room.
# Extra nodes enter at their own height: a clock gate whose subtree has h stages below its
# output is driven from level h + 2, so that its flops see as many stages as the free ones.
proc build_subtree {sinks extra depth prefix {top_place {}}} {
  set leaves [expr {int(ceil([llength $sinks] / 7.0))}]
  set fanout [upper_fanout $leaves [expr {$depth - 1}]]
  # Room at each level: the level above takes 8 nodes a buffer, gates that enter there included
  set room($depth) 1
  for {set level [expr {$depth - 1}]} {$level >= 1} {incr level -1} {
    set entering 0
    foreach entry $extra {
      if {[lindex $entry 0] == $level} { incr entering }
    }
    set room($level) [expr {8 * $room([expr {$level + 1}]) - $entering}]
  }
  set nodes $sinks
  for {set level 1} {$level <= $depth} {incr level} {
    foreach entry $extra {
      lassign $entry height node
      if {$height == $level - 1} { lappend nodes $node }
    }
    if {![llength $nodes]} { return {} }
    set limit [expr {$level == 1 ? 7 : $fanout}]
    set groups [expr {int(ceil([llength $nodes] / double($limit)))}]
    set groups [expr {min($groups, $room($level))}]
    if {[llength $nodes] > 8 * $groups} {
      utl::error FLW 930 "$prefix needs more than $depth levels: [llength $nodes] nodes at level $level."
    }
    set nodes [drive_groups [split_groups $nodes $groups] $prefix $level [expr {$level == $depth ? $top_place : {}}]]
  }
  return [lindex $nodes 0]
}

# Give the number of levels a subtree over n sinks needs with leaves of 8 and branches of 8
proc levels_for {count} {
  set levels 1
  set reach 8
  while {$reach < $count} {
    incr levels
    set reach [expr {$reach * 8}]
  }
  return $levels
}

# Collect the sinks of a net: flops, and clock gates with their own sinks
proc net_sinks {net} {
  set flops {}
  set gates {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set master [[$pin getInst] getMaster]
    if {[string match sg13g2_slgcp* [$master getName]] && [[$pin getMTerm] getName] eq "CLK"} {
      lappend gates $pin
    } else {
      lappend flops $pin
    }
  }
  return [list $flops $gates]
}

# Build each gate's subtree, and give the gate's clock pin with its height
proc build_gate {gate_pin} {
  set gate [$gate_pin getInst]
  set out [[$gate findITerm GCLK] getNet]
  lassign [net_sinks $out] flops inner
  if {[llength $inner]} { utl::error FLW 931 "[$gate getName] drives another clock gate." }
  set depth [levels_for [llength $flops]]
  set sinks [lmap pin $flops {pin_node $pin}]
  lassign [pin_node $gate_pin] - gate_x gate_y
  set top [build_subtree $sinks {} $depth "ctg_[regsub -all {[^A-Za-z0-9]+} [$gate getName] _]" [list $gate_x $gate_y]]
  set top_pin [lindex $top 0]
  $top_pin disconnect
  $top_pin connect $out
  return [list [expr {$depth + 1}] [pin_node $gate_pin]]
}

# Build the tree of one clock
# A buffer at the port drives the trunk. For clk the trunk runs up the channel to the centre of
# the macro field, where each region's top buffer stands, and every region's subtree has the same
# depth. Clock gates enter each region's subtree at the height of their own.
proc build_clock {port_name} {
  set port [$::block findBTerm $port_name]
  set net [$port getNet]
  lassign [net_sinks $net] flops gates
  set gate_nodes [lmap pin $gates {build_gate $pin}]
  set prefix "ct_$port_name"

  # Root buffer at the pin
  set box [$port getBBox]
  set pin_x [expr {double([$box xMin] + [$box xMax]) / 2 / $::dbu}]
  set pin_y [expr {double([$box yMin] + [$box yMax]) / 2 / $::dbu}]
  set root_y [expr {max($pin_y, $::core_y0) + 4.0}]
  set trunk [odb::dbNet_create $::block "${prefix}_trunk"]
  $trunk setSigType CLOCK
  set root [odb::dbInst_create $::block [$::db findMaster sg13g2_buf_8] "${prefix}_root"]
  $root setLocation [expr {round($pin_x * $::dbu)}] [expr {round($root_y * $::dbu)}]
  $root setPlacementStatus PLACED
  [$root findITerm A] connect $net
  [$root findITerm X] connect $trunk
  lappend ::tree_buffers [list $root 99]

  # Regions of the sinks
  set total [expr {[llength $flops] + [llength $gate_nodes]}]
  set by_region {}
  foreach pin $flops {
    set node [pin_node $pin]
    dict lappend by_region [region_of [lindex $node 1] [lindex $node 2]] [list flop $node]
  }
  foreach entry $gate_nodes {
    set node [lindex $entry 1]
    dict lappend by_region [region_of [lindex $node 1] [lindex $node 2]] [list gate $entry]
  }
  if {$total < 64 || [dict size $by_region] == 1} {
    # A small clock: one subtree from the root
    set sinks [lmap pin $flops {pin_node $pin}]
    set depth [levels_for [llength $sinks]]
    foreach entry $gate_nodes { set depth [expr {max($depth, [lindex $entry 0] + 1)}] }
    set top [build_subtree $sinks $gate_nodes $depth $prefix]
    [lindex $top 0] disconnect
    [lindex $top 0] connect $trunk
    puts [format "%s: %d flops, %d gates, one subtree of %d levels" $port_name [llength $flops] [llength $gates] $depth]
    return
  }

  # Depth: every region the same, enough for the largest region and the tallest gate
  set depth 1
  dict for {region entries} $by_region {
    set depth [expr {max($depth, [levels_for [llength $entries]])}]
    foreach entry $entries {
      if {[lindex $entry 0] eq "gate"} { set depth [expr {max($depth, [lindex $entry 1 0] + 1)}] }
    }
  }

  # The trunk ends at the centre of the channel, where each region's top buffer stands
  set branch $trunk

  dict for {region entries} $by_region {
    set sinks {}
    set extra {}
    foreach entry $entries {
      if {[lindex $entry 0] eq "flop"} {
        lappend sinks [lindex $entry 1]
      } else {
        lassign [lindex $entry 1] height node
        lappend extra [list [expr {min($height, $depth - 1)}] $node]
      }
    }
    set top [build_subtree $sinks $extra $depth "${prefix}_$region" [list $::channel_x $::field_mid]]
    [lindex $top 0] disconnect
    [lindex $top 0] connect $branch
    puts [format "%s %s: %d flops, %d gates, %d levels, top at (%.1f, %.1f)" $port_name $region \
      [llength $sinks] [llength $extra] $depth [lindex $top 1] [lindex $top 2]]
  }
}

# Clone each clock gate whose flops lie in more than one region
# Some gates clock registers spread over the whole field (the ingress thresholds, 116 flops from
# x 100 to 2,620 um). One gate there cannot drive a subtree that arrives with the rest, so each
# part between bank stacks gets its own sg13g2_slgcp_1 on the same enable, and every such gate
# moves to the centre of its flops. The east strip's halves count as one part.
proc move_to_centre {inst nodes} {
  lassign [centre_of $nodes] x y
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
}
proc clone_gates {port_name} {
  set net [[$::block findBTerm $port_name] getNet]
  lassign [net_sinks $net] flops gates
  set cloned 0
  set moved_alone 0
  foreach gate_pin $gates {
    set gate [$gate_pin getInst]
    set out [[$gate findITerm GCLK] getNet]
    set parts {}
    foreach pin [$out getITerms] {
      if {![$pin isInputSignal]} continue
      set node [pin_node $pin]
      dict lappend parts [regsub {_(north|south)$} [region_of [lindex $node 1] [lindex $node 2]] {}] $node
    }
    if {[dict size $parts] < 2} {
      # A gate of one part moves to the centre of its flops as well: placement leaves some
      # gates by their enable logic, up to 400 um from their flops (the energy product gates,
      # the report's and three cancellation gates), and their subtrees' long wires made the
      # latest branches of the routed tree
      if {[dict size $parts] == 1} {
        move_to_centre $gate [lindex [dict values $parts] 0]
        incr moved_alone
      }
      continue
    }
    # The largest part keeps the gate
    set largest ""
    dict for {region nodes} $parts {
      if {$largest eq "" || [llength $nodes] > [llength [dict get $parts $largest]]} { set largest $region }
    }
    dict for {region nodes} $parts {
      if {$region eq $largest} {
        move_to_centre $gate $nodes
        continue
      }
      set name "[$gate getName]_$region"
      set clone [odb::dbInst_create $::block [$gate getMaster] $name]
      move_to_centre $clone $nodes
      foreach term {GATE SCE CLK} {
        [$clone findITerm $term] connect [[$gate findITerm $term] getNet]
      }
      set clone_net [odb::dbNet_create $::block "${name}_gclk"]
      $clone_net setSigType CLOCK
      [$clone findITerm GCLK] connect $clone_net
      foreach node $nodes {
        set pin [lindex $node 0]
        $pin disconnect
        $pin connect $clone_net
      }
      incr cloned
      puts [format "Gate %s: %d flops of %s on clone %s" [$gate getName] [llength $nodes] $region $name]
    }
  }
  puts "Clock gates cloned by region: $cloned; gates of one region moved to their flops: $moved_alone"
}

foreach clock_port {clk tref_clk} {
  clone_gates $clock_port
  build_clock $clock_port
}
global_connect

# Size each buffer by its load
# Leaves first, since each level's load holds the inputs of the level below. A buffer takes the
# smallest size whose output slew at the slow corner stays under 0.20 ns at a leaf and 0.15 ns
# above, where few buffers drive long wires and each stage's delay adds to every sink.
set ::sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
proc output_slew {inst} {
  set pin [sta::find_pin "[$inst getName]/X"]
  return [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
}
set levels [lsort -integer -unique [lmap entry $::tree_buffers {lindex $entry 1}]]
foreach level $levels {
  estimate_parasitics -placement
  set changed 0
  foreach entry $::tree_buffers {
    lassign $entry inst inst_level
    if {$inst_level != $level} continue
    foreach size $::sizes {
      replace_cell [get_cells [$inst getName]] $size
      if {[output_slew $inst] <= ($inst_level == 1 ? 0.20 : 0.15)} break
    }
    incr changed
  }
}

# Hang each gate where its flops meet the mean
# A gate's subtree is timed only once it is built and sized, so a gate whose flops miss the free
# flops' mean by more than 60 ps moves to the tree net, within 400 um of one of its pins without
# crossing a bank stack and with room under the fanout limit, whose arrival brings its flops
# nearest the mean.
proc clock_arrival {inst pin_name} {
  return [get_property [sta::find_pin "[$inst getName]/$pin_name"] arrival_max_rise]
}
proc gate_flops_mean {gate} {
  set arrivals {}
  set todo [list [[$gate findITerm GCLK] getNet]]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
        lappend todo [[$inst findITerm X] getNet]
      } else {
        lappend arrivals [clock_arrival $inst CLK]
      }
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
proc crosses_banks {x1 y1 x2 y2} {
  foreach box $::banks {
    lassign $box x0 y0 x1b y1b
    if {min($x1, $x2) < $x1b && max($x1, $x2) > $x0 && min($y1, $y2) < $y0 && max($y1, $y2) > $y1b} { return 1 }
  }
  return 0
}
proc free_mean {{pattern ct_clk_*}} {
  set free {}
  foreach inst [$::block getInsts] {
    if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
    set driver [[[$inst findITerm CLK] getNet] getFirstDriverInst]
    if {$driver ne "NULL" && [string match $pattern [$driver getName]]} { lappend free [clock_arrival $inst CLK] }
  }
  if {![llength $free]} { return "" }
  return [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
}
proc move_gate {clock_pin net} {
  $clock_pin disconnect
  $clock_pin connect $net
  estimate_parasitics -placement
}
proc rehang_gates {} {
  set mean [free_mean]
  # Candidate nets: the clk tree's buffered nets
  set candidates {}
  foreach entry $::tree_buffers {
    set buffer [lindex $entry 0]
    if {![string match ct_clk_* [$buffer getName]]} continue
    set net [[$buffer findITerm X] getNet]
    set points {}
    foreach pin [$net getITerms] { lappend points [lrange [pin_node $pin] 1 2] }
    lappend candidates [list $net $points $buffer]
  }
  set gates {}
  foreach inst [$::block getInsts] {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
    set offset [expr {[gate_flops_mean $inst] - $mean}]
    if {abs($offset) > 0.060} { lappend gates [list [expr {abs($offset)}] $inst] }
  }
  # Try the two best nets for each gate, the farthest from the mean first, and keep a move only
  # if the gate's flops come at least 30 ps nearer the mean
  set moved 0
  foreach entry [lsort -real -decreasing -index 0 $gates] {
    set gate [lindex $entry 1]
    set offset [expr {[gate_flops_mean $gate] - $mean}]
    if {abs($offset) <= 0.060} continue
    set clock_pin [$gate findITerm CLK]
    set old_net [$clock_pin getNet]
    set target [expr {[clock_arrival $gate CLK] - $offset}]
    lassign [pin_node $clock_pin] - gx gy
    set ranked {}
    foreach candidate $candidates {
      lassign $candidate net points buffer
      if {$net eq $old_net || [llength [$net getITerms]] > 8} continue
      set distance 1e9
      foreach point $points {
        lassign $point x y
        if {[crosses_banks $x $y $gx $gy]} continue
        set distance [expr {min($distance, abs($x - $gx) + abs($y - $gy))}]
      }
      if {$distance > 400} continue
      set miss [expr {[clock_arrival $buffer X] + 0.0005 * $distance - $target}]
      lappend ranked [list [expr {abs($miss) + 0.0002 * $distance}] $net $distance]
    }
    set kept 0
    foreach choice [lrange [lsort -real -index 0 $ranked] 0 1] {
      lassign $choice score net distance
      move_gate $clock_pin $net
      set new_offset [expr {[gate_flops_mean $gate] - $mean}]
      if {abs($new_offset) < abs($offset) - 0.030} {
        puts [format "Gate %s: flops %+.3f ns from the mean, now %+.3f on %s (%.0f um)" [$gate getName] $offset $new_offset [$net getName] $distance]
        set kept 1
        incr moved
        break
      }
      move_gate $clock_pin $old_net
    }
    if {!$kept} { puts [format "Gate %s: flops %+.3f ns from the mean, no better net" [$gate getName] $offset] }
  }
  puts [format "Clock gates moved: %d of %d (free flops' mean %.3f ns)" $moved [llength $gates] $mean]
}

# Balance the regions by size
# Each region's free flops should meet the latest region's mean within 50 ps. An early region's
# buffers go one size down, a whole level at a time from its top, which delays it and saves
# power. A step that makes the region late by more than 50 ps is taken back.
proc region_buffers {region level} {
  set found {}
  foreach entry $::tree_buffers {
    lassign $entry inst inst_level
    if {$inst_level == $level && [string match "ct_clk_${region}_l*" [$inst getName]]} { lappend found $inst }
  }
  return $found
}
proc balance_regions {} {
  set means {}
  foreach region {west band_a band_b east_north east_south} {
    set value [free_mean "ct_clk_${region}_l1_*"]
    if {$value ne ""} { dict set means $region $value }
  }
  set target [tcl::mathfunc::max {*}[dict values $means]]
  puts "Region means before balancing: [dict map {region value} $means {format %.3f $value}]"
  dict for {region value} $means {
    set top_level [tcl::mathfunc::max {*}[lmap entry $::tree_buffers {
      expr {[string match "ct_clk_${region}_l*" [[lindex $entry 0] getName]] ? [lindex $entry 1] : 0}}]]
    for {set level $top_level} {$level >= 2 && $value < $target - 0.050} {incr level -1} {
      while {$value < $target - 0.050} {
        set step {}
        foreach inst [region_buffers $region $level] {
          set index [lsearch $::sizes [[$inst getMaster] getName]]
          if {$index > 0} { lappend step [list $inst [lindex $::sizes $index]] }
        }
        if {![llength $step]} break
        foreach change $step {
          lassign $change inst size
          replace_cell [get_cells [$inst getName]] [lindex $::sizes [expr {[lsearch $::sizes $size] - 1}]]
        }
        estimate_parasitics -placement
        set new_value [free_mean "ct_clk_${region}_l1_*"]
        if {$new_value > $target + 0.050} {
          foreach change $step {
            lassign $change inst size
            replace_cell [get_cells [$inst getName]] $size
          }
          estimate_parasitics -placement
          set level 0
          break
        }
        set value $new_value
      }
    }
    puts [format "Region %s: free flops' mean %.3f ns against %.3f" $region $value $target]
  }
}
balance_regions
rehang_gates

# Size each leaf toward the mean
# Within a region the wires above the leaves differ in length, so a leaf whose flops miss the
# mean by more than 60 ps goes one size up when late or one size down when early.
proc balance_leaves {} {
  set mean [free_mean]
  set changed 0
  foreach entry $::tree_buffers {
    lassign $entry inst level
    if {$level != 1 || ![string match ct_clk_* [$inst getName]]} continue
    set arrivals {}
    foreach pin [[[$inst findITerm X] getNet] getITerms] {
      if {[$pin isInputSignal] && [[$pin getMTerm] getName] eq "CLK"} { lappend arrivals [clock_arrival [$pin getInst] CLK] }
    }
    if {![llength $arrivals]} continue
    set offset [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean}]
    set index [lsearch $::sizes [[$inst getMaster] getName]]
    if {$offset > 0.060 && $index < [llength $::sizes] - 1} {
      replace_cell [get_cells [$inst getName]] [lindex $::sizes [expr {$index + 1}]]
      incr changed
    } elseif {$offset < -0.060 && $index > 0} {
      replace_cell [get_cells [$inst getName]] [lindex $::sizes [expr {$index - 1}]]
      incr changed
    }
  }
  estimate_parasitics -placement
  puts [format "Leaves resized toward the mean (%.3f ns): %d" $mean $changed]
}
balance_leaves
balance_leaves
set counts {}
foreach entry $::tree_buffers { dict incr counts [[[lindex $entry 0] getMaster] getName] }
puts "Tree buffers by size: $counts"

# Legalize the tree's buffers
detailed_placement
check_placement
estimate_parasitics -placement

source $::env(POST_CTS_TCL)

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
