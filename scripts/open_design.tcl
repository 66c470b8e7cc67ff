# Open a database with both corners

set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_512x64_c2_bm_bist

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform/lib/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform/lib/${sram}_fast_1p32V_m55C.lib

if {![file exists $design_file]} {
  puts "FAIL: $design_file is missing"
  exit 1
}
puts "Reading $design_file"
read_db $design_file
set ::env(PLATFORM_DIR) $platform
source [file dirname [info script]]/../flow/layer_rc.tcl
