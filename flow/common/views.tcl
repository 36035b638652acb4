# Hand-off views of one level

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_DIR)/common/timing_model.tcl
source $::env(FLOW_DIR)/common/views_clock.tcl
set level $::env(DESIGN_NAME)
set corner $::env(CORNERS)
set suffix [dict get {slow ss typical tt fast ff} $corner]
set out $::env(VIEWS_OUT)
puts "Views of $level at the $corner corner from 6_final"

read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)

# Write one mode's constraints with every budget resolved, and stop
# The sources compute the port budgets from the layout's mean clock arrival
# with a procedure of the sign-off installation, so the chip gets the result
# with its reference pins instead.
if {[info exists ::env(VIEWS_MODE)] && $::env(VIEWS_MODE) ne ""} {
  set mode $::env(VIEWS_MODE)
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $mode
  set ::env(SIGNOFF_ROLE) $corner
  set sources [glob $::env(PROJECT_DIR)/constraints/${level}_${mode}.sdc]
  if {$level eq "xtc_top" && $mode eq "func"} {
    lappend sources $::env(PROJECT_DIR)/constraints/xtc_top_func_partitions.sdc
  }
  foreach source $sources {
    read_sdc $source
  }
  write_sdc -digits 4 $out/${level}_${mode}_$suffix.sdc
  puts "Views: wrote ${level}_${mode}_$suffix.sdc from [join [lmap source $sources {file tail $source}] {, }]"
  exit
}

# Read the constraints without the ports' driving cells
# write_timing_model counts the clock port's driver into every arc, which the
# chip would then count a second time.
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(RESULTS_DIR)/6_final.sdc
rename set_driving_cell ""
rename flow_set_driving_cell set_driving_cell

# Time the final wiring
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# Write the timing model
# The source latency is left to the chip, which times the block's clock port.
set_clock_latency -source 0 [all_clocks]
write_level_model $corner ${level}_$suffix $out/${level}_$suffix.lib
views_memory_sinks $out/${level}_$suffix.lib
puts "Views: wrote ${level}_$suffix.lib"

# Write the abstract with the typical model
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
  puts "Views: wrote $level.lef"
}

# Last, since it puts the driving cells back: what they add to each clock port
views_clock_drivers $out/${level}_${suffix}_clock_ports.csv
