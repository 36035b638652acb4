# Procedures of the register file ECO

# Name of a register without the suffix that Yosys gives its flop
# u_register_file/response_rdata\[20\]$_SDFFCE_PN0P_ is
# u_register_file/response_rdata[20].
proc eco1_register_name {name} {
  regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} $name] {} name
  return $name
}

# Pattern that finds a database name in the timer
# Names of bus bits below the top keep their escaped brackets in the database,
# and the top's own bus nets have bare ones.
proc eco1_pattern {name} {
  if {[string first "\\\[" $name] >= 0} {
    return $name
  }
  return [string map {[ \\[ ] \\]} $name]
}

# Flop of the loaded block with a register's name
proc eco1_find_register {register} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isSequential] && [eco1_register_name [$inst getName]] eq $register} {
      return $inst
    }
  }
  return NULL
}

# Driver of a net: {inst INST PIN} or {port NAME}
proc eco1_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  error "ECO1: net [$net getName] has no driver"
}

# Fan-in cone of the registers' D pins in the loaded netlist
# The cone stops at flops, hardened blocks and ports. Returns a dict with
#   cells: {NAME MASTER {PIN NET ...}} of every gate in the cone,
#   inputs: {NET DRIVER} for each net that a flop, block or port drives,
#   registers: {REGISTER FLOP MASTER {PIN NET ...}} of each register.
# Nets are the netlist's names, which the database does not share.
proc eco1_cones {registers} {
  set cells {}
  set inputs [dict create]
  set flops {}
  set seen [dict create]
  set pending {}
  foreach register $registers {
    set flop [eco1_find_register $register]
    if {$flop eq "NULL"} {
      error "ECO1: no register $register in the netlist"
    }
    set pins {}
    foreach iterm [$flop getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    lappend flops [list $register [$flop getName] [[$flop getMaster] getName] $pins]
    lappend pending [[$flop findITerm D] getNet]
  }

  # Walk back from each D net to the flops, blocks and ports
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [eco1_driver $net]
    if {[lindex $driver 0] eq "port"} {
      dict set inputs [$net getName] $driver
      continue
    }
    set inst [[ord::get_db_block] findInst [lindex $driver 1]]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      dict set inputs [$net getName] $driver
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL" || [$pin_net isSpecial]} {
        continue
      }
      lappend pins [[$iterm getMTerm] getName] [$pin_net getName]
      if {[$iterm isInputSignal]} {
        lappend pending $pin_net
      }
    }
    lappend cells [list [$inst getName] [$master getName] $pins]
  }
  return [dict create cells $cells inputs $inputs registers $flops]
}

# Database name of a gate or net copied from the netlist
# u_register_file/_1609_ becomes u_register_file/eco1_1609_, and a number is
# appended where the name is taken.
proc eco1_new_name {name kind} {
  set block [ord::get_db_block]
  regsub {^(.*/)?_?([^/]+)$} $name {\1eco1_\2} base
  set candidate $base
  for {set index 1} {1} {incr index} {
    set taken [expr {$kind eq "net" ? [$block findNet $candidate] : [$block findInst $candidate]}]
    if {$taken eq "NULL"} {
      return $candidate
    }
    set candidate ${base}_$index
  }
}

proc eco1_new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] [eco1_new_name $name net]]
}

# Copy the cones into the loaded database
# Changed registers lose their D net, new registers are created as the scan
# twin of their netlist flop, and each cone input is joined to the database
# net of the same flop, block or port. Returns a dict of old_nets (the D nets
# that were taken off), changed, new_flops and new_cells.
proc eco1_copy_cones {cones} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set net_map [dict create]
  set d_nets [dict create]
  set old_nets {}
  set changed {}
  set new_flops {}
  set new_cells {}

  # Take the D pins of the changed registers, and create the new ones
  foreach entry [dict get $cones registers] {
    lassign $entry register flop_name master pins
    set flop [eco1_find_register $register]
    if {$flop eq "NULL"} {
      if {![regexp {^DFF([HL])QNx([1-3])_(ASAP7_75t_\w+)$} $master -> edge drive suffix]} {
        error "ECO1: new register $register has no scan twin for $master"
      }
      set flop [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_$suffix] $flop_name]
      puts "ECO1 registers: $register added as [$flop getName] ([[$flop getMaster] getName])"
      lappend new_flops $flop
      lappend new_cells $flop
      set net [dict get $pins QN]
      dict set net_map $net [eco1_new_net $net]
      [$flop findITerm QN] connect [dict get $net_map $net]
    } else {
      set d [$flop findITerm D]
      lappend old_nets [[$d getNet] getName]
      $d disconnect
      lappend changed $flop
      puts "ECO1 registers: $register ([$flop getName]) takes the new cone"
    }
    dict set d_nets [$flop getName] [dict get $pins D]
  }

  # Join the cone inputs to the database's nets
  # Each input takes the copy of its signal nearest to the changed registers,
  # since a flop's own output net may have been split by buffers towards far
  # loads. Joined at the flop, the trial's cones loaded one x1 flop with 49 fF
  # and 631 ps of slew.
  set target [eco1_centroid $changed]
  set input_buffers {}
  dict for {net driver} [dict get $cones inputs] {
    if {[dict exists $net_map $net]} {
      continue
    }
    if {[lindex $driver 0] eq "port"} {
      set bterm [$block findBTerm [lindex $driver 1]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "ECO1: no port [lindex $driver 1] for cone input $net"
      }
      dict set net_map $net [$bterm getNet]
      continue
    }
    lassign $driver - inst_name pin
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
      error "ECO1: cone input $net from $inst_name/$pin has no net in the database"
    }
    set copy [eco1_nearest_copy [[$inst findITerm $pin] getNet] $target]

    # Drive a far cone from a buffer beside the source
    # The source's other loads then see one buffer input in place of the
    # cone's wire.
    set source [[$copy getFirstOutput] getInst]
    if {[eco1_distance $source {*}$target] > $::env(ECO1_BUFFER_DISTANCE)} {
      set buffer [odb::dbInst_create $block [$db findMaster $::env(ECO1_BUFFER_CELL)] [eco1_new_name input_buffer inst]]
      set output [eco1_new_net input]
      [$buffer findITerm A] connect $copy
      [$buffer findITerm Y] connect $output
      $buffer setOrient R0
      $buffer setLocation {*}[$source getLocation]
      $buffer setPlacementStatus PLACED
      lappend input_buffers $buffer
      puts [format "ECO1 inputs: %s buffered beside %s, %.1f um from the changed registers" [$copy getName] \
        [$source getName] [eco1_distance $source {*}$target]]
      set copy $output
    }
    dict set net_map $net $copy
  }

  # Create the gates
  foreach cell [dict get $cones cells] {
    lassign $cell name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] [eco1_new_name $name inst]]
    lappend new_cells $inst
    foreach {pin net} $pins {
      if {![dict exists $net_map $net]} {
        dict set net_map $net [eco1_new_net $net]
      }
      [$inst findITerm $pin] connect [dict get $net_map $net]
    }
  }

  # Join each register to its new D net
  dict for {flop_name net} $d_nets {
    if {![dict exists $net_map $net]} {
      error "ECO1: D net $net of $flop_name is not in the cones"
    }
    [[$block findInst $flop_name] findITerm D] connect [dict get $net_map $net]
  }
  puts "ECO1 copy: [llength $new_cells] cells, [llength $input_buffers] input buffers and [dict size $net_map] nets joined"
  return [dict create old_nets $old_nets changed $changed new_flops $new_flops new_cells $new_cells \
    input_buffers $input_buffers]
}

# Net nearest to a point, in um, among a net and the nets that buffers and
# delay cells drive from it
proc eco1_nearest_copy {net target} {
  lassign $target x y
  set best $net
  set best_distance ""
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set best_distance [eco1_distance [$driver getInst] $x $y]
  }
  set pending [list $net]
  set seen [dict create [$net getName] 1]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {![$output isOutputSignal] || $next eq "NULL" || [dict exists $seen [$next getName]]
            || [$next getSigType] eq "CLOCK"} {
          continue
        }
        dict set seen [$next getName] 1
        lappend pending $next
        set distance [eco1_distance $inst $x $y]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $next
          set best_distance $distance
        }
      }
    }
  }
  if {$best ne $net} {
    puts [format "ECO1 inputs: %s taken from %s, %.1f um from the changed registers" [$net getName] \
      [$best getName] $best_distance]
  }
  return $best
}

proc eco1_distance {inst x y} {
  lassign [$inst getLocation] ix iy
  return [expr {abs([ord::dbu_to_microns $ix] - $x) + abs([ord::dbu_to_microns $iy] - $y)}]
}

# A net that still feeds an input or an output port
proc eco1_has_loads {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      return 1
    }
  }
  return 0
}

# Remove the gates that drive nothing any more, from the given nets back
# Returns the removed gates {NAME MASTER} and the nets that lost a load.
proc eco1_sweep {names} {
  set block [ord::get_db_block]
  set removed {}
  set touched {}
  while {[llength $names]} {
    set name [lindex $names 0]
    set names [lrange $names 1 end]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[eco1_has_loads $net]} {
      lappend touched $name
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [$net getSigType] eq "CLOCK"} {
      lappend touched $name
      continue
    }
    set inputs {}
    set busy 0
    foreach iterm [$inst getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL" || [$pin_net isSpecial]} {
        continue
      }
      if {[$iterm isOutputSignal] && [eco1_has_loads $pin_net]} {
        set busy 1
      }
      if {[$iterm isInputSignal]} {
        lappend inputs [$pin_net getName]
      }
    }
    if {$busy} {
      continue
    }
    lappend removed [list [$inst getName] [$master getName]]
    odb::dbInst_destroy $inst
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
    lappend names {*}$inputs
  }
  set kept {}
  foreach name [lsort -unique $touched] {
    if {[$block findNet $name] ne "NULL"} {
      lappend kept $name
    }
  }
  return [list $removed $kept]
}

# Signal nets among some names that still exist
proc eco1_existing {names} {
  set block [ord::get_db_block]
  set kept {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend kept $name
    }
  }
  return $kept
}

# Mean location of some cells, in um
proc eco1_centroid {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  set count [llength $insts]
  return [list [ord::dbu_to_microns [expr {round($x / $count)}]] [ord::dbu_to_microns [expr {round($y / $count)}]]]
}

# Remove the fill cells inside a square window, in um; returns their names
proc eco1_remove_fill {center size} {
  set block [ord::get_db_block]
  lassign $center x y
  set half [expr {$size / 2.0}]
  set xl [ord::microns_to_dbu [expr {$x - $half}]]
  set yl [ord::microns_to_dbu [expr {$y - $half}]]
  set xh [ord::microns_to_dbu [expr {$x + $half}]]
  set yh [ord::microns_to_dbu [expr {$y + $half}]]
  set removed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(FILL_CELLS)} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $xl && [$box xMin] < $xh && [$box yMax] > $yl && [$box yMin] < $yh} {
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    }
  }
  return $removed
}

# Remove the fill under and beside some placed cells; returns the fill's names
proc eco1_clear_fill {insts margin} {
  set removed {}
  foreach inst $insts {
    set box [$inst getBBox]
    set center [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set size [expr {[ord::dbu_to_microns [expr {max([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]] + 2.0 * $margin}]
    lappend removed {*}[eco1_remove_fill $center $size]
  }
  return $removed
}

# Move cells that lie over a partition to the nearest channel beside it
# repair_design puts wire buffers along the straight line of a long net, over
# the partitions, where the legalizer finds no row within its reach.
proc eco1_move_off_blocks {insts} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  set gap [ord::microns_to_dbu 1.0]
  foreach inst $insts {
    lassign [$inst getLocation] x y
    foreach box $boxes {
      if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
        continue
      }
      set moves [list \
        [list [expr {$x - [$box xMin] + $gap}] [expr {[$box xMin] - $gap}] $y] \
        [list [expr {[$box xMax] - $x + $gap}] [expr {[$box xMax] + $gap}] $y] \
        [list [expr {$y - [$box yMin] + $gap}] $x [expr {[$box yMin] - $gap}]] \
        [list [expr {[$box yMax] - $y + $gap}] $x [expr {[$box yMax] + $gap}]]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] - new_x new_y
      $inst setLocation $new_x $new_y
      puts [format "ECO1 place: %s moved off a partition by %.1f um" [$inst getName] \
        [ord::dbu_to_microns [expr {abs($new_x - $x) + abs($new_y - $y)}]]]
      break
    }
  }
}

# Put new cells at a point, in um, for the legalizer to spread
proc eco1_place {insts target} {
  lassign $target x y
  foreach inst $insts {
    $inst setOrient R0
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
  }
}

# SI pin that a flop's scan output reaches, through buffers and delay cells
proc eco1_scan_successor {flop} {
  set nets [list [[$flop findITerm QN] getNet]]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return $iterm
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && ![string match clk* [[$iterm getNet] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return NULL
}

# Clock a new flop from its nearest neighbour in the same module, and put it
# in that neighbour's chain, between the neighbour and its successor
# Returns the nets whose pins changed.
proc eco1_stitch {flop} {
  set block [ord::get_db_block]
  regexp {^(.*/)} [$flop getName] -> prefix
  lassign [$flop getLocation] fx fy
  set best ""
  set best_distance ""
  foreach inst [$block getInsts] {
    if {$inst eq $flop || ![string match SDF* [[$inst getMaster] getName]]
        || [string first $prefix [$inst getName]] != 0} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $fx) + abs($y - $fy)}]
    if {$best eq "" || $distance < $best_distance} {
      if {[eco1_scan_successor $inst] ne "NULL"} {
        set best $inst
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "ECO1: no chain flop in [string trimright $prefix /] for [$flop getName]"
  }
  set clock_net [[$best findITerm CLK] getNet]
  set enable_net [[$best findITerm SE] getNet]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm SE] connect $enable_net
  set successor [eco1_scan_successor $best]
  set chain_net [$successor getNet]
  set output_net [[$flop findITerm QN] getNet]
  $successor disconnect
  [$flop findITerm SI] connect $chain_net
  $successor connect $output_net
  puts [format "ECO1 scan: %s clocked by %s and stitched after %s (%.2f um away), before %s/SI" [$flop getName] \
    [$clock_net getName] [$best getName] [ord::dbu_to_microns $best_distance] [[$successor getInst] getName]]
  return [list [$clock_net getName] [$enable_net getName] [$chain_net getName] [$output_net getName]]
}

# Worst paths into and out of the ECO's registers
# Prints one line a register and check, then the worst path of each check.
proc eco1_report {label} {
  foreach register $::env(ECO1_REGISTERS) {
    set flop [eco1_find_register $register]
    if {$flop eq "NULL"} {
      puts "ECO1 $label: $register is not in the database"
      continue
    }
    foreach {side corner} {max slow min fast} {
      foreach {direction pin} {-to D -from CLK} {
        set ends [sta::find_timing_paths -path_delay $side -scenes $corner $direction [get_pins [$flop getName]/$pin] \
          -group_path_count 1]
        if {[llength $ends]} {
          puts [format "ECO1 %s: %s %s %s %s slack %.1f ps" $label $register $side $corner \
            [string trimleft $direction -] [expr {[[lindex $ends 0] slack] * 1e12}]]
        }
      }
    }
    report_checks -path_delay max -scenes slow -digits 1 -to [get_pins [$flop getName]/D]
    report_checks -path_delay min -scenes fast -digits 1 -to [get_pins [$flop getName]/D]
  }
}

# Worst hold slack of a pin over the corners, in ps
proc eco1_hold_slack {pin} {
  set worst ""
  foreach corner $::env(CORNERS) {
    foreach end [sta::find_timing_paths -path_delay min -scenes $corner -to $pin -group_path_count 1] {
      set slack [expr {[$end slack] * 1e12}]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Put delay cells in front of each hold miss whose pin is on one of the nets
# Up to four cells a pin, each sized by what is still missing.
proc eco1_fix_hold {nets margin} {
  set block [ord::get_db_block]
  set pins {}
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  set added 0
  foreach pin [lsort -unique $pins] {
    for {set round 1} {$round <= 4} {incr round} {
      set slack [eco1_hold_slack [get_pins $pin]]
      if {$slack eq "" || $slack >= $margin} {
        break
      }
      set missing [expr {$margin - $slack}]
      set cell [expr {$missing > 30 ? "HB4xp67_ASAP7_75t_R" : ($missing > 15 ? "HB2xp67_ASAP7_75t_R" : "HB1xp67_ASAP7_75t_R")}]
      set iterm [$block findITerm $pin]
      set location [lmap value [lrange [$iterm getAvgXY] 1 2] {ord::dbu_to_microns $value}]
      set name [eco1_new_name hold_[incr ::eco1_hold_count] inst]
      insert_buffer -buffer_cell $cell -net [get_nets [eco1_pattern [[$iterm getNet] getName]]] \
        -load_pins [get_pins $pin] -location $location -buffer_name $name -net_name [eco1_new_name hold_net_$::eco1_hold_count net]
      puts [format "ECO1 hold: %s %.1f ps, %s added" $pin $slack $cell]
      incr added
    }
  }
  puts "ECO1 hold: $added delay cells on [llength [lsort -unique $pins]] register pins"
}
