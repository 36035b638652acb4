# Clock figures of the hand-off views, beyond what the timing model gives
#
# Only make views reads this file; no stage of the flow does.

# Count the memories' clock pins, and at the top the partitions' sinks, as
# clock tree sinks
# report_clock_latency, and so the model's clock tree paths, counts register
# clock pins only. A memory's write clock pin (wclk) is not one, though it is
# the earliest sink of a slice (104.8 ps at SS against 130.3 ps at its first
# flop, release 1.0). Each clock tree path is widened to the earliest and the
# latest arrival at a memory clock pin of its clock, without OCV derate.
# Returns the number of figures changed.
proc views_memory_sinks {lib_file} {
  unset_timing_derate
  set memories [get_cells -quiet -hierarchical -filter "ref_name == fakeregfile_128x64 || ref_name == fakeram_256x64"]
  # clock -> {min rise, min fall, max rise, max fall} lists of arrivals
  set arrivals {}
  set pins 0
  foreach inst $memories {
    foreach pin [get_pins -of_objects $inst] {
      if {!([get_property $pin is_register_clock] || [get_property $pin is_clock])} {
        continue
      }
      set clocks [lmap clock [get_property $pin clocks] {get_property $clock name}]
      if {[llength $clocks] != 1} {
        error "views: memory clock pin [get_full_name $pin] has clocks {$clocks}, one expected"
      }
      # A falling arrival counts from the clock's falling edge at half the
      # period (the constraints give no other waveform); the trees hold
      # buffers and clock gates only, so each edge comes from the same edge
      set half [expr {[get_property [get_clocks [lindex $clocks 0]] period] / 2.0}]
      foreach key {min_rise min_fall max_rise max_fall} {
        set time [get_property $pin arrival_$key]
        if {![string is double -strict $time] || abs($time) > 1e6} {
          error "views: memory clock pin [get_full_name $pin] has no $key arrival"
        }
        if {[string match *_fall $key]} {
          set time [expr {$time - $half}]
        }
        if {$time <= 0 || $time >= $half} {
          error "views: memory clock pin [get_full_name $pin] $key latency $time ps lies outside 0 to $half ps"
        }
        dict lappend arrivals [lindex $clocks 0] $key $time
      }
      incr pins
    }
  }
  if {[llength $memories] && !$pins} {
    error "views: [llength $memories] memories without a clock pin"
  }

  # At the top, each partition's sinks: the arrival at its clock pin and the
  # clock tree paths of the partition's view that make views wrote before
  # this one. The partitions' abstracts, which the top's model reads, count
  # register clock pins only.
  set partitions [get_cells -quiet -hierarchical -filter "ref_name == xtc_slice || ref_name == xtc_estimator"]
  foreach inst $partitions {
    set ref [get_property $inst ref_name]
    set view [file join [file dirname $lib_file] ${ref}_[lindex [split [file rootname [file tail $lib_file]] _] end].lib]
    if {![file isfile $view]} {
      error "views: the view $view of partition [get_full_name $inst] is missing"
    }
    set internal [views_clock_tree_paths $view]
    foreach pin [get_pins -of_objects $inst] {
      set port [get_property $pin lib_pin_name]
      if {![dict exists $internal $port]} {
        continue
      }
      set clocks [lmap clock [get_property $pin clocks] {get_property $clock name}]
      if {[llength $clocks] != 1} {
        error "views: partition clock pin [get_full_name $pin] has clocks {$clocks}, one expected"
      }
      set half [expr {[get_property [get_clocks [lindex $clocks 0]] period] / 2.0}]
      foreach key {min_rise min_fall max_rise max_fall} {
        set time [get_property $pin arrival_$key]
        if {![string is double -strict $time] || abs($time) > 1e6} {
          error "views: partition clock pin [get_full_name $pin] has no $key arrival"
        }
        if {[string match *_fall $key]} {
          set time [expr {$time - $half}]
        }
        if {![dict exists $internal $port $key]} {
          error "views: $view has no $key clock tree path on $port"
        }
        dict lappend arrivals [lindex $clocks 0] $key [expr {$time + [dict get $internal $port $key]}]
      }
      incr pins
    }
  }
  if {!$pins} {
    puts "Views: no memory or partition clock pin in this level"
    return 0
  }

  set channel [open $lib_file]
  set lines [split [read $channel] \n]
  close $channel
  set pin ""
  set type ""
  set table ""
  set changed 0
  set out {}
  foreach line $lines {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {timing_type\s*:\s*"?(min|max)_clock_tree_path"?} $line -> type]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall)\s*\(} $line -> table]} {
    } elseif {$type ne "" && $table ne "" && [regexp {^(\s*values\s*\(\s*")(-?[0-9.eE+-]+)("\s*\);.*)$} $line -> head value tail]} {
      set clock [model_port_clock $pin]
      set edge [expr {$table eq "cell_rise" ? "rise" : "fall"}]
      if {[dict exists $arrivals $clock]} {
        set times {}
        foreach {key time} [dict get $arrivals $clock] {
          if {$key eq "${type}_$edge"} {
            lappend times $time
          }
        }
        set times [lsort -real $times]
        set extreme [expr {$type eq "min" ? [lindex $times 0] : [lindex $times end]}]
        if {($type eq "min" && $extreme < $value - 0.001) || ($type eq "max" && $extreme > $value + 0.001)} {
          puts "Views: $pin $type clock tree path $edge: $value -> [format %.4f $extreme] ps at a memory or partition sink"
          set line "$head[format %.4f $extreme]$tail"
          incr changed
        }
      }
      set table ""
    } elseif {[regexp {^\s*timing\s*\(} $line]} {
      set type ""
      set table ""
    }
    lappend out $line
  }
  set channel [open $lib_file w]
  puts -nonewline $channel [join $out \n]
  close $channel
  puts "Views: $pins memory and partition clock pins, $changed clock tree figures of [file tail $lib_file] taken from them"
  return $changed
}

# Clock tree paths of a written view: {pin {min_rise value min_fall value ...}}
proc views_clock_tree_paths {lib_file} {
  set channel [open $lib_file]
  set lines [split [read $channel] \n]
  close $channel
  set figures {}
  set pin ""
  set type ""
  set table ""
  foreach line $lines {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {timing_type\s*:\s*"?(min|max)_clock_tree_path"?} $line -> type]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall)\s*\(} $line -> table]} {
    } elseif {$type ne "" && $table ne "" && [regexp {^\s*values\s*\(\s*"(-?[0-9.eE+-]+)"\s*\);} $line -> value]} {
      dict set figures $pin ${type}_[expr {$table eq "cell_rise" ? "rise" : "fall"}] $value
      set table ""
    } elseif {[regexp {^\s*timing\s*\(} $line]} {
      set type ""
      set table ""
    }
  }
  if {![dict size $figures]} {
    error "views: $lib_file has no clock tree path"
  }
  return $figures
}

# Write what the constraints' driving cell adds to each clock port's latency
# The timing model is written without the ports' driving cells, since the chip
# times the clock port with its own driver. Flat timing, and so its clock
# table, counts the driving cell of the block's constraints. This writes, for
# each clock port that has one, the whole latency (rising, without OCV
# derate) without and with it, so that the two can be compared.
proc views_clock_drivers {csv} {
  unset_timing_derate
  set drivers {}
  set channel [open $::env(RESULTS_DIR)/6_final.sdc]
  foreach line [split [read $channel] \n] {
    if {[regexp {^set_driving_cell .*\[get_ports \{?([^\]\}]+)\}?\]$} $line -> port]} {
      dict set drivers $port $line
    }
  }
  close $channel
  set rows {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [get_full_name $source]
      if {![dict exists $drivers $port]} {
        continue
      }
      lappend rows [list [get_property $clock name] $port [dict get $drivers $port]]
    }
  }
  set out [open $csv w]
  puts $out "# Written by flow/common/views_clock.tcl: rising clock latency from each clock port, without OCV derate, in ps"
  puts $out "# without and with the driving cell of the block's constraints on the port, and the difference"
  puts $out "clock,port,min_without,max_without,min_with,max_with,min_added,max_added"
  set before {}
  foreach row $rows {
    lassign $row clock port command
    dict set before $clock [dict get [model_clock_latencies $clock] {rise rise}]
  }
  foreach row $rows {
    lassign $row clock port command
    eval $command
  }
  foreach row $rows {
    lassign $row clock port command
    lassign [dict get $before $clock] - - low0 high0
    lassign [dict get [model_clock_latencies $clock] {rise rise}] - - low1 high1
    puts $out [join [list $clock $port $low0 $high0 $low1 $high1 [format %.4f [expr {$low1 - $low0}]] \
      [format %.4f [expr {$high1 - $high0}]]] ,]
    puts "Views: $port driving cell adds [format %.1f [expr {$low1 - $low0}]] / [format %.1f [expr {$high1 - $high0}]] ps to the min / max latency of $clock"
  }
  close $out
  puts "Views: wrote [file tail $csv], [llength $rows] clock ports with a driving cell"
}
