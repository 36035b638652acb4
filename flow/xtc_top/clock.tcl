# Top clock tree

source $::env(FLOW_DIR)/common/macro_clock.tcl

# The top holds no memories, so this only records that none is detached
detach_macro_clocks

# Release the band fences
# They keep the units in their bands through global placement. The tree's
# buffers join no band, and with the fences in place the detailed placer finds
# no room for them outside the bands (DPL-0036).
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Mean clock tree delay of a partition's clock pin from its slow view, in ps
# The view gives the earliest and the latest flop. The tree builder reads the
# latest and drives the pin early by it, while the balance below aims the
# middle of the two at the top's mean.
proc partition_insertion {master} {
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
      return [expr {($latest + $earliest) / 2.0 * $scale}]
    }
    utl::error FLW 970 "No clock tree path on the clock pin of $library."
  }
  utl::error FLW 971 "No slow view of $master."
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

# Delay the early leaves of the core tree to the late ones
# The builder's H-tree spans the bands around the partitions with branches of
# five and six levels and some of over 200 um, and its leaves came 361 to 495
# ps from the clock pin at the placement estimate. A chain of buffers in front
# of each early leaf buffer brings it to within 15 ps of the leaves' 90th
# percentile: 450 to 490 ps after 623 buffers on the first pass's placement.
# Chains grow by about half of what is missing in each round, since a chain's
# delay depends on where its buffers land.
proc balance_leaves {} {
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    if {[string match clknet_leaf_* [$net getName]] && [leaf_latency $net] ne ""} {
      lappend leaves $net
    }
  }
  set latencies [lsort -real [lmap net $leaves {leaf_latency $net}]]
  set target [lindex $latencies [expr {[llength $latencies] * 9 / 10}]]
  puts [format "Clock: %d leaves from %.1f to %.1f ps, target %.1f ps" [llength $leaves] \
    [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] $target]
  set added 0
  for {set round 0} {$round < 8} {incr round} {
    set moved 0
    foreach net $leaves {
      set late [expr {$target - [leaf_latency $net]}]
      if {$late < 15.0} {
        continue
      }
      set driver [[$net getFirstOutput] getInst]
      set input [$driver findITerm A]
      set location [lmap value [lrange [$input getAvgXY] 1 2] {ord::dbu_to_microns $value}]
      set count [expr {max(1, int($late / 60.0))}]
      delay_loads [$input getNet] [list $input] $count [$driver getName]_delay $location
      incr added $count
      incr moved
    }
    if {!$moved} {
      break
    }
    estimate_parasitics -placement
  }
  set latencies [lmap net $leaves {leaf_latency $net}]
  puts [format "Clock: leaves from %.1f to %.1f ps after %d buffers" \
    [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] $added]
}

# Move flops that hang on the tree's upper nets to the nearest leaf of their tree
# The builder left the reset input's first flop (u_reset_bridge/rst_sample_n),
# which stands alone in a channel between two slices, on a net of the fourth
# level that its driver ran 50 um to: routed, it was clocked 75.4 ps before
# the port registers' mean at SS (limit 47.05 ps) with 151 ps of clock-pin
# slew at TT (limit 60 ps). On a leaf it gets the leaves' balanced latency.
# Leaves and upper nets carry their tree's name as a suffix (clk_regs,
# axi_clk), so a flop stays on its own clock.
proc move_flops_to_leaves {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_leaf_\d+_(.+)$} [$inst getName] -> tree]} {
      dict lappend leaves $tree $inst
    }
  }
  set moved 0
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^clkbuf_(?:\d+_)+([a-z].*)$} [[$driver getInst] getName] -> tree]
        || ![dict exists $leaves $tree]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || ![$master isSequential] || [$master isBlock]
          || [string match ICG* [$master getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] found pin_x pin_y
      set best ""
      foreach leaf [dict get $leaves $tree] {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      set leaf_net [[$best findITerm Y] getNet]
      $iterm disconnect
      $iterm connect $leaf_net
      incr moved
      puts [format "Clock: %s moved from %s to %s, %.1f um away" [[$iterm getInst] getName] \
        [$net getName] [$leaf_net getName] [expr {$best_distance / double($micron)}]]
    }
  }
  puts "Clock: $moved flops moved to leaves"
  estimate_parasitics -placement
}

# Balance the partitions and the AXI clock against the top's core flops
# Each partition's flops should meet the top's mean latency, which the tree
# builder aims at through the views' clock tree delay, and buffers in front of
# a partition's clock pin make up what is left. The AXI tree is far shallower
# than the core tree, and buffers at its root bring its flops to the same
# target (R7).
proc balance_clocks {} {
  set block [ord::get_db_block]
  set ::clock_delay_count 0
  move_flops_to_leaves
  balance_leaves
  set target [mean_latency clk]
  puts [format "Clock: core flops of the top at %.1f ps" $target]

  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set insertion [partition_insertion [[$inst getMaster] getName]]
    set measure [list expr "\[pin_latency \[get_pins $name/clk\] clk\] + $insertion"]
    puts [format "Clock: %s pin at %.1f ps, insertion %.1f ps, flops at %.1f ps" $name \
      [pin_latency [get_pins $name/clk] clk] $insertion [eval $measure]]
    set iterm [$inst findITerm clk]
    set location [lmap value [lrange [$iterm getAvgXY] 1 2] {ord::dbu_to_microns $value}]
    set count [delay_to_target [list $iterm] $target $measure ${name}_clock_delay $location]
    if {$count} {
      puts [format "Clock: %s flops at %.1f ps after %d buffers" $name [eval $measure] $count]
    }
  }

  puts [format "Clock: AXI flops at %.1f ps" [mean_latency axi_clk]]
  set port [$block findBTerm axi_clk]
  set box [[lindex [$port getBPins] 0] getBBox]
  set location [list [expr {[ord::dbu_to_microns [$box xMin]] - 4.0}] [ord::dbu_to_microns [$box yMin]]]
  set count [delay_to_target [[$port getNet] getITerms] $target {mean_latency axi_clk} axi_clock_delay $location]
  if {$count} {
    puts [format "Clock: AXI flops at %.1f ps after %d buffers" [mean_latency axi_clk] $count]
  }
}

# Repair slew and capacitance ahead of setup, and allow hold repair more buffers
# The nets from the north band's bus stops run down the channels to the
# partitions' pins. Once the fences are released, their buffers can stay in the
# channels, and the routed top of the first pass had up to 850 ps of slew on
# them. Hold repair may add more than the flow's default of 20% of instances,
# since every one of the top's 1,000 or so inputs may arrive with the mean
# clock. It stopped at 3,809 buffers (RSZ-0060) with 2,307 endpoints to go.
rename repair_timing_helper flow_repair_timing_helper
proc repair_timing_helper {args} {
  if {"-hold" ni $args} {
    repair_design_helper
  }
  flow_repair_timing_helper -max_buffer_percent 60 {*}$args
}
