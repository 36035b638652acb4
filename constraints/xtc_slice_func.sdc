# xtc_slice functional mode

# Create the core clock
create_clock -name clk -period 941 [get_ports clk]

# Set clock uncertainty
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the pattern macros twice as much
# Their Liberty has a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Hold scan enable low at sign-off
if {[info exists ::env(SIGNOFF_MODE)]} {
  # Scan enable is tied low in functional mode. The flow reads this file with it free, so that shift paths get hold repair.
  set_case_analysis 0 [get_ports scan_en]
}

# Drive inputs and load outputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Budget the early launch of the top
# The top may launch 50 ps before the mean arrival, plus 6 ps that flat timing loses against this level's own run.
# The built clock tree does not shrink that window at the fast corner, so the budget is the same at every corner.
set input_max 300
set input_min -56
set output_max 300
set output_min -56

# Time the sample input on the south edge
set sample_in [get_ports {in_data* in_guard_lo* in_guard_hi* in_valid in_phase*}]
set_input_delay {*}$core -max $input_max $sample_in
set_input_delay {*}$core -min $input_min $sample_in

# Time the sample output on the north edge
set sample_out [get_ports {out_data* out_valid}]
set_output_delay {*}$core -max $output_max $sample_out
set_output_delay {*}$core -min $output_min $sample_out

# Time the pattern port on the west edge
set pattern_in [get_ports {pat_valid pat_op pat_macro pat_addr* pat_data* pat_last*}]
set pattern_out [get_ports {pat_busy* pat_done* pat_drop*}]
set_input_delay {*}$core -max $input_max $pattern_in
set_input_delay {*}$core -min $input_min $pattern_in
set_output_delay {*}$core -max $output_max $pattern_out
set_output_delay {*}$core -min $output_min $pattern_out

# Time the coefficients and the reset on the west edge
set control_in [get_ports {coef_data* rst_n}]
set_input_delay {*}$core -max $input_max $control_in
set_input_delay {*}$core -min $input_min $control_in

# Time the scan ports on the west edge
set scan_in [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -max $input_max $scan_in
set_input_delay {*}$core -min $input_min $scan_in
set_output_delay {*}$core -max $output_max [get_ports scan_out*]
set_output_delay {*}$core -min $output_min [get_ports scan_out*]
