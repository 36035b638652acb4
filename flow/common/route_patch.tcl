# Patch of the last timing and electrical misses on the routed level
#
# The ECO stage before this one routes the whole level again, and its new
# wires move slack and slew on nets that it never touched: the top's ECO left
# 91 pins over the slew limit and 28 setup misses, the estimator's one output
# setup miss. This stage extracts the ECO's result, repairs what misses on
# those parasitics, and routes only the nets of the cells that it adds,
# resizes or moves, so that the wires of every other net stay as they are.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set start [clock seconds]

# The stage reads the ECO's database and writes 5_route.odb, never its input
read_db $::env(RESULTS_DIR)/5_4_eco.odb
source $::env(LAYER_PARASITICS_FILE)
source $::env(FLOW_DIR)/common/eco_procs.tcl
set block [ord::get_db_block]

# Time the ECO's result with extracted parasitics, under the ECO's constraints
set spef_before $::env(OBJECTS_DIR)/route_patch_before.spef
eco_extract $spef_before
eco_constraints $spef_before
set misses [eco_misses PATCH before]
report_check_types -max_slew -max_capacitance -violators -digits 1
report_checks -path_delay max -scenes slow -digits 1 -fields {capacitance slew}

# With nothing to repair, the ECO's database goes on as it was written
# Extraction rewrites the wires it reads: the estimator's database written
# after it read 31,043 violations in the router's check of one 15 x 20 um
# window, against 25 in the ECO's own. So the file is copied, and where the
# stage repairs, every wire is routed again below.
if {!$misses} {
  puts "PATCH: nothing to repair"
  file copy -force $::env(RESULTS_DIR)/5_4_eco.odb $::env(RESULTS_DIR)/5_route.odb
  puts "PATCH done in [expr {[clock seconds] - $start}] s"
  exit
}

# Open the placement and the global routes for changes
# The repairs time unchanged nets by their extraction and new nets without
# wire (EST-0027). An estimate under the extraction stops the repair here:
# from placement, with the incremental router open (EST-0104); from a new
# global route, on nets whose routes it could not follow (RSZ-0074). The
# margins below cover the new nets' wires.
remove_fillers
source $::env(FASTROUTE_TCL)
source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL
global_route -start_incremental

# Lock every placed cell; only new, resized and moved cells are legalized
set cells_before [eco_lock_cells]

# Repair slew and capacitance, then setup, with margins for the new wires
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 25 -cap_margin 25 -verbose
repair_timing -setup -setup_margin [expr {max($::env(SETUP_SLACK_MARGIN), 25)}] -skip_buffer_removal \
  -skip_gate_cloning -verbose

# Repair hold where the setup repair took it below 5 ps
# The ECO stage met hold with its margin, so this pass only catches what the
# resizing above took back. The platform bars the delay cells, which are freed
# for this pass only.
set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5 -verbose
set_dont_use $hold_cells
eco_misses PATCH repaired

# Legalize the new and resized cells around the others
eco_legalize $cells_before

# Find the cells that are new, resized or moved, and route their nets again
set nets [eco_cell_nets [eco_changed_cells $cells_before PATCH]]
puts "PATCH cells: [llength $nets] nets with new global routes"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/route_patch_congestion.rpt

# Route every net again along its guides
# The incremental router gives new guides to the changed nets only, and every
# other net keeps the guides that its present wires follow. The detailed
# router reroutes every net of a routed database it is given (the estimator's
# first iteration read 454,179 violations against the old wires), so every
# signal wire is removed first.
set rerouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "PATCH nets: $rerouted nets to route again"

# Route with the flow's detailed-route settings, then route the nets named in
# violations again, up to twice
# The estimator's patch route kept 17 violations through its last iterations
# with every other wire in place.
set drc_report $::env(REPORTS_DIR)/route_patch_drc.rpt
set route_args [eco_route_args $drc_report]
eco_detailed_route PATCH $route_args
set violations [eco_mend_violations PATCH $drc_report $route_args]
if {![design_is_routed]} {
  error "The patch left unrouted nets"
}
# Violations that are left go on to sign-off's DRC and routing checks, as
# the ECO stage's do. A trial on the top kept one M2 spacing violation between
# a net and a slice's edge through both rounds.
if {$violations} {
  puts "PATCH route: $violations violations left, see route_patch_drc.rpt"
}
if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [check_antennas]} {
  error "The patch route left antenna violations"
}

# Fill and connect the supplies of the new cells
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/5_route.odb

# Time the result with fresh parasitics
set spef_after $::env(OBJECTS_DIR)/route_patch_after.spef
eco_extract $spef_after
eco_read_spef $spef_after
eco_misses PATCH after
report_check_types -max_slew -max_capacitance -violators -digits 1
report_checks -path_delay max -scenes slow -digits 1
report_checks -path_delay min -scenes fast -digits 1
puts "PATCH done in [expr {[clock seconds] - $start}] s"
