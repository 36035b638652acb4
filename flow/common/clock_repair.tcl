# Repair after the clock tree

# Hang the detached macro clock pins on the nearest register leaf
attach_macro_clocks

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Balance the level's clocks where its clock script asks for it
if {[llength [info procs balance_clocks]]} {
  balance_clocks
  estimate_parasitics -placement
}

# Repair setup, then hold with the delay cells freed, then legalize
# The platform's *xp* pattern in DONT_USE_CELLS also bars the HB delay cells.
# HB4xp67 gives 29.6 ps against a BUFx2's 12.1 ps (fast Liberty, lightest
# load) for 1.4 times its area. They are freed for the hold pass only and
# barred again after it, so that no later setup or slew repair buffers with them.
repair_timing_helper -setup
set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
repair_timing_helper -hold
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

# Connect the supplies of the tree and the repair buffers
global_connect
