# Foyle-DET timing ECO round

source $::env(SCRIPTS_DIR)/util.tcl
set results $::env(RESULTS_DIR)
set round_script $::env(ECO_ROUND_SCRIPT)
puts "ECO round [file rootname [file tail $round_script]] on $::env(ECO_INPUT)"

# Read both corners and the previous database
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# Read the functional mode at the ECO period
# The tree is built, so the port budgets count from its mean arrival at the registers.
set ::clock_tree_built 1
set ::env(CLK_PERIOD) $::env(ECO_PERIOD)
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Record every cell and the pins of every signal net
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set net_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set pins {}
  foreach pin [$net getITerms] { lappend pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]" }
  dict set net_pins [$net getName] [lsort $pins]
}

# Keep the clock tree out of reach
# Only clock nets and the tree's buffers are held. A dont_touch on a flop, gate or bank would stop the
# resizer from buffering any net that reaches one of its pins (RSZ-3006), and the repairs never
# remove a flop or change a scan connection.
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  lappend held $net
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] && [string match sg13g2_buf* [[[$pin getInst] getMaster] getName]]} {
      lappend held [$pin getInst]
    }
  }
}
foreach object $held { $object setDoNotTouch 1 }
puts "Cells and clock nets held by dont_touch: [llength $held]"

# Free the fill and load the guides
# The router's database callbacks crash (signal 11 in addDirtyNet) on the first pin swap unless
# the guides are loaded before the edits.
remove_fillers
if {![grt::have_routes]} {
  utl::error FLW 953 "$::env(ECO_INPUT) holds no global routing guides."
}

# Annotate sign-off's parasitics of the previous database
# Sign-off extracts its slow corner at maximum and its fast corner at minimum RC, so each flow
# corner takes the file of its own. The resizer estimates the nets that it changes from placement.
estimate_parasitics -placement
foreach {corner file} {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef} {
  set spef $::env(ECO_PARASITICS)/$file
  if {![file exists $spef]} {
    utl::error FLW 951 "Sign-off parasitics $spef are missing."
  }
  read_spef -corner $corner $spef
}
puts "Before the round"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# Apply the round's edits
source $round_script

puts "After the edits (changed nets estimated)"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
foreach object $held { $object setDoNotTouch 0 }

# Find the cells that the round added, resized or moved
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    dict set changed $name $inst
  }
}
puts "Cells added, resized or moved by the edits: [dict size $changed]"

# Legalize only the changed cells
# Every other cell is locked around the legalizer, then set back to its own status, so that only
# new and resized cells move.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set status {}
foreach inst [$block getInsts] {
  if {[dict exists $changed [$inst getName]]} continue
  dict set status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {name placement} $status {
  [$block findInst $name] setPlacementStatus $placement
}
check_placement

# Start incremental global routing from the database's guides
# It starts only after the edits, because with the guides loaded the resizer builds its buffer
# trees from them and stops with RSZ-0074 on the routed database.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-Metal5 0.05
source [file join [file dirname [info script]] bank_routing.tcl]
# The planned tree's clock nets keep to Metal4 and Metal5, as global routing gave them
if {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE) eq "planned"} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
} else {
  set_routing_layers -signal Metal2-Metal5
}
global_route -start_incremental

# Rip up every net whose pins changed or moved
set ripped {}
dict for {name inst} $changed {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set ripped [$net getName] $net }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set pins {}
  foreach pin [$net getITerms] { lappend pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]" }
  set name [$net getName]
  if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne [lsort $pins]} { dict set ripped $name $net }
}
dict for {name net} $ripped {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  grt::add_net_to_route $net
}
puts "Nets to route again: [dict size $ripped]"

# Finish incremental global routing
global_route -end_incremental

# Guide the nets that the incremental pass left without guides
# Closure round 1 of run 11 left 192 new nets of its buffers without a guide, and so without a
# wire, after the incremental pass and after a second one. Each gets guides on Metal1 to Metal3
# over the routing cells that its pins span, as global routing gives a net within a few cells.
# The first closure round of the planned tree also left a net whose guides did not connect its
# pins (DRT-0218, "Guide is not connected to design"). Such a net keeps its guides, and each
# piece that they leave apart is joined to the rest by a small box on the same layers; a box over
# all the pins of a long clock net (1,750 um) made the detailed router fail.
proc pin_points {net} {
  set points {}
  foreach pin [$net getITerms] {
    lassign [$pin getAvgXY] found x y
    if {!$found} { lassign [[$pin getInst] getLocation] x y }
    lappend points [list $x $y]
  }
  foreach port [$net getBTerms] {
    set box [$port getBBox]
    lappend points [list [$box xMin] [$box yMin]]
  }
  return $points
}
proc root_of {parents_name i} {
  upvar $parents_name parent
  while {$parent($i) != $i} { set i $parent($i) }
  return $i
}
# Split a net's guides and pins into the pieces that they form: two guides join where their
# boxes touch on the same or adjacent layers, and a pin joins every guide over it. A pin's centre
# may lie up to a row's height outside the routing cell that global routing gave it, since its
# shape reaches into that cell. Gives a list of pieces, each a list of boxes {x0 y0 x1 y1}.
proc guide_pieces {net} {
  set reach [expr {round(4.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set items {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend items [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getRoutingLevel]]
  }
  set guides [llength $items]
  foreach point [pin_points $net] {
    lassign $point x y
    lappend items [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}] pin]
  }
  set count [llength $items]
  for {set i 0} {$i < $count} {incr i} { set parent($i) $i }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $items $i] ax0 ay0 ax1 ay1 al
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $items $j] bx0 by0 bx1 by1 bl
      if {$al eq "pin" && $bl eq "pin"} continue
      if {$al ne "pin" && $bl ne "pin" && abs($al - $bl) > 1} continue
      if {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
        set parent([root_of parent $i]) [root_of parent $j]
      }
    }
  }
  set pieces {}
  for {set i 0} {$i < $count} {incr i} {
    dict lappend pieces [root_of parent $i] [lrange [lindex $items $i] 0 3]
  }
  return [dict values $pieces]
}
proc unguided_nets {block} {
  set nets {}
  set partial 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[llength [$net getGuides]]} {
      if {[llength [guide_pieces $net]] == 1} continue
      incr partial
    }
    lappend nets $net
  }
  puts "Nets whose guides do not join all their pins after the incremental pass: $partial"
  return $nets
}
set unguided [unguided_nets $block]
puts "Nets without guides, or with guides that do not join their pins, after the incremental pass: [llength $unguided]"
set grid_x [[$block getGCellGrid] getGridX]
set grid_y [[$block getGCellGrid] getGridY]
proc cell_edges {grid low high} {
  set from [lindex $grid 0]
  set to [lindex $grid end]
  foreach edge $grid {
    if {$edge <= $low} { set from $edge }
    if {$edge > $high && $to == [lindex $grid end]} { set to $edge }
  }
  return [list $from $to]
}
# Guide a box of routing cells around the given points on Metal1 to the given routing level
# (Metal3 unless named)
proc add_guides {net xs ys {top 3}} {
  lassign [cell_edges $::grid_x [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]] x0 x1
  lassign [cell_edges $::grid_y [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]] y0 y1
  set rect [odb::Rect]
  $rect init $x0 $y0 $x1 $y1
  for {set level 1} {$level <= $top} {incr level} {
    set layer [[ord::get_db_tech] findRoutingLayer $level]
    odb::dbGuide_create $net $layer $layer $rect 0
  }
  return [expr {($x1 - $x0) + ($y1 - $y0)}]
}
# The highest routing level of a net's guides, at least Metal3 and at most Metal5
proc top_level {net} {
  set top 3
  foreach guide [$net getGuides] { set top [expr {max($top, [[$guide getLayer] getRoutingLevel])}] }
  return [expr {min($top, 5)}]
}

# Cover each pin of every net that this round routes with guides from Metal1 to the net's top
# guide layer over the routing cells within reach of the pin. The closure round of run 20 stopped
# with DRT-0218 ("Guide is not connected to design") on five clock nets of clock-gate subtrees
# (ctg_*_l2_0_out), whose incremental guides keep to Metal4 and Metal5. A stack of guides at each
# pin lets the router reach every pin from the net's guides.
set reach [expr {round(4.0 * [$block getDbUnitsPerMicron])}]
set covered 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2 || ![llength [$net getGuides]]} continue
  set top [top_level $net]
  foreach point [pin_points $net] {
    lassign $point x y
    add_guides $net [list [expr {$x - $reach}] [expr {$x + $reach}]] [list [expr {$y - $reach}] [expr {$y + $reach}]] $top
  }
  incr covered
}
puts "Pins covered from Metal1 to the net's top guide layer: $covered nets"
set unguided [unguided_nets $block]
puts "Nets without guides, or with guides that do not join their pins, after the pin covers: [llength $unguided]"
# A net without guides gets one box over all its pins. A net whose guides fall into pieces keeps
# them, and each piece is joined to the first by a box over the nearest two boxes between them.
set widest 0
set widest_net ""
foreach net $unguided {
  set span 0
  if {![llength [$net getGuides]]} {
    set xs {}
    set ys {}
    foreach point [pin_points $net] {
      lassign $point x y
      lappend xs $x
      lappend ys $y
    }
    set span [add_guides $net $xs $ys]
  } else {
    set pieces [guide_pieces $net]
    set main [lindex $pieces 0]
    foreach piece [lrange $pieces 1 end] {
      set best ""
      foreach a $main {
        lassign $a ax0 ay0 ax1 ay1
        foreach b $piece {
          lassign $b bx0 by0 bx1 by1
          set gap [expr {max(0, $bx0 - $ax1, $ax0 - $bx1) + max(0, $by0 - $ay1, $ay0 - $by1)}]
          if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap [expr {($ax0 + $ax1) / 2}] [expr {($ay0 + $ay1) / 2}] \
              [expr {($bx0 + $bx1) / 2}] [expr {($by0 + $by1) / 2}]]
          }
        }
      }
      lassign $best gap ax ay bx by
      set span [expr {max($span, [add_guides $net [list $ax $bx] [list $ay $by] [top_level $net]])}]
      set main [concat $main $piece]
    }
  }
  if {$span > $widest} {
    set widest $span
    set widest_net [$net getName]
  }
}
puts [format "Guides added for %d nets, spanning at most %.1f um (x plus y, net %s)" [llength $unguided] \
  [expr {double($widest) / [$block getDbUnitsPerMicron]}] $widest_net]

# Route, then repair antennas with up to three more passes
set route_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt]
detailed_route {*}$route_args
for {set pass 1} {$pass <= $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {incr pass} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# No round may leave a marker of the detailed router
set markers 0
if {[file exists $::env(REPORTS_DIR)/eco_route_drc.rpt]} {
  set report [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
# but a round that flow/eco.mk names in ECO_MARKER_ROUNDS, whose marked nets a later round reroutes
if {$markers && [info exists ::env(ECO_ALLOW_MARKERS)] && $::env(ECO_ALLOW_MARKERS) == 1} {
  utl::warn FLW 955 "The round's detailed route left $markers markers ($::env(REPORTS_DIR)/eco_route_drc.rpt); a later round reroutes their nets."
} elseif {$markers} {
  utl::error FLW 954 "The round's detailed route left $markers markers ($::env(REPORTS_DIR)/eco_route_drc.rpt)."
}

# Fill and connect supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed -verbose]} {
  write_db $results/6_1_fill-failed.odb
  utl::error FLW 952 "The round left unrouted nets (listed above; database written as 6_1_fill-failed.odb)."
}

# Write the database for the final report and GDS
write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc
file copy -force $results/6_1_fill.sdc $results/6_final.sdc
