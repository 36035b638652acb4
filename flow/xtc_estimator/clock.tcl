# Estimator clock tree

source $::env(FLOW_DIR)/common/macro_clock.tcl

# Hang the memory clock gates two levels above the leaves
# Each gate clocks both ports of its memory, so the read-modify-write path
# from the registered read data back to the write port limits how early the
# clock may come. Two levels give the memory inputs about 40 ps toward their
# 50 ps of hold and cost that much of the accumulate path's margin.
set ::memory_gate_levels 2

# Take the memory clock gates off the root before the tree is built
detach_macro_clocks

# Repair hold after the tree with a margin of 30 ps
# Global routing moved the estimator's hold slack by up to 93 ps against the
# placement estimate. At a 15 ps margin the repair after global routing faced
# 667 endpoints and had not ended after 45 minutes, and a 60 ps margin here
# added 14.7% of area. What remains after routing is left to an ECO.
set ::env(HOLD_SLACK_MARGIN) 30

# Give the memory clock gates a buffer of their own, and move flops off the
# tree's upper nets
# Read at the placement estimate of the previous rebuild, the four bank clock
# gates hung on one net two levels above the leaves, and the wire out to the
# four banks made that quarter of the tree 10 ps late at the next level; its
# port registers came last, and routed they stood 69 ps after the port
# registers' mean at SS. A buffer beside that net's driver, on the same input,
# now drives the gates, so the gates keep their early clock and the net its
# own load. The reset_n flop sat on a net of the fourth level with eleven
# buffers, 34 ps before the mean, with a slew of 74.9 ps at TT against the
# 60 ps clock-pin limit; such flops move to the nearest leaf.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc balance_clocks {} {
  set block [ord::get_db_block]

  # One buffer for each net that carries memory clock gates
  set gate_nets [dict create]
  foreach iterm $::detached_memory_gates {
    dict lappend gate_nets [[$iterm getNet] getName] $iterm
  }
  set count 0
  dict for {name gates} $gate_nets {
    set net [$block findNet $name]
    set driver [clock_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      puts "Clock: $name has no buffer as driver, its memory gates stay on it"
      continue
    }
    set source [$driver getInst]
    set input [$source findITerm A]
    set buffer [odb::dbInst_create $block [$source getMaster] clkbuf_memory_[incr count]]
    set output [odb::dbNet_create $block clknet_memory_$count]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [$input getNet]
    [$buffer findITerm Y] connect $output
    lassign [$source getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach gate $gates {
      $gate disconnect
      $gate connect $output
    }
    puts "Clock: [llength $gates] memory gates moved from $name to [$buffer getName] beside [$source getName]"
  }

  # Flops on nets above the leaves move to the nearest leaf
  set leaves {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]} {
      lappend leaves $inst
    }
  }
  foreach net [$block getNets] {
    set driver [clock_driver $net]
    if {$driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]]
        || [string match clkbuf_leaf_* [[$driver getInst] getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal] || ![$master isSequential] || [$master isBlock]
          || [string match ICG* [$master getName]] || [is_memory_pin $iterm]} {
        continue
      }
      lassign [$iterm getAvgXY] found pin_x pin_y
      set best ""
      foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      set leaf_net [[clock_driver_of $best] getNet]
      $iterm disconnect
      $iterm connect $leaf_net
      puts [format "Clock: %s moved from %s to %s, %.1f um away" [$inst getName] [$net getName] \
        [$leaf_net getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    }
  }
}

proc clock_driver_of {inst} {
  return [$inst findITerm Y]
}

# Bring each upper tree buffer to its loads, and split the widest leaves
# In the routed estimator of the previous rebuild, the fourth-level buffer of
# the pattern port registers' quarter stood at (19.3, 101.3) um, beside its
# twin, while its nine leaves lay 20 to 30 um east, and the leaf of the pattern
# port registers spanned 25.8 um, with five of its sixteen flops 11 to 16 um
# west of the rest. Its wires took 90 ps at FF, its flops came up to 109 ps
# after the port registers' mean at SS (limit 47 ps) and at 76.5 ps of clock
# slew at TT (limit 60 ps), and one hold path into them failed by 5.2 ps after
# the ECO stage's second route. Each buffer above the leaves that stands more
# than 10 um from the centre of its loads moves there. A leaf whose sinks span
# more than the builder's 20 um cluster diameter (half perimeter of their box)
# gets a second buffer of the same size on the same input, split at the widest
# gap along the box's longer side, and each buffer moves to the centre of its
# own sinks.
proc load_centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc centre_tree_buffers {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [string match clkbuf_leaf_* [$inst getName]]} {
      continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {![llength $loads]} {
      continue
    }
    lassign [load_centre $loads] x y
    lassign [$inst getLocation] old_x old_y
    set distance [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]
    if {$distance > $limit} {
      $inst setLocation $x $y
      incr moved
      puts [format "Clock: %s moved %.1f um to the centre of its %d loads" [$inst getName] $distance [llength $loads]]
    }
  }
  puts "Clock: $moved tree buffers moved"
}

proc split_wide_leaves {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
      }
    }
    if {[llength $sinks] < 4} {
      continue
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set span [expr {($dx + $dy) / double($dbu)}]
    if {$span <= $limit} {
      continue
    }
    set axis [expr {$dx >= $dy ? 1 : 2}]
    set sinks [lsort -integer -index $axis $sinks]
    set cut 2
    set widest -1
    for {set i 2} {$i <= [llength $sinks] - 2} {incr i} {
      set gap [expr {[lindex $sinks $i $axis] - [lindex $sinks [expr {$i - 1}] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $i
      }
    }
    set clone [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split]
    set output [odb::dbNet_create $block [$net getName]_split]
    $output setSigType CLOCK
    [$clone findITerm A] connect [[$inst findITerm A] getNet]
    [$clone findITerm Y] connect $output
    foreach sink [lrange $sinks $cut end] {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $output
    }
    foreach buffer [list $inst $clone] part [list [lrange $sinks 0 [expr {$cut - 1}]] [lrange $sinks $cut end]] {
      lassign [load_centre [lmap sink $part {lindex $sink 0}]] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
    incr split
    puts [format "Clock: %s split %d and %d, %d sinks over %.1f um" [$inst getName] $cut \
      [expr {[llength $sinks] - $cut}] [llength $sinks] $span]
  }
  puts "Clock: $split leaves split"
}

rename balance_clocks balance_memory_clocks
proc balance_clocks {} {
  balance_memory_clocks
  split_wide_leaves 20.0
  centre_tree_buffers 10.0
}
