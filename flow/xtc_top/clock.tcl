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

# Clock measures and delay chains
source $::env(FLOW_DIR)/xtc_top/clock_procs.tcl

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
