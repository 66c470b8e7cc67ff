# ECO round 2, setup repair at 115 MHz on round 1's extraction

# Round 1 left two endpoints of the candidate list short (u_cand.entry_x to u_cand.entry,
# -0.0096 ns at slow in its sign-off). This round sizes cells and swaps pins only, with a wider
# margin: buffering on round 1's database stopped with RSZ-0074, since the resizer builds buffer
# trees from the guides and a net of round 1 has guides that reach four of its five pins.
repair_timing -setup -setup_margin 0.10 -repair_tns 100 -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -skip_vt_swap -skip_crit_vt_swap -verbose
