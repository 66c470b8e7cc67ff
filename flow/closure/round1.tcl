# Closure round 1 of the base revision

# Balance the planned tree on the extraction first, so that the repairs see its final skew
if {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE) eq "planned"} {
  source [file join [file dirname [info script]] tree_balance.tcl]
  # Resizing leaves the estimator's state inconsistent for the repairs (EST-0104), so the nets
  # are annotated again as flow/eco.tcl did: each kept its routed wire and its extraction
  estimate_parasitics -placement
  foreach {corner file} {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef} {
    read_spef -corner $corner $::env(ECO_PARASITICS)/$file
  }
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}

# Repair slew and capacitance on the extracted nets
# Nets that cross a stack of banks detour around it, since the banks block Metal1 to Metal4
# and Metal5 runs east to west, so placement's estimate of them is short.
repair_design -slew_margin 20 -cap_margin 20 -verbose

# Repair setup, then hold
repair_timing -setup -setup_margin 0.35 -repair_tns 100 -skip_vt_swap -skip_crit_vt_swap -verbose
repair_timing -hold -hold_margin 0.05 -verbose
