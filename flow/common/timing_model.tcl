# Timing model of one level at one corner, with whole clock tree delays
#
# write_timing_model finds, for each clock port, the sink with the earliest and
# the one with the latest clock arrival, counting the clock tree delay inside a
# hardened partition (the min and max clock tree paths of its Liberty view).
# It then writes only the arrival at that sink's pin, without the delay inside
# the partition. At the top the latest sink is a flop inside a partition, so
# the max clock tree path came out as the partition clock pin's arrival and
# fell below the min, which was a flop of the top itself (220.7 against
# 301.8 ps at SS, release 1.0). Here the model is written as before, then each
# clock tree path gets the whole latency that report_clock_latency
# -include_internal_latency gives for the same sink: source latency (0, left to
# the chip), the network latency to the sink pin, and the delay inside it.
# Where no sink is a partition, the figures are the ones written.

# Latency figures of one clock, per source and sink edge
# Returns a dict {SOURCE_EDGE SINK_EDGE} -> {network_min network_max latency_min latency_max}
proc model_clock_latencies {clock} {
  sta::redirect_string_begin
  set failed [catch {report_clock_latency -clock [get_clocks $clock] -include_internal_latency -digits 4} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "timing model: report_clock_latency of clock $clock failed: $message"
  }
  set figures {}
  set edges ""
  set network {}
  foreach line [split $text \n] {
    if {[regexp {^(rise|fall) -> (rise|fall)$} [string trim $line] -> from to]} {
      set edges [list $from $to]
      set network {}
    } elseif {$edges ne "" && [regexp {^\s*(-?[0-9.]+)\s+network latency} $line -> value]} {
      lappend network $value
    } elseif {$edges ne "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $line -> low high]} {
      if {[llength $network] != 2} {
        error "timing model: clock $clock $edges: [llength $network] network latency figures in the report, 2 expected"
      }
      dict set figures $edges [list {*}$network $low $high]
      set edges ""
    }
  }
  if {[dict size $figures] == 0} {
    error "timing model: report_clock_latency gave no figures for clock $clock"
  }
  return $figures
}

# The one clock defined on a port
proc model_port_clock {port} {
  set found {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq $port} {
        lappend found [get_full_name $clock]
      }
    }
  }
  if {[llength $found] != 1} {
    error "timing model: port $port has [llength $found] clocks, one expected"
  }
  return [lindex $found 0]
}

# Put the whole latencies into the clock tree paths of a written Liberty file
# The written figure of each path must equal the network latency of the report
# (to 0.05 ps), so that the sink is known to be the same. The writer leaves
# positive_unate unwritten.
proc model_clock_tree_paths {lib_file} {
  # Match the model's figures, which carry no OCV derate
  unset_timing_derate
  set channel [open $lib_file]
  set lines [split [read $channel] \n]
  close $channel
  set pin ""
  set type ""
  set sense ""
  set table ""
  set changed 0
  set checked 0
  set out {}
  foreach line $lines {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {timing_type\s*:\s*"?(min|max)_clock_tree_path"?} $line -> type]} {
    } elseif {[regexp {timing_sense\s*:\s*"?(\w+)"?} $line -> sense]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall)\s*\(} $line -> table]} {
    } elseif {$type ne "" && $table ne "" && [regexp {^(\s*values\s*\(\s*")(-?[0-9.eE+-]+)("\s*\);.*)$} $line -> head value tail]} {
      set sink [expr {$table eq "cell_rise" ? "rise" : "fall"}]
      if {$sense eq "positive_unate" || $sense eq ""} {
        set source $sink
      } elseif {$sense eq "negative_unate"} {
        set source [expr {$sink eq "rise" ? "fall" : "rise"}]
      } else {
        error "timing model: $lib_file pin $pin: clock tree path with timing_sense '$sense'"
      }
      set figures [model_clock_latencies [model_port_clock $pin]]
      if {![dict exists $figures [list $source $sink]]} {
        error "timing model: $lib_file pin $pin: no latency for $source -> $sink"
      }
      lassign [dict get $figures [list $source $sink]] net_min net_max lat_min lat_max
      set net [expr {$type eq "min" ? $net_min : $net_max}]
      set lat [expr {$type eq "min" ? $lat_min : $lat_max}]
      if {abs($value - $net) > 0.05} {
        error "timing model: $lib_file pin $pin $type $source -> $sink: written $value, report's network latency $net"
      }
      incr checked
      if {abs($lat - $net) > 0.0001} {
        puts "Timing model: $pin $type clock tree path $source -> $sink: $value -> $lat ps (network $net, whole latency $lat)"
        set line "$head[format %.4f $lat]$tail"
        incr changed
      }
      set table ""
    } elseif {[regexp {^\s*timing\s*\(} $line]} {
      set type ""
      set sense ""
      set table ""
    }
    lappend out $line
  }
  set channel [open $lib_file w]
  puts -nonewline $channel [join $out \n]
  close $channel
  puts "Timing model: $checked clock tree figures read in [file tail $lib_file], $changed given the delay inside a partition"
}

# Write the model of the loaded level at one corner
proc write_level_model {corner library_name lib_file} {
  write_timing_model -scene $corner -library_name $library_name $lib_file
  model_clock_tree_paths $lib_file
}
