# Register file ECO of release 1.1
#
# The ECO runs on release 1.0's routed top as the clock stage left it
# (5_0_start.odb, a copy of base/5_route.odb) and writes 5_route.odb of the
# eco1 variant, which the finishing stage takes to GDS. It runs in sessions,
# since extraction rewrites the wires that it reads (ECO1_STEP):
#   cones    read the netlist synthesized from the patched RTL and write the
#            fan-in cones of the changed registers and of the new one
#   start    extract the start database with the sign-off rules
#   edit     copy the cones in, sweep the gates that no longer drive anything,
#            place the new cells in freed space beside the register file with
#            every other cell locked, stitch the new flop into its neighbour's
#            chain, and route the changed nets
#   extract  extract the edited database
#   repair   repair what the change broke with new buffers only, route their
#            nets, fill, and write 5_route.odb

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
set start_time [clock seconds]
set step $::env(ECO1_STEP)
set cones_file $::env(OBJECTS_DIR)/eco1_cones.tcl
set start_spef $::env(OBJECTS_DIR)/eco1_start.spef
set edit_spef $::env(OBJECTS_DIR)/eco1_edit.spef

# Write the cones of the resynthesized netlist
if {$step eq "cones"} {
  load_design 1_2_yosys.v 1_2_yosys.sdc
  source $::env(FLOW_DIR)/xtc_top/eco1_procs.tcl
  set cones [eco1_cones $::env(ECO1_REGISTERS)]
  set channel [open $cones_file w]
  puts $channel [list set eco1_cones $cones]
  close $channel
  puts "ECO1 cones: [llength [dict get $cones cells]] gates, [dict size [dict get $cones inputs]] inputs,\
    [llength [dict get $cones registers]] registers"
  puts "ECO1 cones done in [expr {[clock seconds] - $start_time}] s"
  exit
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_DIR)/common/eco_procs.tcl
source $::env(FLOW_DIR)/xtc_top/eco1_procs.tcl

# Extract the start or the edit
if {$step in {start extract}} {
  set source [dict get {start 5_0_start.odb extract 5_1_eco1_edit.odb} $step]
  read_db $::env(RESULTS_DIR)/$source
  source $::env(LAYER_PARASITICS_FILE)
  eco_extract [dict get [list start $start_spef extract $edit_spef] $step]
  puts "ECO1 $step done in [expr {[clock seconds] - $start_time}] s"
  exit
}

if {$step eq "edit"} {
  read_db $::env(RESULTS_DIR)/5_0_start.odb
  source $::env(LAYER_PARASITICS_FILE)
  source $cones_file
  set block [ord::get_db_block]

  # Time the start on its extraction
  eco_constraints $start_spef
  set channel [open $::env(OBJECTS_DIR)/eco1_start_misses.txt w]
  puts $channel [eco_misses ECO1 start]
  close $channel
  eco1_report start

  # Open the global routes for changes
  source $::env(FASTROUTE_TCL)
  source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL
  global_route -start_incremental

  # Copy the cones in
  set edit [eco1_copy_cones $eco1_cones]
  dict with edit {}

  # Sweep the gates that drove only the old D pins
  lassign [eco1_sweep $old_nets] removed touched
  puts "ECO1 sweep: [llength $removed] gates removed"
  foreach item $removed {
    puts "ECO1 removed: [lindex $item 0] ([lindex $item 1])"
  }

  # Free the fill beside the changed registers
  set target [eco1_centroid $changed]
  set fill_removed [eco1_remove_fill $target $::env(ECO1_FILL_WINDOW)]
  puts "ECO1 fill: [llength $fill_removed] fill cells removed in a $::env(ECO1_FILL_WINDOW) um window at $target"

  lappend fill_removed {*}[eco1_clear_fill $input_buffers 1.0]

  # Place the new cells beside the changed registers, every other cell locked
  # The input buffers stay beside their sources.
  set before [eco_lock_cells]
  eco1_place $new_cells $target
  foreach buffer $input_buffers {
    $buffer setPlacementStatus PLACED
  }
  eco_legalize $before
  lappend new_cells {*}$input_buffers

  # Clock the new flops and stitch them into their neighbours' chains
  set scan_nets {}
  foreach flop $new_flops {
    lappend scan_nets {*}[eco1_stitch $flop]
  }

  # Route the changed nets; every other net keeps its wires
  global_connect
  set nets [lsort -unique [concat [eco_cell_nets $new_cells] [eco1_existing $touched] $scan_nets]]
  puts "ECO1 route: [llength $nets] nets to route: [join $nets { }]"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco1_congestion.rpt
  eco_unroute $nets
  set drc_report $::env(REPORTS_DIR)/eco1_edit_drc.rpt
  set route_args [eco_route_args $drc_report]
  eco_detailed_route ECO1 $route_args
  set violations [eco_mend_violations ECO1 $drc_report $route_args]
  if {![design_is_routed]} {
    error "The ECO left unrouted nets"
  }
  puts "ECO1 route: $violations violations left, see eco1_edit_drc.rpt"
  write_db $::env(RESULTS_DIR)/5_1_eco1_edit.odb

  # Record what changed
  set channel [open $::env(REPORTS_DIR)/eco1_changes.txt w]
  foreach inst $new_cells {
    puts $channel "added [$inst getName] [[$inst getMaster] getName]"
  }
  foreach item $removed {
    puts $channel "removed [lindex $item 0] [lindex $item 1]"
  }
  foreach name $fill_removed {
    puts $channel "fill_removed $name"
  }
  foreach net $nets {
    puts $channel "rerouted $net"
  }
  close $channel
  puts "ECO1 edit: [llength $new_cells] cells added, [llength $removed] removed, [llength $nets] nets routed"
  puts "ECO1 edit done in [expr {[clock seconds] - $start_time}] s"
  exit
}

if {$step ne "repair"} {
  utl::error FLW 995 "Unknown ECO step $step."
}

# Time the edit on its extraction
read_db $::env(RESULTS_DIR)/5_1_eco1_edit.odb
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
eco_constraints $edit_spef
set misses [eco_misses ECO1 edit]
set channel [open $::env(OBJECTS_DIR)/eco1_start_misses.txt]
set start_misses [string trim [read $channel]]
close $channel
puts "ECO1 edit: $misses misses against $start_misses at the start"
report_check_types -max_slew -max_capacitance -violators -digits 1
eco1_report edit

# Repair what the change broke, with new buffers only
# Every net of the start is dont_touch but for the nets of the new cells, so no
# miss that the start already had is touched, and the legalizer moves only new
# cells. No start cell may change its master, which is checked below.
if {$misses > $start_misses} {
  set new_cells {}
  foreach inst [$block getInsts] {
    if {[string match *eco1_* [$inst getName]] || [string match *pass_done_flag* [$inst getName]]} {
      lappend new_cells $inst
    }
  }
  set eco_nets [eco_cell_nets $new_cells]
  # The fill goes before the nets are held: removing a fill cell disconnects
  # its supply pins (ODB-0372 on a dont_touch supply net)
  set fill_removed [eco1_remove_fill [eco1_centroid $new_cells] $::env(ECO1_FILL_WINDOW)]
  puts "ECO1 repair: [llength $fill_removed] fill cells removed beside the new cells"
  set_dont_touch [get_nets -hierarchical *]
  foreach name $eco_nets {
    unset_dont_touch [get_nets [eco1_pattern $name]]
  }
  source $::env(FASTROUTE_TCL)
  source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL
  global_route -start_incremental
  set before [eco_lock_cells]

  # Buffer the new cells' nets for slew and capacitance
  # Only they are free of dont_touch, and repair_design adds buffers and sizes
  # only the cells that it adds.
  set start_cells [get_cells -hierarchical *]
  set_dont_touch $start_cells
  foreach inst $new_cells {
    unset_dont_touch [get_cells [eco1_pattern [$inst getName]]]
  }
  set_dont_use $::env(DONT_USE_CELLS)
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  unset_dont_touch $start_cells

  # Delay the hold misses on the new cells' nets with delay cells
  # repair_timing -hold stopped on the trial (RSZ-3009) where it could buffer
  # only some loads of the new flop's output, so each miss gets delay cells in
  # front of its own pin.
  eco1_fix_hold $eco_nets 5.0
  unset_dont_touch [get_nets -hierarchical *]
  eco_misses ECO1 repaired
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added $inst
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      error "The ECO's repair resized $name, a cell of the start"
    }
  }
  eco1_move_off_blocks $added
  lappend fill_removed {*}[eco1_clear_fill $added 3.0]

  # Take the removed fill off the list of locked cells
  set ::eco_locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      lappend ::eco_locked $inst
    }
  }
  eco_legalize $before
  set nets [eco_cell_nets [eco_changed_cells $before ECO1]]
  puts "ECO1 repair: [llength $nets] nets to route again"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco1_repair_congestion.rpt
  eco_unroute $nets
  set drc_report $::env(REPORTS_DIR)/eco1_repair_drc.rpt
  set route_args [eco_route_args $drc_report]
  eco_detailed_route ECO1 $route_args
  set violations [eco_mend_violations ECO1 $drc_report $route_args]
  if {![design_is_routed]} {
    error "The ECO's repair left unrouted nets"
  }
  puts "ECO1 repair route: $violations violations left"
  set channel [open $::env(REPORTS_DIR)/eco1_changes.txt a]
  foreach name $fill_removed {
    puts $channel "fill_removed $name"
  }
  foreach net $nets {
    puts $channel "rerouted $net"
  }
  close $channel
} else {
  puts "ECO1 repair: nothing to repair"
}

# Fill the gaps that the edit left, and write the database for the finishing stage
filler_placement -prefix ECO1_FILLER_ $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/5_route.odb

# Time the result on fresh parasitics
set final_spef $::env(OBJECTS_DIR)/eco1_final.spef
eco_extract $final_spef
eco_read_spef $final_spef
eco_misses ECO1 after
report_check_types -max_slew -max_capacitance -violators -digits 1
eco1_report after
report_checks -path_delay max -scenes slow -digits 1
report_checks -path_delay min -scenes fast -digits 1
puts "ECO1 repair done in [expr {[clock seconds] - $start_time}] s"
