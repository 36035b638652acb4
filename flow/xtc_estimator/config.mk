# Estimator

export DESIGN_NAME = xtc_estimator
include $(dir $(lastword $(MAKEFILE_LIST)))../common/settings.mk

# Synthesis
export VERILOG_FILES = $(PROJECT_DIR)/rtl/xtc_pkg.sv \
                       $(PROJECT_DIR)/rtl/xtc_clock_gate.sv \
                       $(PROJECT_DIR)/rtl/xtc_accum_ram.sv \
                       $(PROJECT_DIR)/rtl/xtc_regressor_ram.sv \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/xtc_estimator*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/xtc_estimator_func.sdc

# Floorplan
export DIE_AREA = 0 0 78.03 137.16
export CORE_AREA = 0.54 0.54 77.49 136.62
export MAX_ROUTING_LAYER = M5
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/xtc_estimator/floorplan.tcl
export PDN_TCL = $(FLOW_DIR)/xtc_estimator/pdn.tcl

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/scan_stitch.tcl

# Clock tree
# One tree for every sink. With insertion delay on, the builder puts the clock
# gates of the memories on a tree of their own and delays the register tree by
# about 80 ps to match it.
#
# Leaf clusters of at most 16 sinks within 20 um. The builder's own choice, 20
# sinks within 50 um, gave leaf nets that the router ran on M2 and M3 (the
# clock layer range binds only the nets above the leaves), 6 clock pins at
# 81.6 ps of slew at the typical corner (limit 60) and 121 ps of skew after
# routing, where the placement estimate had balanced the tree.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 16 \
                  -sink_clustering_max_diameter 20 -repair_clock_nets -no_insertion_delay

# Global routing
# Repair after global routing re-routes after every move, which at this size
# took over 45 minutes without ending. Hold is repaired after the tree with a
# wider margin instead.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/xtc_estimator/route.tcl

# A few overflows left after the congestion iterations go to the detailed
# router rather than stopping the run, which then reports what it cannot fix.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
