# After global routing: repair what the antenna repair's reroutes broke
#
# The stock step repairs slew, capacitance and timing on the global routes, and only then inserts
# antenna diodes and routes their nets again. In run 10 those reroutes took nets between band A
# and band B round the map banks through the east strip: u_map.bank_capture[75] went from a
# repaired net to 0.61 pF on a sg13g2_sdfrbpq_1 (setup -1.93 ns in the final report), and one
# inverter drove 0.63 pF the same way. Repair once more on the final guides, route the changed
# nets, and check the antennas again.
puts "After antenna repair:"
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
puts "Slew violations: [sta::max_slew_violation_count], capacitance violations: [sta::max_capacitance_violation_count]"

global_route -start_incremental
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_antenna_repair.rpt
check_placement

# Antennas of the rerouted nets
repair_antennas -iterations 3
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_final.log

puts "After the repair of the rerouted nets:"
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
puts "Slew violations: [sta::max_slew_violation_count], capacitance violations: [sta::max_capacitance_violation_count]"
