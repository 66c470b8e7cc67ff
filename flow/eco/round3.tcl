# ECO round 3, the last two setup misses at 115 MHz, by hand on round 2's extraction

# Round 2's sign-off left two endpoints short at slow (-0.0083 ns in all), on two paths that
# sizing alone did not mend (runs/12_eco.rst):
# - u_map.u_bank0 A_DOUT[39] to u_map.bank_capture[39]: wire21974 (sg13g2_buf_16) drives one
#   buffer over a wire of 494 fF, 0.74 ns of the path. A buffer at its middle halves the wire.
# - u_cand.entry_x[10] to u_cand.entry[84]: _144475_ (sg13g2_a221oi_1, no larger size in the
#   kit) drives 88 fF at 1.75 ns slew, and place18072 (sg13g2_buf_1) drives 92 fF. The first
#   gets a sg13g2_buf_4 beside it, the second becomes a sg13g2_buf_4.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc eco_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 961 "ECO round 3: $name is not in the database." }
  return $inst
}
proc output_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} { return [$pin getNet] }
  }
  utl::error FLW 962 "ECO round 3: [$inst getName] drives no net."
}

# A buffer at the middle of the bank read wire
set driver [eco_inst $block wire21974]
set net [output_net $driver]
set loads {}
foreach pin [$net getITerms] {
  if {[$pin isInputSignal]} { lappend loads $pin }
}
if {[llength $loads] != 1} { utl::error FLW 963 "ECO round 3: [$net getName] has [llength $loads] loads, not 1." }
lassign [$driver getLocation] x0 y0
lassign [[[lindex $loads 0] getInst] getLocation] x1 y1
insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] \
  -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
  -buffer_name eco3_read_wire -net_name eco3_read_wire_net
puts [format "eco3_read_wire at the middle of %s (%.0f um long in x plus y)" [$net getName] \
  [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]]

# A buffer beside the AOI cell, which has no larger size
set gate [eco_inst $block _144475_]
set net [output_net $gate]
lassign [$gate getLocation] x y
insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] \
  -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
  -buffer_name eco3_aoi_drive -net_name eco3_aoi_drive_net
puts "eco3_aoi_drive after _144475_ on [$net getName]"

# A larger buffer
set buffer [eco_inst $block place18072]
replace_cell place18072 sg13g2_buf_4
puts "place18072 resized to sg13g2_buf_4"
