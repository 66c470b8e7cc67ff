# Scan chains, stitched by placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sort the scan flops by clock domain
set domain {}
foreach clock {clk tref_clk} {
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if { ![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    if {[dict exists $domain [$inst getName]]} {
      utl::error FLW 911 "[$inst getName] is clocked by both clocks."
    }
    dict set domain [$inst getName] $clock
  }
}
set flops {clk {} tref_clk {}}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  if {![dict exists $domain [$inst getName]]} {
    utl::error FLW 912 "[$inst getName] has no clock."
  }
  lassign [$inst getLocation] x y
  dict lappend flops [dict get $domain [$inst getName]] [list $x $y $inst]
}

# Order flops in columns, up one and down the next, so that each link is short
proc serpentine {entries columns} {
  set entries [lsort -integer -index 0 $entries]
  set per_column [expr {int(ceil(double([llength $entries]) / $columns))}]
  set ordered {}
  for {set column 0} {$column < $columns} {incr column} {
    set slice [lrange $entries [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
    if {$column % 2} {
      lappend ordered {*}[lsort -integer -decreasing -index 1 $slice]
    } else {
      lappend ordered {*}[lsort -integer -increasing -index 1 $slice]
    }
  }
  return $ordered
}

# Split the clk domain into eight chains from west to east, and keep the tref_clk domain whole
set core_flops [lsort -integer -index 0 [dict get $flops clk]]
set chain_count 8
set chains {}
set total [llength $core_flops]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  lappend chains [serpentine [lrange $core_flops $first $last] 24]
}
lappend chains [serpentine [dict get $flops tref_clk] 2]

# End each chain on a flop that its reset clears, and never on a synchronizer's first stage.
# The scan output then reads a known value once reset has acted, and no metastable flop drives
# the next chain or the port. The last such flop of the chain moves to its end.
#
# A domain's reset net is the net of most loads within five cells of its reset synchronizer's
# output (the synchronizer, the inverter, the test-mode bypass and placement's buffers come
# before it), counting the loads behind its buffers, and it is taken with those buffers. A flop that
# the reset clears has a D pin driven by a gate that reads that net; other synchronous clears,
# which synthesis marks alike, are left out.
proc tree_loads {net} {
  set count 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    set out [$inst findITerm X]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && $out ne "NULL" && [$out getNet] ne "NULL"} {
      incr count [tree_loads [$out getNet]]
    } else {
      incr count
    }
  }
  return $count
}
proc reset_net {pattern} {
  set frontier {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [$inst findITerm Q] ne "NULL"} {
      lappend frontier [[$inst findITerm Q] getNet]
    }
  }
  if {[llength $frontier] == 0} { utl::error FLW 914 "No reset synchronizer matches $pattern." }
  set best ""
  set best_loads 0
  for {set depth 0} {$depth < 5} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || [$inst findITerm CLK] ne "NULL"} continue
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          set out_net [$output getNet]
          set loads [tree_loads $out_net]
          if {$loads > $best_loads} { set best $out_net; set best_loads $loads }
          lappend next $out_net
        }
      }
    }
    set frontier $next
  }
  if {$best_loads < 10} { utl::error FLW 915 "No reset net found behind $pattern." }
  # Take in the buffers that synthesis put on it
  set nets [list $best]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach load [[lindex $nets $index] getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set out_net [[$inst findITerm X] getNet]
      if {$out_net ne "NULL" && $out_net ni $nets} { lappend nets $out_net }
    }
  }
  puts "Reset net behind $pattern: [$best getName], $best_loads loads, [llength $nets] nets with its buffers"
  return $nets
}
set ::reset_nets [concat [reset_net {u_reset_sync.u_sync.sync_out*}] [reset_net {u_timebase.u_reset_sync.u_sync.sync_out*}]]

proc good_end {entry} {
  set inst [lindex $entry 2]
  if {[string match {*u_sync.stage1*} [$inst getName]]} { return 0 }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} continue
    foreach input [[$pin getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] in $::reset_nets} { return 1 }
    }
  }
  return 0
}
# A chain whose region holds no such flop (in run 07, chains 4 and 5, whose flops lie between
# and around the banks) trades its last flop for the nearest one of the same clock in another
# chain that has one to spare, so that every chain keeps its length.
proc good_count {chain} {
  set count 0
  foreach entry $chain { if {[good_end $entry]} { incr count } }
  return $count
}
proc borrow_end {chain_index} {
  set chain [lindex $::scan_chains $chain_index]
  set last [lindex $chain end]
  set clock [dict get $::scan_domain [[lindex $last 2] getName]]
  set best ""
  set best_distance 0
  for {set other 0} {$other < [llength $::scan_chains]} {incr other} {
    if {$other == $chain_index} continue
    set donor [lindex $::scan_chains $other]
    if {[dict get $::scan_domain [[lindex $donor 0 2] getName]] ne $clock || [good_count $donor] < 2} continue
    for {set index 0} {$index < [llength $donor] - 1} {incr index} {
      set entry [lindex $donor $index]
      if {![good_end $entry]} continue
      set distance [expr {abs([lindex $entry 0] - [lindex $last 0]) + abs([lindex $entry 1] - [lindex $last 1])}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $other $index]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 913 "Scan chain $chain_index has no flop that its reset clears, and no other chain can spare one."
  }
  lassign $best other index
  set donor [lindex $::scan_chains $other]
  set entry [lindex $donor $index]
  lset ::scan_chains $other [lreplace $donor $index $index $last]
  lset ::scan_chains $chain_index [lreplace $chain end end $entry]
  puts "Chain $chain_index borrowed [[lindex $entry 2] getName] from chain $other\
    ([format %.0f [expr {double($best_distance) / $::scan_dbu}]] um from its last flop)"
}
# The hook runs inside a procedure: the chains go through globals
set ::scan_chains $chains
set ::scan_domain $domain
set ::scan_dbu $dbu
for {set chain_index 0} {$chain_index < [llength $chains]} {incr chain_index} {
  if {[good_count [lindex $::scan_chains $chain_index]] == 0} { borrow_end $chain_index }
}
set chains $::scan_chains

set fixed {}
foreach chain $chains {
  set end [expr {[llength $chain] - 1}]
  for {set index $end} {$index >= 0 && ![good_end [lindex $chain $index]]} {incr index -1} {}
  if {$index < 0} {
    utl::error FLW 913 "A scan chain has no flop that its reset clears."
  }
  if {$index != $end} {
    set moved [lindex $chain $index]
    set chain [lreplace $chain $index $index]
    lappend chain $moved
    puts "Chain end moved: [[lindex $moved 2] getName], [expr {$end - $index}] places from the end"
  }
  lappend fixed $chain
}
set chains $fixed

# Follow a port through the buffer that buffer_ports placed next to it
proc port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  return $net
}

# Drive every scan enable from scan_en
set enable [port_net scan_en]
foreach domain_flops [dict values $flops] {
  foreach entry $domain_flops {
    set pin [[lindex $entry 2] findITerm SCE]
    if {[$pin getNet] ne "NULL"} { $pin disconnect }
    $pin connect $enable
  }
}

# Link each chain from its scan input to its scan output
# A scan output without a port buffer gets the master that buffers the other scan outputs.
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set port_buffer_master sg13g2_buf_4
foreach index [lsort -integer [lmap name [lmap port [$block getBTerms] {$port getName}] {
    if {![regexp {^scan_out\[(\d+)\]$} $name -> i]} continue; set i}]] {
  foreach pin [[[$block findBTerm "scan_out\[$index\]"] getNet] getITerms] {
    if {[$pin isOutputSignal] && [string match sg13g2_buf* [[[$pin getInst] getMaster] getName]]} {
      set port_buffer_master [[[$pin getInst] getMaster] getName]
    }
  }
}
puts "Scan output port buffers: $port_buffer_master"
set record [open $::env(SCAN_CHAINS_FILE) w]
set index 0
foreach chain $chains {
  set clock [expr {$index < $chain_count ? "clk" : "tref_clk"}]
  set previous [port_net "scan_in\[$index\]"]
  set position 0
  foreach entry $chain {
    set inst [lindex $entry 2]
    set data [$inst findITerm SCD]
    if {[$data getNet] ne "NULL"} { $data disconnect }
    $data connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_${index}_$position"]
      $output connect $previous
    }
    puts $record "$index $clock $position [$inst getName]"
    incr position
  }

  # Replace the tie on the scan output with the chain's last flop
  set port [$block findBTerm "scan_out\[$index\]"]
  set net [$port getNet]
  set driver ""
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { set driver $pin }
  }
  set driver_inst [$driver getInst]
  if {[string match sg13g2_buf* [[$driver_inst getMaster] getName]]} {
    set input [$driver_inst findITerm A]
    $input disconnect
    $input connect $previous
  } else {
    # The port had no buffer of its own (buffer_ports met a tie): give it one, so that the chain's
    # last flop drives neither the port's load nor its wire (run 08: five scan_out ports unbuffered)
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer_master] "scan_out_buffer_$index"]
    set port_net [odb::dbNet_create $block "scan_out_port_$index"]
    $port disconnect
    $port connect $port_net
    [$buffer findITerm X] connect $port_net
    [$buffer findITerm A] connect $previous
    set port_box [$port getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - 20 * $dbu, [$port_box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - 20 * $dbu, [$port_box yMin]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "Port buffer [$buffer getName] ($port_buffer_master) added on scan_out\[$index\]"
  }
  puts "Chain $index ($clock): [llength $chain] flops"
  incr index
}
close $record

# Remove the ties that drove the scan outputs
set dead {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  foreach pin [$inst getITerms] {
    if {![$pin isOutputSignal]} continue
    set net [$pin getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      lappend dead $inst $net
    }
  }
}
foreach {inst net} $dead {
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} { odb::dbNet_destroy $net }
}
puts "Removed [expr {[llength $dead] / 2}] unused tie cells"

# Connect the supplies of the port buffers that global placement added
global_connect
