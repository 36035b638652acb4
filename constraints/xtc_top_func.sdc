# xtc_top functional mode

# Create the core and AXI clocks
# The AXI clock is synchronous 2:1 with rising edges aligned at the pins, so both are timed together.
create_clock -name clk -period 941 [get_ports clk]
create_clock -name axi_clk -period 1882 [get_ports axi_clk]

# Set clock uncertainty
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan enable low at sign-off
if {[info exists ::env(SIGNOFF_MODE)]} {
  # Scan enable is tied low in functional mode. The flow reads this file with it free, so that shift paths get hold repair.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Scan enable switches only under the shift clock, which sign-off times at 10 ns in shift mode. The flow keeps it
  # free for hold repair and cuts its setup paths at the functional period, which would otherwise hold setup repair
  # on some 3,000 scan enable pins at -300 ps.
  set_false_path -setup -from [get_ports scan_en]
}

# Drive inputs and load outputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# Split the scan chains by clock
# The AXI chain follows the core-clock chains of the top in the chain order of the design package.
set axi_chain 9
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
  if {$chain != $axi_chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
  }
}
set axi_scan_in [get_ports "scan_in\[$axi_chain\]"]
set axi_scan_out [get_ports "scan_out\[$axi_chain\]"]

# Time the transmit DSP input on the south edge (clk)
set dsp_ports [get_ports {dsp_data* dsp_valid dsp_frame}]
set_input_delay {*}$core -max 376 $dsp_ports
set_input_delay {*}$core -min 0 $dsp_ports

# Time the DAC interface on the north edge (clk)
set dac_ports [get_ports {dac_data* dac_valid}]
set_output_delay {*}$core -max 423 $dac_ports
set_output_delay {*}$core -min 0 $dac_ports

# Time the receive pass-through, in on the south edge and out on the north (clk)
set_input_delay {*}$core -max 470 [get_ports pass_in*]
set_input_delay {*}$core -min 0 [get_ports pass_in*]
set_output_delay {*}$core -max 470 [get_ports pass_out*]
set_output_delay {*}$core -min 0 [get_ports pass_out*]

# Time the monitor capture on the west edge (clk)
set mon_ports [get_ports {mon_data* mon_phase* mon_valid}]
set_input_delay {*}$core -max 518 $mon_ports
set_input_delay {*}$core -min 0 $mon_ports

# Time the core reset (clk)
# The chip's reset logic launches rst_n from a register on clk and gets half a cycle.
set_input_delay {*}$core -max 470 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# Time the scan enable and the core-clock chains (clk)
# Scan ports carry no function in this mode. Half a cycle each side keeps their paths timed for the flow.
set_input_delay {*}$core -max 470 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$core -max 470 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 470 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# Time the AXI4-Lite slave on the east edge (axi_clk)
set_input_delay {*}$axi -max 941 [get_ports s_axi_* -filter "direction == input"]
set_input_delay {*}$axi -min 0 [get_ports s_axi_* -filter "direction == input"]
set_output_delay {*}$axi -max 941 [get_ports s_axi_* -filter "direction == output"]
set_output_delay {*}$axi -min 0 [get_ports s_axi_* -filter "direction == output"]

# Time the AXI reset (axi_clk)
set_input_delay {*}$axi -max 941 [get_ports axi_rst_n]
set_input_delay {*}$axi -min 0 [get_ports axi_rst_n]

# Time the AXI-clock chain (axi_clk)
set_input_delay {*}$axi -max 941 $axi_scan_in
set_input_delay {*}$axi -min 0 $axi_scan_in
set_output_delay {*}$axi -max 941 $axi_scan_out
set_output_delay {*}$axi -min 0 $axi_scan_out
