# Flat timing across the levels

source [file join [file dirname [file normalize [info script]]] flat_timing_session.tcl]

# Collect the partition ports that a crossing path goes through
# Clock ports are left out, since the clock table covers them.
set boundary {}
dict for {instance module} $partitions {
  foreach pin [get_pins $instance/*] {
    if {[get_property $pin name] ne "clk"} {
      lappend boundary $pin
    }
  }
}
puts "Crossing paths go through [llength $boundary] partition ports"

# Sum the worst slack of each failing endpoint among some paths
proc endpoint_figures {ends} {
  set worst ""
  set total 0.0
  set failing 0
  set seen {}
  foreach end $ends {
    set slack [get_property $end slack]
    set pin [get_full_name [get_property $end endpoint]]
    if {![string is double -strict $slack] || [dict exists $seen $pin]} {
      continue
    }
    dict set seen $pin 1
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  return [list $worst $total $failing]
}

# Report setup and hold over all paths and over crossing paths
set figures {}
foreach {check side} {setup max hold min} {
  puts "-- $check"
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set failing [sta::endpoint_violation_count $side]
  dict set figures ${check}_wns_ps [format %.1f $worst]
  dict set figures ${check}_tns_ps [format %.1f $total]
  dict set figures ${check}_failing_endpoints $failing
  set detail [format "WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $worst $total $failing]
  if {$worst < 0} {
    flat_fail $check $detail
  } else {
    puts "pass  $check: $detail"
  }

  # Take the worst crossing path of each endpoint, all those that fail and at least the worst
  set crossing [find_timing_paths -through $boundary -path_delay $side -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  if {![llength $crossing]} {
    set crossing [find_timing_paths -through $boundary -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  }
  if {![llength $crossing]} {
    flat_fail ${check}_crossing "no path crosses a partition port"
    continue
  }
  lassign [endpoint_figures $crossing] worst total failing
  dict set figures ${check}_crossing_wns_ps [format %.1f $worst]
  dict set figures ${check}_crossing_tns_ps [format %.1f $total]
  dict set figures ${check}_crossing_failing_endpoints $failing
  set detail [format "crossing a partition port: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $worst $total $failing]
  if {$worst < 0} {
    flat_fail ${check}_crossing $detail
  } else {
    puts "pass  ${check}_crossing: $detail"
  }

  # Write the worst paths, crossing ones apart
  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -fields {slew cap input_pin} \
    -digits 1 > $out/${check}_paths.rpt
  report_checks -path_delay $side -group_path_count 200 -endpoint_path_count 1 -format end \
    > $out/${check}_endpoints.rpt
  report_checks -through $boundary -path_delay $side -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap input_pin} -digits 1 > $out/${check}_crossing_paths.rpt
  report_checks -through $boundary -path_delay $side -group_path_count 200 -endpoint_path_count 1 -format end \
    > $out/${check}_crossing_endpoints.rpt
}

# Write the worst slack through each partition port group
# A group is the ports of one partition that share a name up to the first
# underscore and a direction, as the partitions' constraints budget them.
set groups [dict create]
foreach pin $boundary {
  set instance [get_full_name [get_cells -of_objects $pin]]
  set name [get_property $pin name]
  regsub {\[.*$} $name {} base
  if {[regexp {^([a-z]+)_} $base -> prefix]} {
    set base ${prefix}_*
  }
  dict lappend groups [list [dict get $partitions $instance] $base [get_property $pin direction]] $pin
}
set file [open $out/boundary.csv w]
puts $file "# Worst slack through each partition port group, $mode mode, $corner corner: $basis"
puts $file "# Written by scripts/flat_timing.tcl"
puts $file "partition,group,direction,pins,setup_ps,hold_ps"
foreach key [lsort [dict keys $groups]] {
  set pins [dict get $groups $key]
  set row [concat $key [llength $pins]]
  foreach side {max min} {
    set paths [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths]} {
      lappend row [format %.1f [get_property [lindex $paths 0] slack]]
    } else {
      lappend row unconstrained
    }
  }
  puts $file [join $row ,]
}
close $file
puts "Port groups in $out/boundary.csv"

# Write the summary that the documents quote
set file [open $out/summary.csv w]
puts $file "# Flat timing of xtc_top, $mode mode, $corner corner: $basis"
puts $file "# Written by scripts/flat_timing.tcl from [join [dict values $netlists] {, }]"
puts $file "figure,value"
puts $file "mode,$mode"
puts $file "corner,$corner"
puts $file "parasitics,$parasitics"
puts $file "clocks,$clocks"
puts $file "basis,$basis"
dict for {name value} $figures {
  puts $file "$name,$value"
}
puts $file "failures,[join $flat_failures { }]"
close $file
puts "Summary in $out/summary.csv"

# Build the clock table in the same session when asked
if {[info exists ::env(FLAT_CLOCK_TABLE)] && $::env(FLAT_CLOCK_TABLE) eq "1"} {
  source $project/scripts/clock_table.tcl
  source $project/scripts/partition_windows.tcl
}

# Sum up
set elapsed [expr {[clock seconds] - $flat_started}]
if {[llength $flat_failures]} {
  puts "Flat timing: FAIL ([join $flat_failures {, }]), $mode $corner, $basis, $elapsed s"
  exit 1
}
puts "Flat timing: pass, $mode $corner, $basis, $elapsed s"
