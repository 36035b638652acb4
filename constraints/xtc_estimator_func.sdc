# xtc_estimator functional mode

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

# Derate the accumulator and regressor macros twice as much
# Their Liberty has a typical view only.
set macros [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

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

# Time the monitor capture on the west edge
set monitor_in [get_ports {mon_data* mon_phase* mon_valid}]
set_input_delay {*}$core -max $input_max $monitor_in
set_input_delay {*}$core -min $input_min $monitor_in

# Time the transmit taps on the south edge
set tap_in [get_ports {tap_data* tap_group* tap_phase*}]
set_input_delay {*}$core -max $input_max $tap_in
set_input_delay {*}$core -min $input_min $tap_in
set_output_delay {*}$core -max $output_max [get_ports tap_sel*]
set_output_delay {*}$core -min $output_min [get_ports tap_sel*]

# Time the pattern adds on the north and east edges
set pattern_out [get_ports {pat_valid pat_slice* pat_macro pat_addr* pat_data*}]
set_input_delay {*}$core -max $input_max [get_ports pat_done*]
set_input_delay {*}$core -min $input_min [get_ports pat_done*]
set_output_delay {*}$core -max $output_max $pattern_out
set_output_delay {*}$core -min $output_min $pattern_out

# Time the coefficients, pass control, status and reset
set control_in [get_ports {coef_data* ctl_* rst_n}]
set control_out [get_ports {coef_write coef_wdata* sts_*}]
set_input_delay {*}$core -max $input_max $control_in
set_input_delay {*}$core -min $input_min $control_in
set_output_delay {*}$core -max $output_max $control_out
set_output_delay {*}$core -min $output_min $control_out

# Time the scan ports
set scan_in [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -max $input_max $scan_in
set_input_delay {*}$core -min $input_min $scan_in
set_output_delay {*}$core -max $output_max [get_ports scan_out*]
set_output_delay {*}$core -min $output_min [get_ports scan_out*]
