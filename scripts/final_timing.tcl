# Routed timing by corner

set results $::env(RESULTS)
set design_file [expr {[info exists ::env(DESIGN_FILE)] ? $::env(DESIGN_FILE) : "$results/6_final.odb"}]
source [file dirname [info script]]/open_design.tcl

# Extract as sign-off does
# Sign-off extracts with the kit's nominal rules and its own via resistance, then scales the
# capacitance by 1.12 for the slow corner and by 0.88 for the fast one.
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
dict for {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
file mkdir $results/parasitics
set slow_spef $results/parasitics/slow_1p08V_125C.spef
set fast_spef $results/parasitics/fast_1p32V_m40C.spef
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $slow_spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $fast_spef
read_spef -corner slow $slow_spef
read_spef -corner fast $fast_spef

# Time the functional mode with the built tree
set ::clock_tree_built 1
read_sdc constraints/foyle_det_func.sdc
set_propagated_clock [all_clocks]

puts "Worst setup slack (func, slow): [format %.3f [worst_slack -max -corner slow]] ns"
puts "Total negative setup slack (func, slow): [format %.3f [total_negative_slack -max -corner slow]] ns"
puts "Worst hold slack (func, fast): [format %.3f [worst_slack -min -corner fast]] ns"
puts "Total negative hold slack (func, fast): [format %.3f [total_negative_slack -min -corner fast]] ns"
puts "Slew violations: [sta::max_slew_violation_count]"
puts "Capacitance violations: [sta::max_capacitance_violation_count]"
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 3
report_checks -path_delay min -corner fast -group_path_count 10 -format end
