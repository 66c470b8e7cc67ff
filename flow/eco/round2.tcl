# ECO round 2, data wires round a bank stack, found by path
# Outside the build: the present base meets 115 MHz after round 1 (run 20). It runs at commit
# 254d024 (ECO_ROUNDS := 1 2 in flow/eco.mk), on the base of run 18.

# Round 1's sign-off left one endpoint short at slow on the planned tree's base (run 18,
# -0.0136 ns): u_map.u_bank0.u_macro/A_DOUT[33] to u_map.bank_capture[33], whose last net runs
# from a sg13g2_buf_16 above the map column's middle bank pair (band A) to the capture flop
# below it (band B). The banks block Metal1 to Metal4 and Metal5 runs east to west, so the wire
# goes round the stack through the east strip and carries 468 fF, which no size repairs. Release
# 1.0 met the same net and mended it, after two trials, with a buffer in the strip at the
# driver's height and no Metal5 capacity over the banks for the round (its rounds 3 to 5).
#
# This round finds such nets from the failing paths themselves, not by instance name: every
# endpoint with negative setup slack on the previous round's extraction whose data pin's net has
# one load across a bank stack from its driver gets a sg13g2_buf_16 beside the stack's nearer
# side, halfway between the driver's and the load's height, so that each part of the detour
# carries about half the wire. Run 18 tried two other places first: one buffer at the driver's
# height left 375 fF on the second part and the endpoint at -0.0737 ns, and two buffers, at the
# driver's and at the load's height, left the detailed router unable to finish (43 GB, then a
# stall while reading the guides).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend banks [$inst getBBox] }
}

# Give the bank whose box the line between two points crosses from south to north, or ""
proc crossed_bank {banks x1 y1 x2 y2} {
  foreach box $banks {
    if {min($x1, $x2) < [$box xMax] && max($x1, $x2) > [$box xMin] && \
        min($y1, $y2) < [$box yMin] && max($y1, $y2) > [$box yMax]} { return $box }
  }
  return ""
}

set paths [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 100 \
  -endpoint_path_count 1 -sort_by_slack]
puts "Endpoints with negative setup slack: [llength $paths]"
set inserted 0
foreach path $paths {
  set end_pin [get_property $path endpoint]
  puts [format "  %s to %s: %.4f ns" [get_full_name [get_property $path startpoint]] [get_full_name $end_pin] \
    [get_property $path slack]]
  set load [sta::sta_to_db_pin $end_pin]
  if {$load eq "NULL"} continue
  set net [$load getNet]
  set loads {}
  set driver ""
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} { lappend loads $pin }
    if {[$pin isOutputSignal]} { set driver $pin }
  }
  if {$driver eq "" || [llength $loads] != 1} continue
  lassign [[$driver getInst] getLocation] dx dy
  lassign [[$load getInst] getLocation] lx ly
  set box [crossed_bank $banks $dx $dy $lx $ly]
  if {$box eq ""} continue
  # The stack's nearer side, 20 um into the strip or the channel
  set margin [expr {round(20.0 * $dbu)}]
  if {abs($dx - [$box xMax]) <= abs($dx - [$box xMin])} {
    set x [expr {[$box xMax] + $margin}]
  } else {
    set x [expr {[$box xMin] - $margin}]
  }
  # One buffer beside the stack halfway between the driver's and the load's height, so that
  # the two parts of the detour carry about equal wire
  set name "eco2_detour_$inserted"
  set y [expr {($dy + $ly) / 2}]
  insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name $name -net_name ${name}_net
  puts [format "    %s at (%.1f, %.1f) on %s, from %s to %s" $name [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] [$net getName] [[$driver getInst] getName] [[$load getInst] getName]]
  incr inserted
}
puts "Buffers beside a bank stack: $inserted"

# No new guide may cross a bank on Metal5, where the router ran the wrong way between the banks'
# straps in release 1.0's round 4 (18 shorts)
foreach box $banks {
  set_global_routing_region_adjustment [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]] -layer Metal5 -adjustment 1.0
}
puts "Global routing: no Metal5 capacity over the banks in this round"
