# Timing ECO on the routed level

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set start [clock seconds]

# Read the routed database
# The stage writes 5_4_eco.odb and never reads it, so a rerun repeats exactly.
# The patch stage after it reads that and writes 5_route.odb for finishing.
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(LAYER_PARASITICS_FILE)
source $::env(FLOW_DIR)/common/eco_procs.tcl
set block [ord::get_db_block]

# Time the routed level with extracted parasitics
# The repairs time unchanged nets by their extraction and the nets that they
# create or change without wire (EST-0027): the estimator's ECO read its
# output port path at 0 ps after the hold pass and -46.6 ps after its route,
# where a delay cell drove 14.1 fF. A placement estimate under the extraction
# stopped the repair after the hold pass (RSZ-0074, a tree from global routes
# that it could not build), so the margins below cover the new wires, and the
# patch stage after this one repairs what the route still moves.
set spef_before $::env(OBJECTS_DIR)/route_eco_before.spef
eco_extract $spef_before
eco_constraints $spef_before
eco_misses ECO before
report_check_types -max_slew -max_capacitance -violators -digits 1
report_checks -path_delay min -scenes fast -fields {capacitance slew} -digits 1
report_checks -path_delay max -scenes slow -digits 1

# Open the placement for changes
remove_fillers
source $::env(FASTROUTE_TCL)
source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL

# Lock every placed cell during the repair
set cells_before [eco_lock_cells]

# Buffer each input port that meets logic directly
# Scan stitching joined a top scan input straight to the SI pin of its chain's
# first flop, where the hold pass could not add delay (RSZ-0064, -22 ps at SS
# in the top's first ECO) and sign-off's port buffer check failed. A BUFx2
# beside the port now drives the port's loads.
proc buffer_bare_inputs {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    set buffer [odb::dbInst_create $block $master input_eco_[incr count]]
    set output [odb::dbNet_create $block input_eco_${count}_net]
    foreach iterm [$net getITerms] {
      set pin [$iterm getMTerm]
      set inst [$iterm getInst]
      $iterm disconnect
      [$inst findITerm [$pin getName]] connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    puts "ECO ports: [$bterm getName] buffered by [$buffer getName]"
  }
  puts "ECO ports: $count bare inputs buffered"
}
buffer_bare_inputs

# Put each port's own buffer beside its port
# The top's placement left the buffer of scan_in[17] 143 um from its port, and
# after the ECO route the port's wire gave the buffer's input 393 ps of slew
# at SS (limit 320 ps). A buffer more than 20 um from its port moves next to
# it and drives the long wire itself; the legalizer finds its site.
proc place_port_buffers {limit} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND} || [llength [$net getITerms]] != 1} {
      continue
    }
    set iterm [lindex [$net getITerms] 0]
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst getPlacementStatus] ni {PLACED LOCKED}} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lassign [$iterm getAvgXY] found x y
    set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {(abs($x - $port_x) + abs($y - $port_y)) / double($micron)}]
    if {$distance <= $limit} {
      continue
    }
    $inst setPlacementStatus PLACED
    $inst setLocation [$box xMin] [$box yMin]
    incr moved
    puts [format "ECO ports: %s moved %.1f um to its port %s" [$inst getName] $distance [$bterm getName]]
  }
  puts "ECO ports: $moved port buffers moved"
}
place_port_buffers 20

# Repair slew and capacitance first, with a margin
# The previous ECO route left three pins at 323.9 ps of slew at the slow
# corner, against the library's 320 ps, since nothing repaired the electrical
# limits after the new cells and the new route. At a margin of 10% the top's
# ECO route still left 91 pins over the limit (up to 393 ps at SS), on nets
# whose new wires differed from the old ones, so the margin is 20%.
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 20 -cap_margin 20 -verbose

# Upsize the buffers of clock nets whose buffer loads are near the slew limit
# repair_design leaves clock nets alone. The top's routed sign-off found clock
# leaf buffer inputs at up to 347 ps of slew against the 320 ps limit, behind
# BUFx4 delay chains. A stronger driver on the same net moves its branch's
# latency by a few ps; buffers are not added, so the tree keeps its depth.
# Give half the loads of a strong clock buffer to a copy of it
# The loads are split at the widest gap along the longer side of their box,
# and the copy, on the same input net, stands at the centre of its half. The
# first pass of the top's ECO left a BUFx24 of the fourth level with leaf
# buffer inputs at 327 ps of slew.
proc split_clock_net {driver net worst} {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {[llength $loads] < 2} {
    puts [format "ECO clock: %s drives %.1f ps of slew to one load and is left" [$driver getName] $worst]
    return
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set cut 1
  set widest -1
  for {set i 1} {$i < [llength $loads]} {incr i} {
    set gap [expr {[lindex $loads $i $axis] - [lindex $loads [expr {$i - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  set input [lindex [lmap iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {set iterm} else {continue}}] 0]
  set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_eco_split]
  set output [odb::dbNet_create $block [$net getName]_eco_split]
  $output setSigType CLOCK
  [$copy findITerm A] connect [$input getNet]
  [$copy findITerm Y] connect $output
  set part [lrange $loads $cut end]
  set sum_x 0
  set sum_y 0
  foreach load $part {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $output
    set sum_x [expr {$sum_x + [lindex $load 1]}]
    set sum_y [expr {$sum_y + [lindex $load 2]}]
  }
  $copy setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
  $copy setPlacementStatus PLACED
  puts [format "ECO clock: %s drives %.1f ps of slew; %d of its %d loads moved to %s" [$driver getName] \
    $worst [llength $part] [llength $loads] [$copy getName]]
}

proc upsize_clock_drivers {limit} {
  set block [ord::get_db_block]
  set upsized 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set worst 0.0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        # The database keeps the escaped names that get_pins reads
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin ne ""} {
          set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
      }
    }
    if {$driver eq "" || $worst < $limit} {
      continue
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^BUFx(\d+)f?_ASAP7_75t_(.)$} $master -> drive vt]} {
      puts [format "ECO clock: %s (%s) drives %.1f ps of slew and is not a buffer" [$driver getName] $master $worst]
      continue
    }
    if {$drive >= 12} {
      split_clock_net $driver $net $worst
      continue
    }
    set stronger [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$vt]
    if {$stronger eq "NULL"} {
      utl::error FLW 980 "No BUFx12f master of threshold $vt for [$driver getName]."
    }
    $driver swapMaster $stronger
    incr upsized
    puts [format "ECO clock: %s from %s to %s for %.1f ps of slew" [$driver getName] $master [$stronger getName] $worst]
  }
  puts "ECO clock: $upsized clock buffers upsized"
}
upsize_clock_drivers [expr {0.9 * 320.0}]

# Repair hold with the delay cells freed
# A margin of 15 ps covers the 6 ps that flat timing loses against the
# level's own run and the 5.3 ps that the previous ECO route moved one
# endpoint after a repair at 10 ps. In the estimator the second route moved
# one endpoint by 20.2 ps (from +15.0 to -5.2 ps at FF, a pattern port
# register on a leaf whose routed wires took 90 ps at FF), so the estimator
# repairs to 25 ps. The platform's *xp* pattern in DONT_USE_CELLS also bars
# the HB delay cells, so they are freed for the hold pass only.
set hold_margin [expr {$::env(DESIGN_NAME) eq "xtc_estimator" ? 25 : 15}]
set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -verbose
set_dont_use $hold_cells

# Slew and capacitance after the hold pass are left to the patch stage
# A delay cell that the hold pass put on the estimator's scan enable tree
# drove 467 ps of slew at SS (limit 320 ps) in its routed sign-off, so a
# second slew repair ran here. On this pass it stopped on a net whose pins the
# hold pass had changed (RSZ-0074, a tree from global routes that reached 1
# of its 2 pins), at margins of 20% and 10% alike. The patch stage repairs
# slew on the routed result, with its real wires.

# Repair setup without removing buffers
# Buffer removal crashed the resizer on this database (signal 11 in
# Resizer::stitchTrees), and gate cloning would move drivers of routed nets.
# A margin of 20 ps covers part of what the route moves. The estimator's
# output port path lost 46.6 ps in the last ECO route, the top's worst 37.6 ps.
# A stop of the same kind leaves the rest of the setup repair to the patch
# stage.
if {[catch {repair_timing -setup -setup_margin [expr {max($::env(SETUP_SLACK_MARGIN), 20)}] \
      -skip_buffer_removal -skip_gate_cloning -verbose} message]} {
  puts "ECO repair: setup repair stopped ($message); the patch stage repairs the rest"
}
eco_misses ECO repaired

# Legalize the new and resized cells around the others
eco_legalize $cells_before

# Count the new and resized cells
set added 0
set resized 0
set added_area 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![dict exists $cells_before $name]} {
    incr added
    set added_area [expr {$added_area + [$master getWidth] * [$master getHeight]}]
    dict incr added_masters [$master getName]
  } elseif {[lindex [dict get $cells_before $name] 0] ne [$master getName]} {
    incr resized
  }
}
set micron [$block getDbUnitsPerMicron]
puts [format "ECO cells: %d added (%.2f um2), %d resized" $added \
  [expr {$added_area / double($micron * $micron)}] $resized]
if {$added} {
  dict for {master count} $added_masters {
    puts "ECO cells: $count $master"
  }
}

# Remove every signal and clock wire and route the level again
# Routing only the changed nets, after global_route -start_incremental, broke
# the wiring of nets that the repair did not touch (733,241 violations in the
# first iteration of detailed routing). A full route took 84 minutes on four
# threads and left the estimator's fast-corner hold at -5.3 ps on one endpoint.
set rerouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO nets: $rerouted nets to route again"
global_route -congestion_report_file $::env(REPORTS_DIR)/route_eco_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# Route with the flow's detailed-route settings
set drc_report $::env(REPORTS_DIR)/route_eco_drc.rpt
set route_args [eco_route_args $drc_report -output_maze $::env(RESULTS_DIR)/route_eco_maze.log]

set_propagated_clock [all_clocks]
eco_detailed_route ECO $route_args
if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
  set antenna_rounds 1
  if {[repair_antennas]} {
    eco_detailed_route ECO $route_args
  }
  while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    eco_detailed_route ECO $route_args
    incr antenna_rounds
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/route_eco_antennas.log
if {![design_is_routed]} {
  error "ECO left unrouted nets"
}
# Route the nets named in the router's violations again
# The previous ECO route of the estimator left one M4 short between a net and
# a memory pin. The nets named in the router's report lose their wires and
# are routed again, up to twice; the nets around them keep theirs.
eco_mend_violations ECO $drc_report $route_args

# Fill and connect the supplies of the new cells
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/5_4_eco.odb

# Time the result with fresh parasitics
set spef_after $::env(OBJECTS_DIR)/route_eco_after.spef
eco_extract $spef_after
eco_read_spef $spef_after
eco_misses ECO after
report_check_types -max_slew -max_capacitance -violators -digits 1
report_checks -path_delay min -scenes fast -fields {capacitance slew} -digits 1
report_checks -path_delay max -scenes slow -digits 1
puts "ECO done in [expr {[clock seconds] - $start}] s"
