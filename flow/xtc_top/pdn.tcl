# Top power grid

# Connect every supply pin, the partitions' too
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5 straps for the top's own cells in the bands and channels,
# under a mesh on M8 and M9 that the bumps feed from above
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# Keep an M8 strap of each supply over every band, the 8 um north band included
# M9 has the pitch of M8. At 10.8 um, a 16 um bump pad lay over one or two
# straps of its rail, and the routed top's drop read 31 to 35 mV on VDD at the
# slices' pins (5.0% against 2.5%), most of it in M9 around the single feed
# point of each slice's bumps. The deck allows M8 and M9 at most 2 um wide,
# and wide straps at least 1 um apart.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Space the cuts of the stacks to the deck: V6 and V7 at 0.078 um, V8 at 0.114 um
# Hold each M5 to M8 stack to six rows of cuts. A stack across the full 1.6 um
# strap leaves M6 pads 1.5 um tall, over the deck's 0.64 um limit on M6 width.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: stacks from the M8 straps down to their M5 supply pins
# The halo cuts the band straps 0.3 um short of a partition's south and north
# edges. At 0.5 um the M5 straps in the south band stopped short of the via to
# the topmost VSS rail (14.58 um, 0.54 um below the partitions), which was fed
# along the rail from the channels 20 to 50 um away: the routed top read
# 47.6 mV (6.8%) on that rail under slice 0, against 10 to 13 mV a few rows
# lower.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {xtc_slice xtc_estimator} \
  -halo {0.5 0.3 0.5 0.3}
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
