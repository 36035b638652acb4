# Partition abstract for one corner

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_DIR)/common/timing_model.tcl
set corner $::env(CORNERS)
set stage $::env(ABSTRACT_SOURCE)
puts "Abstract of $::env(DESIGN_NAME) at the $corner corner from $stage"

read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(LAYER_PARASITICS_FILE)

# Read the constraints without the ports' driving cells
# write_timing_model counts the clock port's driver into every arc (about
# 25 ps), which the top would then count a second time.
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}
read_sdc [lindex [find_sdc_file $stage.odb] 1]
rename set_driving_cell ""
rename flow_set_driving_cell set_driving_cell

# Time the stage's own wiring
set stage_number [string index $stage 0]
if {$stage_number >= 6 && [file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
if {$stage_number >= 4} {
  set_propagated_clock [all_clocks]
}

# Write the views
# The source latency is left to the top, which times the block's clock port.
set_clock_latency -source 0 [all_clocks]
write_level_model $corner $::env(DESIGN_NAME)_$corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
puts "Abstract: wrote $::env(DESIGN_NAME)_$corner.lib and $::env(DESIGN_NAME).lef"
