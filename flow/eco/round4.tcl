# ECO round 4, the bank read wire of round 3 moved to the east strip

# Round 3's buffer on u_map.u_bank0 A_DOUT[39]'s wire to u_map.bank_capture[39] went to the
# middle of the straight line, which lies over the map banks' middle pair: the wire runs from
# band A (wire21974 at y = 1043 um) to band B (wire21973 at y = 627 um) and is routed round the
# banks through the east strip, so the buffer was legalized at the bank edge and its wire still
# carried 489 fF (setup -0.083 ns in round 3's sign-off). The buffer moves into the east strip at
# the height of the middle pair's gap, where each half of the wire runs on its own side.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer ""
foreach inst [$block getInsts] {
  if {[string match eco3_read_wire* [$inst getName]]} { set buffer $inst }
}
if {$buffer eq ""} { utl::error FLW 964 "ECO round 4: round 3's read-wire buffer is not in the database." }
set east 0
set low ""
set high ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set east [expr {max($east, [$box xMax])}]
}
# The middle of the gap between the middle pair, from the map column's banks
set middles {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getBBox] xMax] != $east} continue
  lappend middles [[$inst getBBox] yMin] [[$inst getBBox] yMax]
}
set middles [lsort -integer $middles]
set gap_y [expr {([lindex $middles 3] + [lindex $middles 4]) / 2}]
set x [expr {$east + round(20.0 * $dbu)}]
$buffer setLocation $x $gap_y
puts [format "%s moved to (%.1f, %.1f)" [$buffer getName] [expr {double($x) / $dbu}] [expr {double($gap_y) / $dbu}]]
