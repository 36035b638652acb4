# Flat timing session of xtc_top

set flat_started [clock seconds]
set flat_failures {}

# Print one failure and keep it for the verdict
proc flat_fail {name detail} {
  lappend ::flat_failures $name
  puts "FAIL  $name: $detail"
}

# Stop on an input that cannot be read
proc flat_give_up {name detail} {
  puts "FAIL  $name: $detail"
  puts "Flat timing: could not run"
  exit 1
}

# Read a setting from the environment, with its allowed values
proc flat_setting {name default {allowed {}}} {
  set value $default
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set value $::env($name)
  }
  if {$value eq ""} {
    flat_give_up inputs "$name is not set"
  }
  if {[llength $allowed] && $value ni $allowed} {
    flat_give_up inputs "$name is $value, not one of $allowed"
  }
  return $value
}

# Check that a file exists and holds something
proc flat_file {name path} {
  if {![file isfile $path] || [file size $path] == 0} {
    flat_give_up inputs "$name: $path is missing or empty"
  }
  return $path
}

# Read the settings
set project [file dirname [file dirname [file normalize [info script]]]]
set corner [flat_setting FLAT_CORNER "" {slow fast}]
set mode [flat_setting FLAT_MODE "" {func shift}]
set parasitics [flat_setting FLAT_PARASITICS none {none estimated extracted}]
set clocks [flat_setting FLAT_CLOCKS propagated {propagated ideal}]
set out [flat_setting FLAT_OUT ""]
set platform [flat_setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set python [flat_setting PYTHON_EXE python3]
set unannotated_max [flat_setting FLAT_UNANNOTATED_MAX 0]
set levels {xtc_top xtc_slice xtc_estimator}
set netlists {}
set spefs {}
foreach level $levels {
  dict set netlists $level [flat_file "netlist of $level" [flat_setting FLAT_NETLIST_$level ""]]
  if {$parasitics ne "none"} {
    dict set spefs $level [flat_file "SPEF of $level" [flat_setting FLAT_SPEF_$level ""]]
  }
}
set sdc [flat_file "SDC of $mode" $project/constraints/xtc_top_$mode.sdc]
file mkdir $out
puts "Flat timing of xtc_top: $mode mode, $corner corner, parasitics $parasitics, clocks $clocks"
puts "Output in $out"

# Tell the SDC the mode and corner, as sign-off does
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) [dict get {slow SS fast FF} $corner]
set ::env(SIGNOFF_ROLE) $corner

# Read the Liberty of the corner: every Vt of the kit, and the memories' typical view
puts "-- libraries"
set process [dict get {slow SS fast FF} $corner]
set libs {}
foreach vt {L R SL} {
  foreach group {AO_211120 INVBUF_220122 OA_211120 SEQ_220123 SIMPLE_211120} {
    lassign [split $group _] kind date
    set pattern $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}VT_${process}_nldm_${date}.lib*
    set found [glob -nocomplain $pattern]
    if {[llength $found] != 1} {
      flat_give_up inputs "[llength $found] Liberty files match $pattern, not one"
    }
    lappend libs [lindex $found 0]
  }
}
set memory_cells {fakeregfile_128x64 fakeram_256x64}
foreach memory $memory_cells {
  lappend libs [flat_file "Liberty" $platform/lib/NLDM/$memory.lib]
}
suppress_msg 1212
foreach lib $libs {
  read_liberty $lib
}
puts "Read [llength $libs] Liberty files"

# Read and link the netlists of all levels
puts "-- netlists"
foreach level $levels {
  puts "$level: [dict get $netlists $level]"
  read_verilog [dict get $netlists $level]
}
set link_make_black_boxes 1
link_design xtc_top

# Check that each partition instance is linked to its netlist
set partitions {u_estimator xtc_estimator u_slice0 xtc_slice u_slice1 xtc_slice u_slice2 xtc_slice u_slice3 xtc_slice}
dict for {instance module} $partitions {
  set cell [get_cells -quiet $instance]
  if {![llength $cell]} {
    flat_fail link "$instance is not in the top netlist"
  } elseif {[get_property $cell ref_name] ne $module} {
    flat_fail link "$instance is a [get_property $cell ref_name], not a $module"
  } elseif {[$cell is_leaf]} {
    flat_fail link "$instance is a black box, since no netlist defines $module"
  }
}

# Check that every leaf instance with a connection has a Liberty cell
# Physical cells (taps, fill) have no Liberty view and no connection, so they are left out.
set leaves 0
set unlinked {}
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set inst [$iterator next]
  incr leaves
  if {[$inst liberty_cell] ne "NULL"} {
    continue
  }
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    if {[[$pins next] net] ne "NULL"} {
      lappend unlinked [get_full_name $inst]
      break
    }
  }
  $pins finish
}
$iterator finish
if {[llength $unlinked]} {
  flat_fail link "[llength $unlinked] connected instances have no Liberty cell: [lrange $unlinked 0 4]"
}
puts "Linked $leaves leaf instances"
if {[llength $flat_failures]} {
  puts "Flat timing: could not run"
  exit 1
}

# Rename top nets that share a name with an instance
# The SPEF reader takes NAME:N as pin N of the instance NAME, so such a net would lose its wire, as the top's clock
# delay chains did before their nets got a suffix. The net is renamed here and in the joined SPEF.
if {$parasitics ne "none"} {
  puts "-- parasitics"
  set renames {}
  foreach net [get_nets *] {
    set name [get_full_name $net]
    if {[sta::find_instance $name] eq "NULL"} {
      continue
    }
    if {![regexp {^[A-Za-z0-9_]+$} $name]} {
      flat_give_up parasitics "net $name shares a name with an instance and cannot be renamed"
    }
    set new ${name}_net
    while {[sta::find_net $new] ne "NULL" || [sta::find_instance $new] ne "NULL"} {
      append new _
    }
    set pins [get_pins -of_objects $net]
    make_net $new
    foreach pin $pins {
      disconnect_pin $name $pin
      connect_pin $new $pin
    }
    delete_net $name
    lappend renames $name $new
  }
  set file [open $out/renamed_nets.txt w]
  foreach {name new} $renames {
    puts $file "$name $new"
  }
  close $file
  puts "Renamed [expr {[llength $renames] / 2}] top nets that share a name with an instance, list in $out/renamed_nets.txt"
}

# Join the levels' parasitics into one flat SPEF
# It is read before the constraints, so that the SDC picks its mean-arrival register from extracted clock arrivals.
# OpenSTA keeps only one side of a net that crosses a partition port when each level is read with -path, so the
# port nets are joined here and the result is read once.
if {$parasitics ne "none"} {
  set arguments [list --renames $out/renamed_nets.txt $out/flat_$corner.spef [dict get $spefs xtc_top]]
  dict for {instance module} $partitions {
    lappend arguments $instance=[dict get $spefs $module]
  }
  if {[catch {exec $python $project/scripts/flat_timing_spef.py {*}$arguments 2>@1} message]} {
    puts $message
    flat_give_up parasitics "the SPEF files could not be joined"
  }
  puts $message
  read_spef $out/flat_$corner.spef
}

# Read the constraints of the mode, with clocks propagated once the tree is built
puts "-- constraints"
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $sdc
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# Hold scan enable low in functional mode, as sign-off's functional mode does
# The SDC keeps scan enable free for the flow's hold repair and holds it low
# only under sign-off. Left free, flat timing timed the shift paths into the SI
# pins at the functional period (-277.4 ps at SS on the fourth pass), which
# shift mode times at its own period.
# A scan flop takes D while its SE pin is low (Q follows SE ? SI : D), and the
# held scan_en holds every SE pin low, so no SI pin is read in functional
# mode: its setup and hold checks, which OpenSTA keeps under the case
# analysis, are cut. The fifth pass's flat timing read -108.1 ps at SS at the
# SI pins of chains entering the partitions. Shift mode times them.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set scan_inputs [get_pins -quiet -hierarchical */SI]
  if {[llength $scan_inputs]} {
    set_false_path -to $scan_inputs
  }
  puts "Held scan_en low, [llength $scan_inputs] SI pins cut"
}

# Hold the clock gates' test enable low in shift mode
# OpenSTA drops the gate's only rising CLK to GCLK arc once SE is held at 1, so the gated memories and registers
# would get no rising edge. SE at 0 leaves the same arc delays and keeps them timed.
if {$mode eq "shift"} {
  set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
  if {[llength $gates]} {
    set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
  }
  puts "Held SE low at [llength $gates] clock gates"
}

# Derate for on-chip variation as sign-off does, twice over on the memories' typical-only views
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
foreach memory $memory_cells {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$memory]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$memory]
}

# Read the parasitics again
# OpenSTA times a load that the SDC sets after read_spef wrongly until the SPEF is read again.
if {$parasitics ne "none"} {
  read_spef $out/flat_$corner.spef
}

# Count the drivers without parasitics
if {$parasitics ne "none"} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set file [open $out/unannotated.txt w]
  puts $file $annotation
  close $file
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation \
        -> missing listed partial]} {
    flat_give_up parasitics "the annotation report could not be read"
  }

  # Set apart the drivers on no net
  # The tree's dummy loads (clkload*) leave their outputs open. Such a pin drives no wire, so the SPEF has nothing
  # for it and its delay does not depend on parasitics. Every other driver must be annotated.
  set open_outputs 0
  set wired {}
  foreach name [split [string trim $listed] \n] {
    set name [string trim $name]
    if {$name eq ""} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && [$pin net] eq "NULL"} {
      incr open_outputs
    } else {
      lappend wired $name
    }
  }
  if {[llength $wired] != $missing - $open_outputs} {
    flat_give_up parasitics "the annotation report lists [expr {[llength $wired] + $open_outputs}] drivers, not $missing"
  }
  set detail "[llength $wired] wired drivers without parasitics and $partial partly without, at most $unannotated_max,\
    $open_outputs on no net set apart, list in $out/unannotated.txt"
  if {[llength $wired] + $partial > $unannotated_max} {
    if {[llength $wired]} {
      append detail ", such as [join [lrange $wired 0 2] {, }]"
    }
    flat_fail parasitics $detail
  } else {
    puts "pass  parasitics: $detail"
  }
}

# Check that every endpoint is constrained and every register clocked
puts "-- constraints check"
foreach {name flags} {unconstrained {0 0 0 0 1 0 0} unclocked {0 0 0 1 0 0 0}} {
  set count 0
  set examples {}
  foreach error [sta::check_timing_cmd {*}$flags] {
    incr count [llength [lrange $error 1 end]]
    lappend examples {*}[lrange $error 1 3]
  }
  if {$count} {
    flat_fail $name "$count pins, such as $examples"
  } else {
    puts "pass  $name: none"
  }
}

# Check that a rising edge reaches every register and memory clock pin
set memories [get_cells -quiet -hierarchical -filter "ref_name == fakeregfile_128x64 || ref_name == fakeram_256x64"]
set memory_pins {}
foreach inst $memories {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock] || [get_property $pin is_clock]} {
      lappend memory_pins $pin
    }
  }
}
set edgeless {}
foreach pin [concat [all_registers -edge_triggered -clock_pins] $memory_pins] {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    lappend edgeless [get_full_name $pin]
  }
}
if {[llength $edgeless]} {
  flat_fail clock_edges "[llength $edgeless] register or memory clock pins get no rising edge, such as [lrange $edgeless 0 2]"
} else {
  puts "pass  clock_edges: a rising edge reaches every register and memory clock pin"
}

# Name what the figures rest on
if {$parasitics eq "extracted" && $clocks eq "propagated"} {
  set basis "flat extracted timing"
} else {
  set basis "trial with $parasitics parasitics and $clocks clocks (not flat extracted timing)"
}
set flat_session 1
puts "Session ready in [expr {[clock seconds] - $flat_started}] s: $basis"
