# Balance the planned clock tree on the routed extraction
#
# The tree step balances its regions and leaves on placement estimates, which do not predict
# the routed order of the regions (run 17: the west strip 0.22 ns ahead of the east strip's
# south half, gated branches up to 0.37 ns behind the mean). Here every buffer of the tree is
# sized again on sign-off's extraction, from the top down: a buffer whose registers arrive,
# on average, more than a tolerance off the target takes the size that brings them nearest to
# it, and a size is allowed only if every clock pin that it or its driver drives keeps its slew
# at the slow corner under the bound. Only sizes change, so each net keeps its routed wire and
# the extraction stays valid for the timing of the change; the round then legalizes the resized
# buffers and routes their nets again.
#
# Sourced by a closure round on the planned tree, with the slow corner's parasitics read and the
# tree held by dont_touch.

set tb_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# Slew bound at the slow corner: sign-off bounds clock pins at 150 ps at typical, which the
# routed tree of run 17 reads about 0.7 times its slow slew
set tb_slew_limit 0.200
set tb_block [ord::get_db_block]

# Late rising arrival of a clock pin at the slow corner, in ns
proc tb_pin_arrival {name} {
  return [get_property [sta::find_pin $name] arrival_max_rise]
}

# Worst slew at the slow corner over some pins
proc tb_worst_slew {names} {
  set worst 0.0
  foreach name $names {
    set pin [sta::find_pin $name]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

# The load pins of a net, by name
proc tb_loads {net} {
  set names {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} { lappend names "[[$pin getInst] getName]/[[$pin getMTerm] getName]" }
  }
  return $names
}

# Find the tree: buffers and clock gates driving clock nets, and each one's registers below
# A register is a flip-flop's clock pin; banks are left out of the target but follow their leaf.
proc tb_is_buffer {inst} { return [string match sg13g2_buf_* [[$inst getMaster] getName]] }
proc tb_is_gate {inst} { return [string match sg13g2_slgcp* [[$inst getMaster] getName]] }
proc tb_output {inst} {
  return [$inst findITerm [expr {[tb_is_gate $inst] ? "GCLK" : "X"}]]
}
proc tb_registers_below {inst} {
  set found {}
  set todo [list [[tb_output $inst] getNet]]
  while {[llength $todo]} {
    set net [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set load [$pin getInst]
      if {[tb_is_buffer $load] || [tb_is_gate $load]} {
        if {[[$pin getMTerm] getName] in {A CLK}} { lappend todo [[tb_output $load] getNet] }
      } elseif {[string match sg13g2_*df* [[$load getMaster] getName]]} {
        lappend found "[$load getName]/[[$pin getMTerm] getName]"
      }
    }
  }
  return $found
}

# The clk tree's buffers, from the port down
set tb_port_net [[$tb_block findBTerm clk] getNet]
set tb_nodes {}
set tb_todo [list $tb_port_net]
while {[llength $tb_todo]} {
  set net [lindex $tb_todo 0]
  set tb_todo [lrange $tb_todo 1 end]
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set load [$pin getInst]
    if {[tb_is_buffer $load] || ([tb_is_gate $load] && [[$pin getMTerm] getName] eq "CLK")} {
      lappend tb_nodes $load
      lappend tb_todo [[tb_output $load] getNet]
    }
  }
}
set tb_below {}
set tb_all {}
foreach inst $tb_nodes {
  set registers [tb_registers_below $inst]
  dict set tb_below [$inst getName] $registers
  if {[llength $registers] > [llength $tb_all]} { set tb_all $registers }
}

proc tb_summary {names} {
  set values [lmap name $names {tb_pin_arrival $name}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $low $mean $high]
}
proc tb_mean {names} {
  set sum 0.0
  foreach name $names { set sum [expr {$sum + [tb_pin_arrival $name]}] }
  return [expr {$sum / [llength $names]}]
}

lassign [tb_summary $tb_all] low mean high
puts [format "Tree balance: %d buffers and gates over %d registers; before: min %.3f, mean %.3f, max %.3f, skew %.3f ns, worst clock slew %.3f ns" \
  [llength $tb_nodes] [llength $tb_all] $low $mean $high [expr {$high - $low}] [tb_worst_slew $tb_all]]

# Target: the midpoint of the spread's central part
# The earliest and latest 1% are left out, so that a few outliers do not set it.
set tb_values [lsort -real [lmap name $tb_all {tb_pin_arrival $name}]]
set tb_count [llength $tb_values]
set tb_target [expr {([lindex $tb_values [expr {int($tb_count * 0.01)}]] + [lindex $tb_values [expr {int($tb_count * 0.99)}]]) / 2.0}]
if {[info exists ::env(TREE_TARGET)]} { set tb_target $::env(TREE_TARGET) }
puts [format "Tree balance target: %.3f ns" $tb_target]
set tb_changed {}

# Size one buffer toward the target
# Each size is timed with the incremental timer; the slew bound holds at the buffer's own loads
# and at its driver's, whose load the buffer's input changes.
proc tb_size {inst tolerance} {
  set name [$inst getName]
  set registers [dict get $::tb_below $name]
  if {![llength $registers]} { return 0 }
  set offset [expr {[tb_mean $registers] - $::tb_target}]
  if {abs($offset) <= $tolerance} { return 0 }
  set original [[$inst getMaster] getName]
  set watched [tb_loads [[tb_output $inst] getNet]]
  set driver_net [[$inst findITerm A] getNet]
  set watched [concat $watched [tb_loads $driver_net]]
  set best $original
  set best_score [expr {abs($offset)}]
  # A wire of the upper levels may hold its loads over the bound at any size: there a size may
  # not make the worst slew worse
  set slew_bound [expr {max($::tb_slew_limit, [tb_worst_slew $watched])}]
  $inst setDoNotTouch 0
  foreach size $::tb_sizes {
    if {$size eq $original} continue
    replace_cell [get_cells $name] $size
    set score [expr {abs([tb_mean $registers] - $::tb_target)}]
    if {[tb_worst_slew $watched] <= $slew_bound && $score < $best_score - 0.005} {
      set best $size
      set best_score $score
    }
  }
  replace_cell [get_cells $name] $best
  $inst setDoNotTouch 1
  return [expr {$best ne $original}]
}

# Bring every clock pin of a leaf under the slew bound first
# A leaf over the bound takes the smallest larger size that meets it, if its driver's loads
# stay within their own bound; the balancing below then never makes a pin's slew worse.
proc tb_fix_slew {inst} {
  set name [$inst getName]
  set loads [tb_loads [[tb_output $inst] getNet]]
  if {[tb_worst_slew $loads] <= $::tb_slew_limit} { return 0 }
  set driver_loads [tb_loads [[$inst findITerm A] getNet]]
  set driver_bound [expr {max($::tb_slew_limit, [tb_worst_slew $driver_loads])}]
  set original [[$inst getMaster] getName]
  $inst setDoNotTouch 0
  set chosen $original
  foreach size [lrange $::tb_sizes [expr {[lsearch $::tb_sizes $original] + 1}] end] {
    replace_cell [get_cells $name] $size
    if {[tb_worst_slew $loads] <= $::tb_slew_limit && [tb_worst_slew $driver_loads] <= $driver_bound} {
      set chosen $size
      break
    }
  }
  replace_cell [get_cells $name] $chosen
  $inst setDoNotTouch 1
  return [expr {$chosen ne $original}]
}
set count 0
foreach inst $tb_nodes {
  if {![tb_is_buffer $inst]} continue
  set drives_registers 0
  foreach pin [[[tb_output $inst] getNet] getITerms] {
    if {[$pin isInputSignal] && [string match sg13g2_*df* [[[$pin getInst] getMaster] getName]]} { set drives_registers 1 }
  }
  if {$drives_registers && [tb_fix_slew $inst]} {
    incr count
    dict set tb_changed [$inst getName] 1
  }
}
lassign [tb_summary $tb_all] low mean high
puts [format "Tree balance, slew: %d leaves resized; min %.3f, mean %.3f, max %.3f, skew %.3f ns, worst clock slew %.3f ns" \
  $count $low $mean $high [expr {$high - $low}] [tb_worst_slew $tb_all]]

# From the top down, twice
set tb_order [lsort -integer -decreasing -index 1 [lmap inst $tb_nodes {
  list $inst [llength [dict get $tb_below [$inst getName]]]}]]
foreach pass {1 2} {
  set count 0
  foreach entry $tb_order {
    lassign $entry inst registers
    if {![tb_is_buffer $inst] || $registers == [llength $tb_all]} continue
    set tolerance [expr {$registers > 8 ? 0.030 : 0.020}]
    if {[tb_size $inst $tolerance]} {
      incr count
      dict set tb_changed [$inst getName] 1
    }
  }
  lassign [tb_summary $tb_all] low mean high
  puts [format "Tree balance pass %d: %d buffers resized; min %.3f, mean %.3f, max %.3f, skew %.3f ns, worst clock slew %.3f ns" \
    $pass $count $low $mean $high [expr {$high - $low}] [tb_worst_slew $tb_all]]
}
set tb_counts {}
foreach inst $tb_nodes { dict incr tb_counts [[$inst getMaster] getName] }
puts "Tree balance: [dict size $tb_changed] buffers resized in all; tree cells by type: $tb_counts"

# List the clock pins still over the slew bound, with their drivers
set tb_slow_pins {}
set tb_slow_registers 0
foreach inst $tb_nodes {
  foreach name [tb_loads [[tb_output $inst] getNet]] {
    set slew [tb_worst_slew [list $name]]
    if {$slew <= $tb_slew_limit} continue
    lappend tb_slow_pins [list $name $slew [$inst getName] [[$inst getMaster] getName]]
    if {[lsearch -exact $tb_all $name] >= 0} { incr tb_slow_registers }
  }
}
puts "Tree balance: [llength $tb_slow_pins] clock pins over [format %.3f $tb_slew_limit] ns of slew at the slow corner, $tb_slow_registers of them at registers"
foreach entry [lrange [lsort -real -decreasing -index 1 $tb_slow_pins] 0 9] {
  lassign $entry name slew driver master
  puts [format "  %-60s %.3f ns from %s (%s)" $name $slew $driver $master]
}
