# Foyle-DET flow constraints

source /opt/signoff/sdc.tcl

if {[info exists ::env(CLK_PERIOD)]} {
  set clk_period $::env(CLK_PERIOD)
} else {
  set clk_period 9.090
}
set tref_period 61.035

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.273 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Time reference clock
create_clock -name tref_clk -period $tref_period [get_ports tref_clk]
set_clock_uncertainty -setup 1.831 [get_clocks tref_clk]
set_clock_uncertainty -hold 0.05 [get_clocks tref_clk]

# Test mode
# test_mode is static in both sign-off modes (0 in func, 1 in shift) and only bypasses the reset
# synchronizers, so the flow holds its functional value and repair spends nothing on it.
# scan_en stays free, so that the shift paths get hold repair.
set_case_analysis 0 [get_ports test_mode]

# Gray count and running flag into the clk domain
# The count changes one bit per tref_clk edge and each bit has its own two-flop synchronizer,
# so the path needs only a bound of one clk period on its skew and no hold check. The running
# flag (bit 24 of the same synchronizer) changes with the count only on entering and leaving
# reset, where the clk domain restarts the timestamp on any mix of old and new bits.
set gray_capture [get_pins u_time_sync.u_sync.stage1*/D]
set_max_delay -ignore_clock_latency -from [get_clocks tref_clk] -to $gray_capture $clk_period
# Hold is meaningless between asynchronous clocks, see the bound above.
set_false_path -hold -from [get_clocks tref_clk] -to $gray_capture

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set clock_ports [get_ports {clk tref_clk}]
set data_inputs [get_ports {in_valid in_config in_first in_data[*] rst_n tref_rst_n scan_en test_mode scan_in[*]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $data_inputs
set_load 0.020 [all_outputs]

# Sign-off's fanout limit for the kit, on clocks too
set_max_fanout 8 [current_design]

# West edge, symbols and configuration
set clk_outside [at_mean_arrival clk]
set west_inputs [get_ports {in_valid in_config in_first in_data[*]}]
set_input_delay {*}$clk_outside -max [expr {0.40 * $clk_period}] $west_inputs
set_input_delay {*}$clk_outside -min 0.0 $west_inputs

# East edge, reports and status
set east_outputs [get_ports {out_valid out_status out_data[*]}]
set_output_delay {*}$clk_outside -max [expr {0.45 * $clk_period}] $east_outputs
set_output_delay {*}$clk_outside -min 0.0 $east_outputs

# South edge, clk domain, with scan_en left free so that shift paths are repaired too
set south_inputs [get_ports {rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set south_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$clk_outside -max [expr {0.40 * $clk_period}] $south_inputs
set_input_delay {*}$clk_outside -min 0.0 $south_inputs
set_output_delay {*}$clk_outside -max [expr {0.45 * $clk_period}] $south_outputs
set_output_delay {*}$clk_outside -min 0.0 $south_outputs

# Scan enable into the tref_clk domain
# scan_en is static in every mode that sign-off times, and its clk-based budget has no meaning at
# tref_clk registers, so the flow leaves these few paths untimed.
set_false_path -from [get_ports scan_en] -to [get_clocks tref_clk]

# South edge, tref_clk domain
set tref_outside [at_mean_arrival tref_clk]
set tref_inputs [get_ports {tref_rst_n scan_in[8]}]
set_input_delay {*}$tref_outside -max [expr {0.40 * $tref_period}] $tref_inputs
set_input_delay {*}$tref_outside -min 0.0 $tref_inputs
set_output_delay {*}$tref_outside -max [expr {0.45 * $tref_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$tref_outside -min 0.0 [get_ports {scan_out[8]}]
