# Bank clocks before the tree

# Find the clock nets at the ports
set block [ord::get_db_block]
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port ne "NULL" && [$port getNet] ne "NULL"} { lappend clock_nets [[$port getNet] getName] }
  }
}

# Detach the banks' clock pins
# The tree builder would give the banks a macro tree of their own, balanced only coarsely
# against the flops, so post_cts.tcl hangs each pin on the flops' tree instead.
set ::bank_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getName] ni $clock_nets} continue
    lappend ::bank_clock_pins [list [$inst getName] [[$pin getMTerm] getName] [$net getName]]
    $pin disconnect
    puts "Detached [$inst getName]/[[$pin getMTerm] getName] from [$net getName]"
  }
}
puts "Bank clock pins detached: [llength $::bank_clock_pins]"

# Keep cells off the banks' side edges
# The floorplan's halos cover only the edges that face up and down. With no halo at the sides,
# legalization packs tree buffers against a bank, and the global router then finds their pins in
# a routing cell that the bank leaves without Metal4 capacity (GRT-0116). One routing cell of
# 7.2 um on each side avoids that.
set keepout [expr {round(7.2 * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $keepout}] [$box yMin] [$box xMin] [$box yMax]
  odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $keepout}] [$box yMax]
}

