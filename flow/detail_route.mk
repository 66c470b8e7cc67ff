# Foyle-DET settings for detailed routing (read through route.mk)

export PRE_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/pre_detail_route.tcl

# Run 05's router held 4 markers from round 24 to round 43 and writes its database only
# when it ends: stop after 30 rounds, so that a stalled run leaves markers that can be read.
export DETAILED_ROUTE_END_ITERATION = 30

# Antenna repair after detailed routing: each round reruns the router. In run 06 one round
# (51 diodes, 8 minutes of rerouting) left 3 nets just over the ratio of 200 (200.7 to 231):
# up to three rounds.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
