# Procedures of the stages that change a routed level
#
# Shared by the ECO and patch stages of the estimator and the top and by the
# top's clock stage: extraction with the sign-off rules, the constraints under
# which they repair, the count of misses, the locking of unchanged cells, and
# the detailed route of what they change. Each stage sources this file after
# it has read its database.

# Extract with the sign-off rules and via resistances
# The database keeps no parasitics and its own via resistances, so the
# finishing stage and sign-off extract from the same state as before.
# Extraction rewrites the wires that it reads: a stage that keeps wires writes
# no database after it in the same session.
proc eco_extract {spef} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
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

# Read an extraction at every corner
proc eco_read_spef {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Read the constraints under which the stages repair, then the parasitics
# The flow reads the functional SDC with scan enable free, so that shift paths
# get hold repair. Sign-off holds scan enable at 0 in functional mode and times
# shift at 10 ns, and its functional mode cuts the paths into the partitions'
# scan inputs. At the functional period these paths missed setup by up to
# 213 ps in the top's first ECO, and the setup repair stopped on them
# (RSZ-0062) before it reached a real miss on the reset input, so their setup
# is not repaired here. Parasitics are read after the constraints, since the
# SDC asks for clock arrivals and a later set_load only reaches nets read
# after it.
proc eco_constraints {spef} {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set scan_enable [get_ports -quiet scan_en]
  if {[llength $scan_enable]} {
    set_false_path -setup -from $scan_enable
  }
  set partition_scan_in [get_pins -quiet {u_slice*/scan_in* u_estimator/scan_in*}]
  if {[llength $partition_scan_in]} {
    set_false_path -setup -to $partition_scan_in
  }
  eco_read_spef $spef
  set_propagated_clock [all_clocks]
}

# Count the misses at each corner: setup, hold, slew and capacitance
# Prints one line a corner and check under the stage's prefix, and returns the
# number of missing endpoints and pins.
proc eco_misses {prefix label} {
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
      puts [format "%s %s: %s %s worst %.1f ps, %d endpoints" $prefix $label $corner $check $worst [llength $ends]]
    }
  }
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  puts "$prefix $label: $slew slew and $cap capacitance violations"
  return [expr {$total + $slew + $cap}]
}

# Lock every placed cell, so that the legalizer moves only changed ones
# Returns the cells' masters and locations before the change, by name.
# The legalizer inside repair_timing otherwise moves cells that the repair did
# not touch.
proc eco_lock_cells {} {
  set before [dict create]
  set ::eco_locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::eco_locked $inst
    }
  }
  return $before
}

# Legalize the new and resized cells around the locked others
proc eco_legalize {before} {
  foreach inst $::eco_locked {
    if {[lindex [dict get $before [$inst getName]] 0] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach inst $::eco_locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Cells that are new, resized or moved since eco_lock_cells
proc eco_changed_cells {before prefix} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend changed $inst
      puts "$prefix cells: $name added ([[$inst getMaster] getName])"
    } else {
      lassign [dict get $before $name] master location
      if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} {
        lappend changed $inst
        puts "$prefix cells: $name from $master to [[$inst getMaster] getName]"
      }
    }
  }
  return $changed
}

# Signal nets on the pins of some cells, by name
proc eco_cell_nets {cells} {
  set nets {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $nets} {
        lappend nets [$net getName]
      }
    }
  }
  return $nets
}

# Remove the wires of nets given by name
proc eco_unroute {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Detailed-route arguments of the flow, with the stage's own violation report
proc eco_route_args {drc_report args} {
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
  return [concat -output_drc $drc_report {*}$args $route_args]
}

# Route with the given arguments
# The router can stop with DRT-1231 (a pin with no access point), on nets that
# the stage did not touch. That net loses its wires, and the route runs again,
# up to three times.
proc eco_detailed_route {prefix route_args} {
  set block [ord::get_db_block]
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
      puts "$prefix route: DRT-1231 at $inst_name/$pin_name, rerouting [$net getName]"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}

# Count the router's violations and the signal nets that they name
# Returns the count and the nets' names. A missing report counts as none,
# since the router writes it only where it finds a violation.
proc eco_violations {drc_report} {
  if {![file exists $drc_report]} {
    return [list 0 {}]
  }
  set report [open $drc_report]
  set text [read $report]
  close $report
  set nets {}
  foreach {match sources} [regexp -all -inline -line {^\s*srcs:\s*(.*)$} $text] {
    foreach source [split [string trim $sources]] {
      regsub {^net:} $source {} source
      # The database keeps escaped brackets in names; try the name as given,
      # then unescaped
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

# Route the nets named in the router's violations again, up to twice
# The nets around them keep their wires. Returns the violations left.
proc eco_mend_violations {prefix drc_report route_args} {
  lassign [eco_violations $drc_report] violations nets
  puts "$prefix route: $violations violations after detailed routing"
  for {set round 1} {$violations && $round <= 2} {incr round} {
    if {![llength $nets]} {
      puts "$prefix route: no signal net named in the violations"
      break
    }
    puts "$prefix route: round $round routes [llength $nets] nets again: [join [lrange $nets 0 19] { }]"
    eco_unroute $nets
    eco_detailed_route $prefix $route_args
    lassign [eco_violations $drc_report] violations nets
    puts "$prefix route: $violations violations after round $round"
  }
  return $violations
}
