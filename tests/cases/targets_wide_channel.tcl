# Top database with a channel wider than 12 um

# Move slice 2 east by 6 um
read_db $::env(TARGETS_PLACED_xtc_top)
set slice [[ord::get_db_block] findInst u_slice2]
lassign [$slice getLocation] x y
$slice setPlacementStatus PLACED
$slice setLocation [expr {$x + 6 * [[ord::get_db_block] getDbUnitsPerMicron]}] $y
$slice setPlacementStatus FIRM
puts "Moved u_slice2 from $x to [lindex [$slice getLocation] 0]"

# Write the doctored copy
write_db $::env(TARGETS_CASE_ODB)
