# ECO cell count

# Count standard cells: logic, buffers, clock tree, ties, delay cells and antenna diodes. Fill,
# decap and tap cells are left out, because every round places them afresh.
proc counted {master} {
  set type [$master getType]
  if {[$master isBlock] || $type eq "CORE_SPACER" || $type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    return 0
  }
  return [expr {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]}]
}

# Read the name, master and place of every counted cell and macro of a database
proc cells_of {file} {
  if {![file exists $file]} {
    puts "FAIL: $file is missing"
    exit 1
  }
  puts "Reading $file"
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set cells {}
  set macros {}
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set entry [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[$master isBlock]} {
      dict set macros [$inst getName] $entry
    } elseif {[counted $master]} {
      dict set cells [$inst getName] $entry
    }
  }
  odb::dbDatabase_destroy $db
  return [list $cells $macros]
}

# Read the base and each round in order
set files [list $::env(START)]
if {[info exists ::env(ROUNDS)] && [string trim $::env(ROUNDS)] ne ""} {
  lappend files {*}$::env(ROUNDS)
}
if {[lindex $files end] ne $::env(FINAL)} {
  lappend files $::env(FINAL)
}
lassign [cells_of [lindex $files 0]] base base_macros
set base_cells [dict size $base]
if {$base_cells == 0} {
  puts "FAIL: [lindex $files 0] holds no standard cell"
  exit 1
}

# Collect the changes of all rounds
# A cell counts as added if the base lacks it, as resized if its master ever changed, and as moved
# if its place or orientation ever changed. A cell that was resized and moved counts in both, as
# in sign-off's figures, and every cell counts once however many rounds changed it.
set added {}
set resized {}
set moved {}
set removed {}
set macros_changed 0
set previous $base
foreach file [lrange $files 1 end] {
  lassign [cells_of $file] current macros
  set round_changes 0
  dict for {name entry} $current {
    if {![dict exists $previous $name]} {
      incr round_changes
      if {![dict exists $base $name]} { dict set added $name 1 }
      continue
    }
    set old [dict get $previous $name]
    if {$old eq $entry} continue
    incr round_changes
    if {[dict exists $added $name]} continue
    if {[lindex $old 0] ne [lindex $entry 0]} { dict set resized $name 1 }
    if {[lrange $old 1 end] ne [lrange $entry 1 end]} { dict set moved $name 1 }
  }
  dict for {name entry} $previous {
    if {![dict exists $current $name]} {
      incr round_changes
      if {[dict exists $base $name]} { dict set removed $name 1 }
    }
  }
  if {$macros ne $base_macros} { incr macros_changed }
  puts "  [file tail [file dirname [file dirname $file]]]: $round_changes cells changed against the database before it"
  set previous $current
}

# Report and judge the count
set limit [expr {int(0.03 * $base_cells)}]
set total [expr {[dict size $added] + [dict size $resized] + [dict size $moved]}]
set distinct [dict size [dict merge $added $resized $moved]]
puts ""
puts [format "%-34s %8s" "standard cells of the base" $base_cells]
puts [format "%-34s %8d" "added" [dict size $added]]
puts [format "%-34s %8d" "resized" [dict size $resized]]
puts [format "%-34s %8d" "moved" [dict size $moved]]
puts [format "%-34s %8d" "removed (not counted)" [dict size $removed]]
puts [format "%-34s %8d (%.2f%%)" "added, resized and moved" $total [expr {100.0 * $total / $base_cells}]]
puts [format "%-34s %8d" "distinct cells changed" $distinct]
puts [format "%-34s %8d" "limit, 3% of the base" $limit]
set failed 0
if {$macros_changed} {
  puts "FAIL: a macro was added, removed, moved or turned"
  set failed 1
}
if {$total > $limit} {
  puts "FAIL: the ECO changed $total standard cells, more than $limit"
  set failed 1
}
if {$failed} { exit 1 }
puts "PASS: the ECO changed $total standard cells, within $limit"
