# ECO round 2, setup repair at 115 MHz on round 1's extraction

# Round 1 left two endpoints of the candidate list short (u_cand.entry_x to u_cand.entry,
# -0.0096 ns at slow in its sign-off). Repair again with a wider margin, so that the
# round's own estimate and the extraction differ by less than the margin. Sizing first, and
# new buffers capped at 0.5% of the cells, as in round 1 no buffer is removed.
repair_timing -setup -setup_margin 0.10 -repair_tns 100 -max_buffer_percent 0.5 \
  -skip_buffer_removal -skip_vt_swap -skip_crit_vt_swap -verbose
