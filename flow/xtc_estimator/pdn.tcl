# Estimator power grid

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5, which are also the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The pitch is half the slice's. At 5.4 um the static drop reached 0.70% (VDD)
# and 0.76% (VSS) against the partition's 0.5%, worst on the M1 rails of the
# clock buffers in the channel between the accumulator banks, where rows end
# at a macro edge up to a full pitch from the nearest strap.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Accumulator and regressor macros, whose supply runs on M4 under the straps
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeram_256x64} \
  -halo {1.08 0.54 1.08 0.54}
add_pdn_connect -grid macros -layers {M4 M5}
