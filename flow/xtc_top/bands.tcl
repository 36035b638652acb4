# Top band fences

# Boxes of the partitions
proc partition_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  return $boxes
}

# Fence one band with the units that the plan puts there
proc band {name box units} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box {ord::microns_to_dbu $value}] lx ly ux uy
  odb::dbBox_create $region $lx $ly $ux $uy
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    foreach unit $units {
      if {[string match $unit/* [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  puts "Bands: $count cells of [join $units {, }] fenced in the $name"
}

# Fence the four bands around the row of partitions
proc make_bands {} {
  lassign [ord::get_core_area] core_lx core_ly core_ux core_uy
  set boxes [partition_boxes]
  set row_lx [tcl::mathfunc::min {*}[lmap box $boxes {ord::dbu_to_microns [$box xMin]}]]
  set row_ux [tcl::mathfunc::max {*}[lmap box $boxes {ord::dbu_to_microns [$box xMax]}]]
  set row_ly [tcl::mathfunc::min {*}[lmap box $boxes {ord::dbu_to_microns [$box yMin]}]]
  set row_uy [tcl::mathfunc::max {*}[lmap box $boxes {ord::dbu_to_microns [$box yMax]}]]
  band south_band [list $core_lx $core_ly $core_ux $row_ly] \
    {u_input_stage u_pass_through/u_p1 u_tap_stop}
  band north_band [list $core_lx $row_uy $core_ux $core_uy] \
    {u_output_stage u_pass_through/u_p2 u_pattern_stop u_coef_stop u_return_stop u_control_stop}
  band west_band [list $core_lx $row_ly $row_lx $row_uy] {u_monitor_stage}
  band east_band [list $row_ux $row_ly $core_ux $row_uy] {u_register_file u_axi_slave}
}

proc distance {x y box} {
  set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
  set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
  return [expr {$dx + $dy}]
}
# Put every cell that placement or repair added in a band into that band
# The detailed placer keeps cells outside a group out of every fence, and new
# buffers join no group. One over a partition, as buffers on long nets are,
# stays free, so that the detailed placer moves it to the nearest channel,
# where it still splits the net on its way down to the partition's pins.
proc join_bands {} {
  set block [ord::get_db_block]
  set boxes [partition_boxes]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] x y
    set over_partition 0
    foreach box $boxes {
      if {[distance $x $y $box] == 0} {
        set over_partition 1
      }
    }
    set nearest ""
    set nearest_distance 0
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        set gap [distance $x $y $box]
        if {$nearest eq "" || $gap < $nearest_distance} {
          set nearest $region
          set nearest_distance $gap
        }
      }
    }
    if {$nearest_distance == 0 && !$over_partition} {
      [lindex [$nearest getGroups] 0] addInst $inst
      incr joined
    }
  }
  puts "Bands: $joined added cells joined a band"
}
