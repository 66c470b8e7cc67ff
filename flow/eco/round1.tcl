# ECO round 1, setup repair at 115 MHz

# Size and buffer the failing setup paths
# New buffers are capped at 1% of the cells and no buffer is removed, so that the netlist only
# grows by buffers and the round keeps well inside the ECO's 3%.
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_buffer_percent 1 \
  -skip_buffer_removal -skip_vt_swap -skip_crit_vt_swap -verbose
