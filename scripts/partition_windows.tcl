# Partition launch windows from flat timing

puts "-- partition windows"
if {$clocks ne "propagated"} {
  flat_fail windows "clocks are ideal, so there is no launch window to measure"
  return
}

# Budget of the partitions' SDC
# The minimum input and output delay of -56 ps is 50 ps of launch window and 6 ps that flat timing loses against a
# partition's own run. FLAT_WINDOW_LIMIT_PS replaces the 50 ps only to show that the check can fail.
set window_limit 50.0
if {[info exists ::env(FLAT_WINDOW_LIMIT_PS)]} {
  set window_limit $::env(FLAT_WINDOW_LIMIT_PS)
}

# Give the clock pin of the register that holds a data pin, or an empty string for a port or a memory
proc register_clock_pin {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {![llength $cell]} {
    return ""
  }
  set clock_pins {}
  foreach other [get_pins -of_objects $cell] {
    if {[get_property $other is_register_clock]} {
      lappend clock_pins $other
    }
  }
  if {[llength $clock_pins] != 1} {
    return ""
  }
  return [lindex $clock_pins 0]
}

# Collect the registers on each side of every partition port
# Inputs launch in the top and capture inside the partition, outputs the other way round. A register counts as the
# partition's when its instance lies under the partition.
set file [open $out/windows.csv w]
puts $file "# Launch and capture windows against each partition's port registers, $mode mode, $corner corner: $basis"
puts $file "# Written by scripts/partition_windows.tcl"
puts $file "partition,port_registers,mean_ps,top_launch_registers,earliest_launch_ps,input_window_ps,top_capture_registers,latest_capture_ps,output_window_ps,limit_ps"
dict for {instance module} $partitions {
  set inside {}
  set launch {}
  set capture {}
  set skipped 0
  foreach pin [get_pins $instance/*] {
    set direction [get_property $pin direction]
    if {[get_property $pin name] eq "clk" || $direction ni {input output}} {
      continue
    }
    if {$direction eq "input"} {
      set near [get_fanout -from $pin -endpoints_only -flat]
      set far [get_fanin -to $pin -startpoints_only -flat]
    } else {
      set near [get_fanin -to $pin -startpoints_only -flat]
      set far [get_fanout -from $pin -endpoints_only -flat]
    }
    foreach end $near {
      set clock_pin [expr {[get_property $end is_register_clock] ? $end : [register_clock_pin $end]}]
      if {$clock_pin eq "" || [level_of [get_full_name $clock_pin]] ne $instance} {
        incr skipped
        continue
      }
      dict set inside [get_full_name $clock_pin] [rise_arrival $clock_pin]
    }
    foreach end $far {
      set clock_pin [expr {[get_property $end is_register_clock] ? $end : [register_clock_pin $end]}]
      if {$clock_pin eq "" || [level_of [get_full_name $clock_pin]] eq $instance} {
        incr skipped
        continue
      }
      if {$direction eq "input"} {
        dict set launch [get_full_name $clock_pin] [rise_arrival $clock_pin]
      } else {
        dict set capture [get_full_name $clock_pin] [rise_arrival $clock_pin]
      }
    }
  }

  # Compare the earliest launch and the latest capture with the partition's mean
  set times [lsearch -all -inline -not [dict values $inside] ""]
  set launch_times [lsort -real [lsearch -all -inline -not [dict values $launch] ""]]
  set capture_times [lsort -real [lsearch -all -inline -not [dict values $capture] ""]]
  if {![llength $times] || ![llength $launch_times] || ![llength $capture_times]} {
    flat_fail windows "$instance: [llength $times] port registers, [llength $launch_times] launching and\
      [llength $capture_times] capturing top registers with a clock arrival"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set earliest [lindex $launch_times 0]
  set latest [lindex $capture_times end]
  set input_window [expr {$mean - $earliest}]
  set output_window [expr {$latest - $mean}]
  puts $file [join [list $instance [llength $times] [format %.1f $mean] [llength $launch_times] [format %.1f $earliest] \
    [format %.1f $input_window] [llength $capture_times] [format %.1f $latest] [format %.1f $output_window] \
    [format %.1f $window_limit]] ,]
  set detail [format "%s: launch up to %.1f ps before and capture up to %.1f ps after the mean of %d port registers\
    (%.1f ps), limit %.1f ps, %d port-side pins without a register clock set apart" $instance $input_window \
    $output_window [llength $times] $mean $window_limit $skipped]
  if {$input_window > $window_limit || $output_window > $window_limit} {
    flat_fail windows $detail
  } else {
    puts "pass  windows: $detail"
  }
}
close $file
puts "Windows in $out/windows.csv"
