# Top level

export DESIGN_NAME = xtc_top
include $(dir $(lastword $(MAKEFILE_LIST)))../common/settings.mk

# Synthesis
# The partitions are black boxes here and enter the layout as abstracts.
export VERILOG_FILES = $(PROJECT_DIR)/rtl/xtc_pkg.sv \
                       $(filter-out %/xtc_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SYNTH_BLACKBOXES = xtc_slice xtc_estimator
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/xtc_top/synth.tcl
export SDC_FILE = $(PROJECT_DIR)/constraints/xtc_top_func.sdc

# Partition abstracts
PARTITION_RESULTS = $(PROJECT_DIR)/build/$(1)/results/asap7/$(1)/$(FLOW_VARIANT)
export ADDITIONAL_LEFS += $(call PARTITION_RESULTS,xtc_slice)/xtc_slice.lef \
                          $(call PARTITION_RESULTS,xtc_estimator)/xtc_estimator.lef
export SLOW_LIB_FILES += $(call PARTITION_RESULTS,xtc_slice)/xtc_slice_slow.lib \
                         $(call PARTITION_RESULTS,xtc_estimator)/xtc_estimator_slow.lib
export FAST_LIB_FILES += $(call PARTITION_RESULTS,xtc_slice)/xtc_slice_fast.lib \
                         $(call PARTITION_RESULTS,xtc_estimator)/xtc_estimator_fast.lib
export TYPICAL_LIB_FILES += $(call PARTITION_RESULTS,xtc_slice)/xtc_slice_typical.lib \
                            $(call PARTITION_RESULTS,xtc_estimator)/xtc_estimator_typical.lib
export ADDITIONAL_GDS = $(call PARTITION_RESULTS,xtc_slice)/6_final.gds \
                        $(call PARTITION_RESULTS,xtc_estimator)/6_final.gds

# Floorplan
export DIE_AREA = 0 0 310.662 162.54
export CORE_AREA = 0.54 0.54 310.122 162.0
export MAX_ROUTING_LAYER = M7
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/xtc_top/floorplan.tcl
export PDN_TCL = $(FLOW_DIR)/xtc_top/pdn.tcl

# Placement
# The top's cells sit in narrow fenced bands between the partitions, where the
# global placer diverges (GPL-0307) at the stock step size.
#
# Routability-driven placement is off at the top. With the grid of commit
# 37383ca and the estimator's reworked views, it diverged 44 s in at a step
# coefficient of 1.02, and at 1.01 its routability loop reverted the bands
# every 1,000 or so iterations (weighted congestion 1.19 to 1.45) and had not
# ended after 13,000. Without it the bands were placed in 263 s, but on the
# estimator's views after its ECO of commit 05fe7bb the placer diverged again
# at 1.02, and placed the bands in 71 s at 1.01.
export PLACE_DENSITY = 0.55
export MAX_PLACE_STEP_COEF = 1.01
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/xtc_top/place.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/xtc_top/resize.tcl

# Buffers on the long nets over the partitions move to the bands
export DETAIL_PLACEMENT_ARGS = -max_displacement {200 80}

# Clock tree
# Leaf clusters of at most 16 flops within 20 um. With the builder's own
# choice, 20 flops within 50 um, the top's own flops were 154 ps apart in flat
# timing, and the late port registers needed most of the 5,076 hold buffers.
# The clock script then balances the leaves.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 16 \
                  -sink_clustering_max_diameter 20 -repair_clock_nets

# Global routing
# Repair after global routing re-routes after every move, and the flow's free
# scan_en gives it thousands of shift-mode setup paths at the functional
# period to chase, which sign-off holds at 0. Hold is repaired after the tree.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/xtc_top/route.tcl

# A few overflows left after the congestion iterations go to the detailed
# router rather than stopping the run, which then reports what it cannot fix.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
