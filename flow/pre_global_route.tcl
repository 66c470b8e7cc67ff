# Before global routing

# Set the layer capacities again, because only the floorplan step reads FASTROUTE_TCL
source [file join [file dirname [info script]] fastroute.tcl]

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
