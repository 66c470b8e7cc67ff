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
