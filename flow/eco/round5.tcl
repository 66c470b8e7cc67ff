# ECO round 5, round 3's read-wire nets routed round the banks

# Round 4 moved round 3's buffer into the east strip, but the incremental global route gave
# eco3_read_wire's first net a guide over the map banks, where the detailed router ran Metal5
# the wrong way between the banks' straps: 18 Metal5 shorts against VDD and VSS in round 4's
# sign-off (the router ended with 80 markers). This round moves the buffer to the strip at the
# height of its driver, so that the first net runs east along band A, and gives global routing no
# Metal5 capacity over the banks for this round, so that no new guide crosses a bank.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer ""
foreach inst [$block getInsts] {
  if {[string match eco3_read_wire* [$inst getName]]} { set buffer $inst }
}
if {$buffer eq ""} { utl::error FLW 965 "ECO round 5: round 3's read-wire buffer is not in the database." }
set driver [$block findInst wire21974]
if {$driver eq "NULL"} { utl::error FLW 966 "ECO round 5: wire21974 is not in the database." }
lassign [$buffer getLocation] x y
lassign [$driver getLocation] dx dy
$buffer setLocation $x $dy
puts [format "%s moved to (%.1f, %.1f)" [$buffer getName] [expr {double($x) / $dbu}] [expr {double($dy) / $dbu}]]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set_global_routing_region_adjustment [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]] -layer Metal5 -adjustment 1.0
}
puts "Global routing: no Metal5 capacity over the banks in this round"
