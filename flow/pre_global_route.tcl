# Before global routing

# Layer capacities for global routing
# FASTROUTE_TCL's derates (0.65, 0.5 and 0.15) stand for placement. With them, global routing
# of run 04 kept 330 overflow after 25 rounds, all in a few tiles at the map banks' pin edges
# next to the cancellation, where the band's wires to the east strip spill over the banks onto
# Metal5. With 0.5, 0.35 and 0.1, one unit of overflow was left on Metal5 after 30 rounds, at
# the east end of band A. Global routing gets a little more of each layer: the detailed router
# still finds the remaining tracks there, and elsewhere the demand stays far under capacity
# (Metal2 and Metal3 at 39%, Metal4 and Metal5 at 17%).
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-Metal5 0.05
# The planned tree's clock wires take Metal4 and Metal5 only. On Metal3 (1.54 ohm/um against
# 0.63 and 0.68) the branches to the east strip arrived 0.7 ns after band B at global routing.
if {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE) eq "planned"} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
} else {
  set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
}
source [file join [file dirname [info script]] bank_routing.tcl]

# Add antenna diodes at the banks
# The banks' abstracts carry no gate areas, so check_antennas and repair_antennas cannot see
# long wires into them. Every bank input and every gate that a bank output drives gets its own
# sg13g2_antennanp next to the pin.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set ::diode_count 0

# Place a diode on a pin's net, next to the pin
proc add_diode {block master pin} {
  lassign [$pin getAvgXY] found x y
  if {!$found} { lassign [[$pin getInst] getLocation] x y }
  set diode [odb::dbInst_create $block $master "bank_antenna_$::diode_count"]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect [$pin getNet]
  incr ::diode_count
}

# Cover every bank input and every gate behind a bank output
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$pin isInputSignal]} {
      add_diode $block $diode_master $pin
    } elseif {[$pin isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          add_diode $block $diode_master $load
        }
      }
    }
  }
}
puts "Antenna diodes at bank pins: $::diode_count"

# Connect their supplies and legalize
global_connect
detailed_placement
check_placement
