# Scan flops

# Swap every flop for its scan twin ahead of the power grid, because scan_replace
# crashes on this kit once the grid exists
scan_replace

set block [ord::get_db_block]
set plain 0
set scan 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $name]} {
    incr scan
  } elseif {[string match sg13g2_df* $name]} {
    incr plain
  }
}
puts "Scan flops: $scan, plain flops left: $plain"
if {$plain > 0} {
  utl::error FLW 902 "$plain flops have no scan twin."
}
