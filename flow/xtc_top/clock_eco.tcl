# Clock balance of the top on its final wires
#
# The tree stage balances the leaves at the placement estimate, and the stages
# after it move them: the ECO stage splits and upsizes clock drivers on routed
# slew, and the ECO and patch stages route every wire again. On the fifth
# pass's top the leaves moved by -105 to +31 ps between the first routed tree
# and the finished one, whose flops lay from 349.5 to 441.9 ps at SS in flat
# timing against the partitions' 412.9 to 481.3 ps (131.8 ps of skew against
# the 100 ps limit), with 39 of the 1,859 port registers over 47.05 ps from
# their mean.
#
# This stage reads the patch's database, whose wires the finishing stage
# keeps, and runs in two sessions, since extraction rewrites the wires it
# reads: the first extracts with the sign-off rules and via resistances; the
# second reads that extraction, puts a chain of buffers in front of each leaf
# that lies early against the partitions' latest flop, resizes cells on the
# setup misses of the extracted wires and repairs hold, and routes only the
# nets of the cells that it adds, resizes or moves. It writes 5_route.odb.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set start [clock seconds]
read_db $::env(RESULTS_DIR)/5_route_patch.odb
source $::env(LAYER_PARASITICS_FILE)
source $::env(FLOW_DIR)/xtc_top/clock_procs.tcl
source $::env(FLOW_DIR)/common/eco_procs.tcl
set block [ord::get_db_block]

set spef_before $::env(OBJECTS_DIR)/clock_eco_before.spef
if {$::env(CLOCK_ECO_STEP) eq "extract"} {
  eco_extract $spef_before
  puts "CLOCK extract done in [expr {[clock seconds] - $start}] s"
  exit
}
if {$::env(CLOCK_ECO_STEP) ne "eco"} {
  utl::error FLW 990 "Unknown clock ECO step $::env(CLOCK_ECO_STEP)."
}

# Window of the partitions' flops, in ps from the clock port
proc clock_partition_window {} {
  set earliest ""
  set latest ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [pin_latency [get_pins [$inst getName]/clk] clk]
    lassign [partition_tree [[$inst getMaster] getName]] first last
    puts [format "CLOCK: %s pin at %.1f ps, flops from %.1f to %.1f ps" [$inst getName] \
      $pin [expr {$pin + $first}] [expr {$pin + $last}]]
    if {$earliest eq "" || $pin + $first < $earliest} {
      set earliest [expr {$pin + $first}]
    }
    if {$latest eq "" || $pin + $last > $latest} {
      set latest [expr {$pin + $last}]
    }
  }
  return [list $earliest $latest]
}

# Leaf nets of the core tree that clock the top's own flops
proc clock_leaves {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[string match clknet_leaf_* [$net getName]] && [leaf_latency $net] ne ""} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Report the leaves against the partitions
proc clock_report {label} {
  set latencies [lmap net [clock_leaves] {leaf_latency $net}]
  lassign [clock_partition_window] part_first part_last
  set first [tcl::mathfunc::min {*}$latencies]
  set last [tcl::mathfunc::max {*}$latencies]
  puts [format "CLOCK %s: %d leaves from %.1f to %.1f ps, partitions' flops from %.1f to %.1f ps, spread %.1f ps" \
    $label [llength $latencies] $first $last $part_first $part_last \
    [expr {max($last, $part_last) - min($first, $part_first)}]]
  return [list $first $last $part_first $part_last]
}

# Skew that the balance aims at, below the 100 ps limit
# The partitions' views place their flops 10 to 24 ps earlier than flat timing
# does (fifth pass: latest 470.7 ps here, 481.3 ps flat), and the new chains'
# wires come on top.
set skew_target 60.0

# Delay each early leaf by a chain of BUFx4 at its leaf buffer's input
# A buffer adds 26 to 37 ps in the tree stage's chains of the fifth pass. The
# counts are set once from the extracted latencies, rounded up above 10 ps: a
# changed net keeps no extracted wire in this session, so a measure after the
# change would read the upper wire as absent. A trial on the fifth pass's top
# with counts rounded to the nearest left the earliest leaf 22 ps short of its
# target.
proc clock_balance {target} {
  set added 0
  set delayed 0
  foreach net [clock_leaves] {
    set late [expr {$target - [leaf_latency $net]}]
    if {$late < 10.0} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    set input [$driver findITerm A]
    set location [lmap value [lrange [$input getAvgXY] 1 2] {ord::dbu_to_microns $value}]
    set count [expr {max(1, int(ceil(($late - 10.0) / 28.0)))}]
    delay_loads [$input getNet] [list $input] $count [$driver getName]_final $location
    puts [format "CLOCK balance: %s %.1f ps early, %d buffers" [$net getName] $late $count]
    incr added $count
    incr delayed
  }
  puts "CLOCK balance: $delayed leaves delayed by $added buffers"
}

# Read the constraints as the ECO and patch stages do
eco_constraints $spef_before
eco_misses CLOCK before
lassign [clock_report before] top_first top_last part_first part_last

# Open the placement and the global routes for changes
remove_fillers
source $::env(FASTROUTE_TCL)
source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL
global_route -start_incremental

# Lock every placed cell; only new and resized cells are legalized
set cells_before [eco_lock_cells]

set target [expr {min($part_last - $skew_target, $top_last)}]
puts [format "CLOCK balance: target %.1f ps" $target]
set ::clock_delay_count 0
clock_balance $target

# Size the buffers between the partitions' outputs and the top's output ports
# The slices' scan chains reach the top's scan outputs on the west and east
# edges over up to 190 um, through BUFx2 and BUFx3 that the stages before this
# one sized with no wire on their nets; the sizing repair below stops on them,
# since a larger first buffer loads the partition's output. On the fifth
# pass's top, BUFx6f after the partition's pin and BUFx12f beyond it took 46
# to 53 ps from these paths at SS, and BUFx4 after the pin gave back 25 ps of
# that. Paths within the margin of their budget are sized so; no buffer is
# made smaller.
proc clock_size_output_paths {margin} {
  set block [ord::get_db_block]
  set sized 0
  foreach port [get_ports -filter "direction == output" *] {
    set ends [sta::find_timing_paths -to $port -path_delay max -scenes slow]
    if {![llength $ends] || [[lindex $ends 0] slack] * 1e12 >= $margin} {
      continue
    }
    set chain {}
    set net [[$block findBTerm [get_full_name $port]] getNet]
    set from_partition 0
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] isBlock]} {
        set from_partition 1
        break
      }
      if {![regexp {^BUFx\d+f?_ASAP7_75t_.$} [[$inst getMaster] getName]]} {
        break
      }
      set chain [linsert $chain 0 $inst]
      set net [[$inst findITerm A] getNet]
    }
    if {!$from_partition || ![llength $chain]} {
      continue
    }
    set index 0
    foreach inst $chain {
      regexp {^BUFx(\d+)f?_ASAP7_75t_(.)$} [[$inst getMaster] getName] -> drive vt
      set size [expr {$index == 0 ? 6 : 12}]
      incr index
      if {$drive >= $size} {
        continue
      }
      set master [[ord::get_db] findMaster BUFx${size}f_ASAP7_75t_$vt]
      if {$master eq "NULL"} {
        utl::error FLW 994 "No BUFx${size}f master of threshold $vt for [$inst getName]."
      }
      puts [format "CLOCK outputs: %s on the path to %s from %s to %s" [$inst getName] \
        [get_full_name $port] [[$inst getMaster] getName] [$master getName]]
      $inst swapMaster $master
      incr sized
    }
  }
  puts "CLOCK outputs: $sized buffers sized"
}
clock_size_output_paths 60.0

# Resize cells on the setup misses of the extracted wires
# Moves that add buffers are left out, since new nets carry no wire here. The
# fifth pass's top left 8 scan outputs up to 55 ps short at sign-off, 150 um
# from the slices' scan outputs to the west edge on BUFx2 and BUFx3, after the
# ECO stages had timed their new nets without wire. Sign-off counts output
# budgets from the port registers' mean clock arrival, 13.4 ps earlier on that
# path than the flow's reference register, so the margin is 40 ps.
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin 40 -skip_buffering -skip_buffer_removal \
  -skip_gate_cloning -skip_pin_swap -verbose

# Repair hold with the delay cells freed
# The delayed leaves take hold from the paths that end at their flops; the
# margin covers the new nets' wires.
set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 10 -verbose
set_dont_use $hold_cells
eco_misses CLOCK repaired

# Legalize the new and resized cells around the others
eco_legalize $cells_before
global_connect

# Find the cells that are new, resized or moved, and route their nets again
set nets [eco_cell_nets [eco_changed_cells $cells_before CLOCK]]
puts "CLOCK cells: [llength $nets] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/clock_eco_congestion.rpt
eco_unroute $nets

# Route the changed nets with the flow's detailed-route settings, then the
# nets named in violations again, up to twice
# The wires of every other net stay.
set drc_report $::env(REPORTS_DIR)/clock_eco_drc.rpt
set route_args [eco_route_args $drc_report]
eco_detailed_route CLOCK $route_args
set violations [eco_mend_violations CLOCK $drc_report $route_args]
if {![design_is_routed]} {
  error "The clock stage left unrouted nets"
}
puts "CLOCK route: $violations violations left, see clock_eco_drc.rpt"
if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [check_antennas]} {
  error "The clock stage's route left antenna violations"
}

# Fill, and write the database for the finishing stage
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/5_route.odb

# Time the result on fresh parasitics
set spef_after $::env(OBJECTS_DIR)/clock_eco_after.spef
eco_extract $spef_after
eco_read_spef $spef_after
eco_misses CLOCK after
clock_report after
report_checks -path_delay max -scenes slow -digits 1
report_checks -path_delay min -scenes fast -digits 1
puts "CLOCK done in [expr {[clock seconds] - $start}] s"
