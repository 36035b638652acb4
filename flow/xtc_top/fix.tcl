# Timing fix of the top on its final wires
#
# Sign-off of the release 1.2 top left two setup misses at SS that the clock
# stage, timing with its own reference register, read as met:
# pass_in[376] into a pass-through register through three hold buffers
# (-3.0 ps at sign-off, -25.2 ps in flat timing, +58.4 ps of hold at FF), and
# u_slice1/scan_out[4] to scan_out[20] (-3.9 ps), where the slice's BUFx2
# drives 23.8 fF of top wire at a 200 ps slew. This stage reads the clock
# stage's database, swaps the last hold buffer of the first path for a BUFx2
# and puts a BUFx4f beside the slice's scan output pin on the second, then
# routes only the nets of those cells. Like the clock stage it runs in two
# sessions, since extraction rewrites the wires it reads. It writes
# 5_route.odb.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set start [clock seconds]
read_db $::env(RESULTS_DIR)/5_route_clock.odb
source $::env(LAYER_PARASITICS_FILE)
source $::env(FLOW_DIR)/common/eco_procs.tcl
set block [ord::get_db_block]

set spef_before $::env(OBJECTS_DIR)/fix_before.spef
if {$::env(FIX_STEP) eq "extract"} {
  eco_extract $spef_before
  puts "FIX extract done in [expr {[clock seconds] - $start}] s"
  exit
}
if {$::env(FIX_STEP) ne "eco"} {
  utl::error FLW 980 "Unknown fix step $::env(FIX_STEP)."
}

# Read the constraints as the other stages do
eco_constraints $spef_before
eco_misses FIX before

# Open the placement and the global routes for changes
remove_fillers
source $::env(FASTROUTE_TCL)
source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL
global_route -start_incremental
set cells_before [eco_lock_cells]

# Find a cell by name and check its master
proc fix_cell {name master} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 981 "No cell $name."
  }
  if {[[$inst getMaster] getName] ne $master} {
    utl::error FLW 982 "$name is [[$inst getMaster] getName], not $master."
  }
  return $inst
}

# Swap the last hold buffer on pass_in[376] for a plain buffer
# It takes about 60 ps at SS and 20 ps of the 58.4 ps of hold at FF.
set hold_buffer [fix_cell hold4641 HB4xp67_ASAP7_75t_R]
$hold_buffer swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
puts "FIX: hold4641 from HB4xp67_ASAP7_75t_R to BUFx2_ASAP7_75t_R"

# Buffer the scan output of u_slice1 beside its pin
# The new buffer takes the top's wire, so the slice's own buffer drives only
# the stub to it.
set output_buffer [fix_cell place3424 BUFx6f_ASAP7_75t_L]
set load [$output_buffer findITerm A]
set net [$load getNet]
set slice [$block findInst u_slice1]
set pin [$slice findITerm {scan_out[4]}]
if {$pin eq "NULL" || [$pin getNet] ne $net} {
  utl::error FLW 983 "place3424 is not driven from u_slice1/scan_out\[4\]."
}

# Place it in the channel west of the slice, level with the pin
lassign [$pin getAvgXY] found x y
set x [expr {[[$slice getBBox] xMin] - [ord::microns_to_dbu 2.0]}]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] fix_scan_out_20]
set output [odb::dbNet_create $block fix_scan_out_20_net]
[$buffer findITerm A] connect $net
[$buffer findITerm Y] connect $output
$load disconnect
$load connect $output
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
puts [format "FIX: fix_scan_out_20 (BUFx4f_ASAP7_75t_L) on %s at %.2f %.2f um" [$net getName] \
  [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]

# Legalize the new and resized cells around the others
eco_legalize $cells_before
global_connect

# Route the nets of the changed cells again
set nets [eco_cell_nets [eco_changed_cells $cells_before FIX]]
puts "FIX cells: [llength $nets] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/fix_congestion.rpt
eco_unroute $nets
set drc_report $::env(REPORTS_DIR)/fix_drc.rpt
set route_args [eco_route_args $drc_report]
eco_detailed_route FIX $route_args
set violations [eco_mend_violations FIX $drc_report $route_args]
if {![design_is_routed]} {
  error "The fix stage left unrouted nets"
}
puts "FIX route: $violations violations left, see fix_drc.rpt"
if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [check_antennas]} {
  error "The fix stage's route left antenna violations"
}

# Fill, and write the database for the finishing stage
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/5_route.odb

# Time the result on fresh parasitics
set spef_after $::env(OBJECTS_DIR)/fix_after.spef
eco_extract $spef_after
eco_read_spef $spef_after
eco_misses FIX after
report_checks -to [get_pins {u_pass_through/u_p1/data_out[376]$_DFF_P_/D}] -path_delay max -scenes slow -digits 1
report_checks -to [get_pins {u_pass_through/u_p1/data_out[376]$_DFF_P_/D}] -path_delay min -scenes fast -digits 1
report_checks -to [get_ports {scan_out[20]}] -path_delay max -scenes slow -digits 1 -fields {slew cap}
puts "FIX done in [expr {[clock seconds] - $start}] s"
