# Clock measures and delay chains of the top's tree
#
# Shared by the clock tree stage and by the balance after detailed routing.

# Earliest and latest flop of a partition from its slow view, in ps
# The view gives the clock tree delay to its earliest and its latest flop.
proc partition_tree {master} {
  foreach library $::env(SLOW_LIB_FILES) {
    if {[file tail $library] ne "${master}_slow.lib"} {
      continue
    }
    set channel [open $library]
    set text [read $channel]
    close $channel
    if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} {
      utl::error FLW 973 "No time unit in $library."
    }
    set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
    set pattern {_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.e]+)"\)}
    if {[regexp "max$pattern" $text -> latest] && [regexp "min$pattern" $text -> earliest]} {
      return [list [expr {$earliest * $scale}] [expr {$latest * $scale}]]
    }
    utl::error FLW 970 "No clock tree path on the clock pin of $library."
  }
  utl::error FLW 971 "No slow view of $master."
}

# Mean clock tree delay of a partition's clock pin from its slow view, in ps
# The tree builder reads the latest flop and drives the pin early by it, while
# the balance aims the middle of the earliest and the latest at the top's mean.
proc partition_insertion {master} {
  lassign [partition_tree $master] earliest latest
  return [expr {($latest + $earliest) / 2.0}]
}

# Clock latency at a pin, in ps
# The arrival counts from the latest edge in the clocks' common period, so the
# latency is what is left over a whole number of the clock's periods.
proc pin_latency {pin clock} {
  set period [get_property [get_clocks $clock] period]
  return [expr {fmod([get_property $pin arrival_max_rise], $period)}]
}

# Mean clock latency at the flops of one clock, in ps
proc mean_latency {clock} {
  set block [ord::get_db_block]
  set total 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || ![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_full_name $clocks] ne $clock} {
      continue
    }
    set total [expr {$total + [pin_latency $pin $clock]}]
    incr count
  }
  if {!$count} {
    utl::error FLW 972 "No flop of $clock found."
  }
  return [expr {$total / $count}]
}

# Put a chain of buffers in front of some loads of a net
# The loads move to the chain's last net. Buffers are placed at the given
# point, and the detailed placer legalizes them later. A net named like an
# instance reads in SPEF as that instance's pin, so the nets get a suffix.
proc delay_loads {net loads count name location} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  lassign [lmap value $location {ord::microns_to_dbu $value}] x y
  for {set i 0} {$i < $count} {incr i} {
    set index [incr ::clock_delay_count]
    set buffer [odb::dbInst_create $block $master ${name}_$index]
    set output [odb::dbNet_create $block ${name}_${index}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $output
  }
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
}

# Delay some loads until the latency that a script measures meets the target
# A buffer's delay depends on where it lands, so the chain grows in rounds
# that are each measured again, and stops within half a buffer of the target.
proc delay_to_target {loads target measure name location} {
  set added 0
  for {set round 0} {$round < 6} {incr round} {
    set late [expr {$target - [eval $measure]}]
    if {$late < 15.0} {
      break
    }
    set count [expr {max(1, int($late / 30.0))}]
    delay_loads [[lindex $loads 0] getNet] $loads $count $name $location
    incr added $count
    estimate_parasitics -placement
  }
  return $added
}

# Mean latency of the core-clock flops on one leaf net, in ps
proc leaf_latency {net} {
  set total 0.0
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![[$inst getMaster] isSequential]} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_full_name $clocks] ne "clk"} {
      continue
    }
    set total [expr {$total + [pin_latency $pin clk]}]
    incr count
  }
  return [expr {$count ? $total / $count : ""}]
}
