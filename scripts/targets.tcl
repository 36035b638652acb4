# Targets outside the sign-off command

set failures {}
set passes 0

# Print one target with its figure, limit and verdict
proc judge {name figure limit ok {basis ""}} {
  set verdict [expr {$ok ? "PASS" : "FAIL"}]
  if {!$ok} {
    lappend ::failures $name
  } else {
    incr ::passes
  }
  puts [format "%-4s  %-36s %-12s limit %-12s %s" $verdict $name $figure $limit $basis]
}

# Print a target that could not be measured, which fails
proc unmeasured {name limit reason} {
  lappend ::failures $name
  puts [format "%-4s  %-36s %-12s limit %-12s %s" FAIL $name "not measured" $limit $reason]
}

# Read a setting, or an empty string
proc setting {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}

# Open a database of its own and give its block, or an empty string with the reason in ::why
proc open_block {path} {
  if {$path eq ""} {
    set ::why "no database given"
    return ""
  }
  if {![file isfile $path] || [file size $path] == 0} {
    set ::why "$path is missing or empty"
    return ""
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    set ::why "$path could not be read: $message"
    return ""
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    set ::why "$path holds no block"
    return ""
  }
  return [$chip getBlock]
}

# Tell whether a master is a fill, decap, tap, antenna or end cap cell, which carries no logic
proc physical_only {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]}]
}

# Tell whether a block has routed signal wires
proc routed {block} {
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

puts "Targets of xtc_top outside the sign-off command"

# Read the clock tables, one for each corner
puts "-- clock tables"
set tables {}
foreach path [setting TARGETS_CLOCK_TABLES] {
  if {![file isfile $path]} {
    puts "note  $path is missing"
    continue
  }
  set info {}
  set rows {}
  set unread {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line ,]
    if {[lindex $fields 0] in {basis mode corner} && [llength $fields] == 2} {
      dict set info [lindex $fields 0] [lindex $fields 1]
    } elseif {[lindex $fields 0] eq "kind"} {
      continue
    } elseif {[llength $fields] == 7 && [string is double -strict [lindex $fields 5]]
              && [string is double -strict [lindex $fields 6]]} {
      lappend rows $fields
    } else {
      lappend unread $line
    }
  }
  close $file
  if {[llength $unread] || ![dict exists $info corner] || ![dict exists $info basis] || ![dict exists $info mode]} {
    puts "note  $path is not a clock table: [llength $unread] unread lines [lrange $unread 0 1]"
    continue
  }
  if {[dict get $info mode] ne "func"} {
    puts "note  $path is of [dict get $info mode] mode, and the clock targets are judged in func mode"
    continue
  }
  dict set info rows $rows
  dict set info path $path
  dict set tables [dict get $info corner] $info
  puts "Read $path: [dict get $info corner] corner, [dict get $info basis]"
}

# Judge insertion and skew at each corner
puts "-- clock tree"
set insertion_limit 600.0
set skew_limit 100.0
foreach corner {slow fast} {
  if {![dict exists $tables $corner]} {
    unmeasured insertion/$corner "$insertion_limit ps" "no clock table of the $corner corner"
    unmeasured skew/$corner "$skew_limit ps" "no clock table of the $corner corner"
    continue
  }
  set table [dict get $tables $corner]
  set basis [dict get $table basis]
  set extracted [expr {$basis eq "flat extracted timing"}]
  set sinks {}
  set spread ""
  foreach row [dict get $table rows] {
    lassign $row kind name clock count low high width
    if {$kind eq "sinks" && $name eq "all"} {
      dict set sinks $clock $high
    }
    if {$kind eq "flops" && $name eq "all" && $clock eq "clk"} {
      set spread $width
    }
  }
  if {[lsort [dict keys $sinks]] ne {axi_clk clk}} {
    unmeasured insertion/$corner "$insertion_limit ps" "[dict get $table path] lacks the sinks of clk or axi_clk"
  } else {
    set insertion [tcl::mathfunc::max {*}[dict values $sinks]]
    judge insertion/$corner "$insertion ps" "$insertion_limit ps" [expr {$extracted && $insertion <= $insertion_limit}] $basis
  }
  if {$spread eq ""} {
    unmeasured skew/$corner "$skew_limit ps" "[dict get $table path] lacks the clk flops"
  } else {
    judge skew/$corner "$spread ps" "$skew_limit ps" [expr {$extracted && $spread <= $skew_limit}] $basis
  }
}

# Print a figure that informs but is not judged
proc inform {name figure basis} {
  puts [format "%-4s  %-36s %-12s %s" INFO $name $figure $basis]
}

# Judge hold buffers and SLVT cells on each level's final database
# The flow's hold repair names its buffers holdN. The requirements give the
# hold buffer target for the block, like skew and insertion, so it is judged
# on the cell area of the whole design, the top's own cells and each
# partition's cells once for every instance of it. Each level's own share is
# printed, not judged.
puts "-- final cells"
set hold_limit 10.0
set slvt_limit 28.0
set level_areas [dict create]
set cell_counts [dict create]
set instances [dict create]
foreach level {xtc_top xtc_slice xtc_estimator} {
  set path [setting TARGETS_FINAL_$level]
  set block [open_block $path]
  if {$block eq ""} {
    unmeasured hold_buffers/$level "under $hold_limit%" $::why
    unmeasured slvt/$level "$slvt_limit%" $::why
    continue
  }
  set cell_area 0.0
  set hold_area 0.0
  set cells 0
  set slvt 0
  set holds 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict incr instances [$master getName]
      continue
    }
    if {[physical_only $master]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[regexp {(^|/)hold\d+$} [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr holds
    }
    if {[regexp {_SL$} [$master getName]]} {
      incr slvt
    }
  }
  if {!$cells} {
    unmeasured hold_buffers/$level "under $hold_limit%" "$path holds no standard cells"
    unmeasured slvt/$level "$slvt_limit%" "$path holds no standard cells"
    continue
  }
  dict set cell_counts $level $cells
  inform cells/$level $cells "placed standard cells in $path, fill and taps left out"
  set basis "$holds buffers in $path"
  set is_routed [routed $block]
  if {!$is_routed} {
    set basis "$path is not routed, so hold repair may not be final"
  }
  set share [expr {100.0 * $hold_area / $cell_area}]
  if {$is_routed} {
    dict set level_areas $level [list $cell_area $hold_area]
  }
  inform hold_buffers/$level [format "%.2f%%" $share] "of the level's own cell area, $basis"
  set share [expr {100.0 * $slvt / $cells}]
  set basis "$slvt of $cells cells in $path"
  if {!$is_routed} {
    set basis "$path is not routed"
  }
  judge slvt/$level [format "%.2f%%" $share] "$slvt_limit%" [expr {$is_routed && $share <= $slvt_limit}] $basis
}

# Judge the hold buffers of the whole design
set missing [lmap level {xtc_top xtc_slice xtc_estimator} {
  if {[dict exists $level_areas $level]} {continue} else {set level}}]
if {[llength $missing]} {
  unmeasured hold_buffers/design "under $hold_limit%" "no routed final database of [join $missing {, }]"
} elseif {![dict exists $instances xtc_slice] || ![dict exists $instances xtc_estimator]} {
  unmeasured hold_buffers/design "under $hold_limit%" "the top holds no instance of a partition"
} else {
  lassign [dict get $level_areas xtc_top] cell_area hold_area
  set basis "top"
  foreach level {xtc_slice xtc_estimator} {
    set count [dict get $instances $level]
    lassign [dict get $level_areas $level] level_cells level_holds
    set cell_area [expr {$cell_area + $count * $level_cells}]
    set hold_area [expr {$hold_area + $count * $level_holds}]
    append basis " + $count $level"
  }
  set share [expr {100.0 * $hold_area / $cell_area}]
  judge hold_buffers/design [format "%.2f%%" $share] "under $hold_limit%" [expr {$share < $hold_limit}] \
    "of the cell area of $basis"
}

# Count the placed cells of the whole design
# Each partition counts once for every instance of it in the top.
if {[dict size $cell_counts] == 3 && [dict exists $instances xtc_slice] && [dict exists $instances xtc_estimator]} {
  set total [dict get $cell_counts xtc_top]
  set basis "top"
  foreach level {xtc_slice xtc_estimator} {
    set count [dict get $instances $level]
    set total [expr {$total + $count * [dict get $cell_counts $level]}]
    append basis " + $count $level"
  }
  inform cells/design $total "placed standard cells of $basis, against about 109,000 in the requirements"
} else {
  unmeasured cells/design "about 109,000" "not every level's final database holds standard cells and the partitions"
}

# Judge the starting utilization on each partition's placed database, before the tree
puts "-- starting utilization"
set tolerance 1.0
foreach {level target} {xtc_slice 54.0 xtc_estimator 52.0} {
  set limit "$target +-$tolerance%"
  set path [setting TARGETS_PLACED_$level]
  set block [open_block $path]
  if {$block eq ""} {
    unmeasured utilization/$level $limit $::why
    continue
  }
  set area 0.0
  set unplaced 0
  set later {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    if {![$inst isPlaced]} {
      incr unplaced
    }
    if {[regexp {(^|/)(clkbuf|clkload|hold)[^/]*$} [$inst getName]]} {
      lappend later [$inst getName]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  if {$core_area <= 0} {
    unmeasured utilization/$level $limit "$path has no core area"
    continue
  }
  if {$unplaced} {
    unmeasured utilization/$level $limit "$unplaced instances of $path are not placed"
    continue
  }
  if {[llength $later]} {
    unmeasured utilization/$level $limit "$path holds [llength $later] clock tree or hold buffers such as [lindex $later 0], so it is not the starting placement"
    continue
  }
  set percent [expr {100.0 * $area / $core_area}]
  judge utilization/$level [format "%.1f%%" $percent] $limit [expr {abs($percent - $target) <= $tolerance}] \
    "cells and memories over the core of $path"
}

# Find the partitions and the bands in the top's placed database
# The bands are placement regions, which the clock tree stage removes, so the
# channels are measured where they still stand; the partitions are fixed from
# the floorplan on.
puts "-- channels"
set path [setting TARGETS_PLACED_xtc_top]
set block [open_block $path]
set boxes {}
set bands {}
if {$block ne ""} {
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {xtc_slice xtc_estimator} && [$inst isPlaced]} {
      set box [$inst getBBox]
      dict set boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      dict set bands [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# Give the gap between two boxes that face each other with nothing between, or an empty string
proc gap {one two others} {
  lassign $one ax0 ay0 ax1 ay1
  lassign $two bx0 by0 bx1 by1
  if {$ay0 < $by1 && $by0 < $ay1} {
    set low [expr {min($ax1, $bx1)}]
    set high [expr {max($ax0, $bx0)}]
    set window [list $low [expr {max($ay0, $by0)}] $high [expr {min($ay1, $by1)}]]
  } elseif {$ax0 < $bx1 && $bx0 < $ax1} {
    set low [expr {min($ay1, $by1)}]
    set high [expr {max($ay0, $by0)}]
    set window [list [expr {max($ax0, $bx0)}] $low [expr {min($ax1, $bx1)}] $high]
  } else {
    return ""
  }
  if {$high < $low} {
    return ""
  }
  lassign $window wx0 wy0 wx1 wy1
  foreach other $others {
    lassign $other ox0 oy0 ox1 oy1
    if {$ox0 < $wx1 && $wx0 < $ox1 && $oy0 < $wy1 && $wy0 < $oy1} {
      return ""
    }
  }
  return [expr {$high - $low}]
}

# Judge each channel between neighbouring partitions, and between a partition and a band
set channel_limit 12.0
set expected {u_estimator u_slice0 u_slice1 u_slice2 u_slice3}
if {$block eq ""} {
  unmeasured channels "$channel_limit um" $::why
} elseif {[lsort [dict keys $boxes]] ne [lsort $expected]} {
  unmeasured channels "$channel_limit um" "$path places partitions [dict keys $boxes], not $expected"
} elseif {![dict size $bands]} {
  unmeasured channels "$channel_limit um" "$path has no band regions"
} else {
  set names [dict keys $boxes]
  set widest ""
  for {set i 0} {$i < [llength $names]} {incr i} {
    set name [lindex $names $i]
    set box [dict get $boxes $name]
    set others {}
    foreach other $names {
      if {$other ne $name} {
        lappend others [dict get $boxes $other]
      }
    }
    foreach other [lrange $names [expr {$i + 1}] end] {
      set width [gap $box [dict get $boxes $other] $others]
      if {$width ne ""} {
        set width [expr {$width / double($dbu)}]
        judge channel/$name/$other [format "%.2f um" $width] "$channel_limit um" [expr {$width <= $channel_limit}] \
          "between partitions"
      }
    }
    dict for {band band_box} $bands {
      set width [gap $box $band_box $others]
      if {$width ne ""} {
        set width [expr {$width / double($dbu)}]
        judge channel/$name/$band [format "%.2f um" $width] "$channel_limit um" [expr {$width <= $channel_limit}] \
          "between a partition and a band"
      }
    }
  }

  # Note the band widths, which hold the top's own cells and are no channels
  dict for {band band_box} $bands {
    lassign $band_box x0 y0 x1 y1
    puts [format "note  band %s is %.2f x %.2f um" $band [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
  }
}

# Sum up
if {[llength $failures]} {
  puts "Targets: FAIL, $passes passed, [llength $failures] failed or not measured ([join $failures {, }])"
  exit 1
}
puts "Targets: pass, $passes passed"
