# ECO round 2, setup repair at 115 MHz on round 1's extraction

# Whatever round 1 left short is sized and pin-swapped only, with a wider margin. Buffering on a
# round's database can stop with RSZ-0074, since the resizer builds buffer trees from the guides
# of the nets that the round before routed (release 1.0's round 2).
repair_timing -setup -setup_margin 0.10 -repair_tns 100 -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -skip_vt_swap -skip_crit_vt_swap -verbose
