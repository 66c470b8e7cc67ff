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

# Move a synchronizer's first stage away from the end of a chain, where the scan output
# would expose a metastable flop to the next chain or the port
proc first_stage {entry} {
  return [string match {*u_sync.stage1*} [[lindex $entry 2] getName]]
}
set fixed {}
foreach chain $chains {
  set end [expr {[llength $chain] - 1}]
  for {set index $end} {$index > 0 && [first_stage [lindex $chain $index]]} {incr index -1} {}
  if {$index != $end} {
    set moved [lindex $chain $index]
    set chain [lreplace $chain $index $index]
    set chain [linsert $chain 0 $moved]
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
    $port disconnect
    $port connect $previous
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
