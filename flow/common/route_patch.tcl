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
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Extract with the sign-off rules and via resistances, for both corners
proc patch_extract {spef} {
  global block tech
  set saved {}
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8} {
    set via [$tech findLayer $layer]
    lappend saved $via [$via getResistance]
    $via setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  $block destroyParasitics [$block getNets]
  foreach {via ohms} $saved {
    $via setResistance $ohms
  }
}

# Count the misses at each corner: setup, hold, slew and capacitance
proc patch_misses {label} {
  set total 0
  foreach corner $::env(CORNERS) {
    foreach {side check} {min hold max setup} {
      set ends [sta::find_timing_paths -path_delay $side -scenes $corner \
        -group_path_count 1000000 -slack_max 0]
      set worst 0.0
      foreach end $ends {
        set worst [expr {min($worst, [$end slack] * 1e12)}]
      }
      incr total [llength $ends]
      puts [format "PATCH %s: %s %s worst %.1f ps, %d endpoints" $label $corner $check $worst [llength $ends]]
    }
  }
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  puts "PATCH $label: $slew slew and $cap capacitance violations"
  return [expr {$total + $slew + $cap}]
}

# Read the constraints as the ECO stage does
proc patch_constraints {spef} {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  # Setup paths that sign-off does not time at the functional period, as in
  # the ECO stage: scan enable, and the partitions' scan inputs at the top
  set_false_path -setup -from [get_ports -quiet scan_en]
  set partition_scan_in [get_pins -quiet {u_slice*/scan_in* u_estimator/scan_in*}]
  if {[llength $partition_scan_in]} {
    set_false_path -setup -to $partition_scan_in
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set_propagated_clock [all_clocks]
}

set spef_before $::env(OBJECTS_DIR)/route_patch_before.spef
patch_extract $spef_before
patch_constraints $spef_before
set misses [patch_misses before]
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
set cells_before [dict create]
set locked {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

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
patch_misses repaired

# Legalize the new and resized cells around the others
foreach inst $locked {
  if {[lindex [dict get $cells_before [$inst getName]] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Find the cells that are new, resized or moved, and route their nets again
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend changed $inst
    puts "PATCH cells: $name added ([[$inst getMaster] getName])"
  } else {
    lassign [dict get $cells_before $name] master location
    if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} {
      lappend changed $inst
      puts "PATCH cells: $name from $master to [[$inst getMaster] getName]"
    }
  }
}
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $nets} {
      lappend nets [$net getName]
    }
  }
}
puts "PATCH cells: [llength $changed] changed, [llength $nets] nets with new global routes"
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

# Route the changed nets with the flow's detailed-route settings
# A net whose pin has no access point (DRT-1231) loses its wires and the route
# runs again.
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1 -drc_report_iter_step 5
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
  set route_args $::env(DETAILED_ROUTE_ARGS)
}
set route_args [concat -output_drc $::env(REPORTS_DIR)/route_patch_drc.rpt $route_args]
proc patch_route {} {
  global block route_args
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {DRT-1231\][^\n]* for (\S+)/([^/\s]+)} $text]
    if {$attempt > 3 || ![llength $pins]} {
      error $message
    }
    foreach {match inst_name pin_name} $pins {
      set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
      puts "PATCH route: DRT-1231 at $inst_name/$pin_name, rerouting [$net getName]"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}

# Count the router's violations and the signal nets that they name
proc patch_violations {} {
  set report [open $::env(REPORTS_DIR)/route_patch_drc.rpt]
  set text [read $report]
  close $report
  set nets {}
  foreach {match sources} [regexp -all -inline -line {^\s*srcs:\s*(.*)$} $text] {
    foreach source [split [string trim $sources]] {
      regsub {^net:} $source {} source
      foreach name [list $source [string map {\\ {}} $source]] {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL"} {
          break
        }
      }
      if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $nets} {
        lappend nets [$net getName]
      }
    }
  }
  return [list [regexp -all -line {^violation type} $text] $nets]
}

# Route, then route the nets named in violations again, up to twice
# The estimator's patch route kept 17 violations through its last iterations
# with every other wire in place.
patch_route
lassign [patch_violations] violations nets
puts "PATCH route: $violations violations after detailed routing"
for {set round 1} {$violations && $round <= 2 && [llength $nets]} {incr round} {
  puts "PATCH route: round $round routes [llength $nets] nets again: [join [lrange $nets 0 19] { }]"
  foreach name $nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  patch_route
  lassign [patch_violations] violations nets
  puts "PATCH route: $violations violations after round $round"
}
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
patch_extract $spef_after
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef_after
}
patch_misses after
report_check_types -max_slew -max_capacitance -violators -digits 1
report_checks -path_delay max -scenes slow -digits 1
report_checks -path_delay min -scenes fast -digits 1
puts "PATCH done in [expr {[clock seconds] - $start}] s"
