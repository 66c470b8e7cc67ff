# Foyle-DET settings for detailed routing (read through route.mk)

export PRE_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/pre_detail_route.tcl

# Run 05's router held 4 markers from round 24 to round 43 and writes its database only
# when it ends: stop after 30 rounds, so that a stalled run leaves markers that can be read.
export DETAILED_ROUTE_END_ITERATION = 30

# Antenna repair after detailed routing: each round reruns the router, which in run 05 spent
# 10 minutes a round on its last markers. One round here; global routing's repair (five
# rounds) left no violation in run 04c.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1
