# Global routing over the banks
#
# The banks obstruct Metal1 and Metal3 whole, but Metal2 and Metal4 only in strips, with the
# banks' own supply pins in the gaps. The global router counts the gaps as vertical capacity, so
# a net from band A to band B gets a guide straight over a stack of banks, which the detailed
# router cannot follow: in run 08 such nets detoured round the banks after repair had sized them
# for the short guide (u_map.bank_capture[75]: 448 fF on a sg13g2_sdfrbpq_1, setup -1.49 ns), and
# in its closure round they were routed the wrong way on Metal5 over the banks (38 shorts).
# Metal2 and Metal4 get no global-routing capacity over a bank, apart from a strip along its pin
# edge, so that such nets are guided through the channel or the strips, and repair sees their
# real length. Metal5 keeps its capacity: it runs east to west over the banks between the straps.
proc guard_bank_routing {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pin_strip 15.0
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {double([$box xMin]) / $dbu}]
    set x1 [expr {double([$box xMax]) / $dbu}]
    set y0 [expr {double([$box yMin]) / $dbu}]
    set y1 [expr {double([$box yMax]) / $dbu}]
    # The pins lie on the bottom edge in R0 and on the top edge when mirrored about x
    if {[$inst getOrient] eq "R0"} {
      set y0 [expr {$y0 + $pin_strip}]
    } else {
      set y1 [expr {$y1 - $pin_strip}]
    }
    foreach layer {Metal2 Metal4} {
      set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer $layer -adjustment 1.0
    }
    incr count
  }
  if {$count != 8} {
    utl::error FLW 931 "Expected eight banks for the routing guard, found $count."
  }
  puts "Global routing: no Metal2 or Metal4 capacity over $count banks"
}
guard_bank_routing
