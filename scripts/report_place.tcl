# Placed timing, functional mode

set results $::env(RESULTS)
set design_file $results/3_place.odb
source [file dirname [info script]]/open_design.tcl

# Time the functional mode at the slow corner, with ideal clocks as placed
read_sdc constraints/foyle_det_func.sdc
estimate_parasitics -placement

puts "Worst setup slack (func, slow): [format %.3f [worst_slack -max -corner slow]] ns"
puts "Total negative setup slack (func, slow): [format %.3f [total_negative_slack -max -corner slow]] ns"
puts "Worst hold slack (func, fast): [format %.3f [worst_slack -min -corner fast]] ns"
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 3

# Count what placement holds
set block [ord::get_db_block]
set counts {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $name]} {
    dict incr counts scan_flops
  } elseif {[string match sg13g2_slgcp* $name]} {
    dict incr counts clock_gates
  } elseif {[string match sg13g2_buf* $name] || [string match sg13g2_dly* $name]} {
    dict incr counts buffers
  } elseif {[[$inst getMaster] isBlock]} {
    dict incr counts macros
  } else {
    dict incr counts logic
  }
}
puts "Instances: $counts"
report_design_area
