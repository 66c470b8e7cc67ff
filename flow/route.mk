# Foyle-DET settings from the clock tree on

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Clock tree
# The tree builder's obstruction avoidance pushed buffers around the banks and left the east
# strip 0.4 ns late, so it is turned off and legalization moves any buffer off a bank. Leaves
# take at most 6 sinks, which leaves room on them for the banks' clock pins. Buffers stand 200 um
# apart: at 100 um the path to the far corner of run 06 crossed 26 buf_16 stages (3.39 ns).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 200 \
                  -sink_clustering_size 6 -no_obstruction_aware
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/pre_cts.tcl

# Global routing and antennas
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/post_global_route.tcl
# More rounds against overflow than the default 30, which left one unit in the east of band A
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 10 -verbose
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Detailed routing, whose settings are that stage's own inputs
include $(PROJECT_ROOT)/flow/detail_route.mk

# GDS, with the banks' layout
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds
