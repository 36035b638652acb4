# Slice power grid

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5, which are also the block's supply pins
# The straps are 0.408 um wide (an odd multiple of the 24 nm track, under the
# deck's 0.48 um limit). At 0.12 um the top's static drop read 25.4 mV (VDD)
# at the slices' pins, of which about 7 mV fell in the 1 um of strap between
# a pin's middle, where the drop analysis feeds a partition's current, and
# the nearest stack from the top's M8, and about 7 mV in that stack's single
# column of six cuts. A wider strap takes five columns in each stack from the
# top. The stacks down to the rails keep at most three columns, as before, so
# that M3 and M4 under the straps stay as open as they were.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.408 -spacing 0.072 -pitch 5.4 -offset 0.3 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5} -max_columns 3

# Pattern macros, whose supply runs on M4 under the straps
# At most three columns here too: across a 0.408 um strap the vias took seven,
# whose M4 pad was 96 nm tall, an even multiple of the 24 nm minimum width
# that the deck forbids (M4.W.3, 646 markers in the top's DRC of the fifth
# pass). With three the pad is 24 nm tall, as in the stacks to the rails.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {1.08 0.54 1.08 0.54}
add_pdn_connect -grid macros -layers {M4 M5} -max_columns 3
