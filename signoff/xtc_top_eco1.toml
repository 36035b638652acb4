include = ["signoff/xtc_top.limits.toml", "signoff/xtc_top.common.toml"]
design = "designs/xtc_top_eco1.json"

# The top reads the layout of all five partitions flat, so every tool gets three times its time-out
patience = 3

# Release 1.1: the register file ECO on release 1.0's routed top
# The sources are release 1.0's with the patches in eco/ applied (make eco-sources),
# and files.synth is the netlist that the ECO synthesised from them.
[files]
synth = "build/xtc_top/results/asap7/xtc_top/eco1/1_2_yosys.v"
odb = "build/xtc_top/results/asap7/xtc_top/eco1/6_final.odb"
gds = "build/xtc_top/results/asap7/xtc_top/eco1/6_final.gds"

# What the ECO keeps of release 1.0's routed top, the clock stage's database
# that the ECO starts from (its copy, with its checksum beside it)
[frozen]
start = "build/xtc_top/results/asap7/xtc_top/eco1/5_0_start.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "V7", "V8", "M9"]
# What the ECO changes of what is kept. The names are as the frozen check
# prints them on a trial of the ECO stage in a scratch copy of release 1.0's
# build, whose database came out equal (sha256) to the recorded build's.
# - placement: the twelve gates of release 1.0's register file that drove only
#   the old next state of response_rdata[8], [9] and [20] and are removed as
#   dead once the new cones drive those registers.
# - clock_tree: the new PASS_DONE flop, a new sink on the register-file leaf
#   clknet_leaf_79_clk_regs beside response_rdata[17].
# The scan nets that the new flop joins (after response_rdata[17], before
# response_rdata[16], in chain 8, which grows from 344 to 345 flops) are nets,
# and the netlist is not kept, so no kept item names them and they need no entry.
except = [
  "u_register_file._1607_", "u_register_file._1608_", "u_register_file._1609_",
  "u_register_file._1653_", "u_register_file._1655_", "u_register_file._1656_",
  "u_register_file._1657_", "u_register_file._1658_", "u_register_file._1659_",
  "u_register_file._1660_", "u_register_file._1661_", "u_register_file._1662_",
  "u_register_file.pass_done_flag$_SDFF_PN0_",
]
reason = "release 1.1 replaces the next state of response_rdata[8], [9] and [20], which removes the twelve gates of the old cones, and adds the PASS_DONE flop (STATUS[20]) as a new sink of the register file's clock leaf"

# The ECO's own targets, measured on the trial in a scratch copy of release
# 1.0's build: 118 cells added (112 by the edit: the new flop, 94 gates and 17
# input buffers; 6 repair buffers), 12 removed, none resized or moved, 267 nets
# rerouted (177 that the stage routed and 90 neighbours whose wiring the router
# changed). The trial and the recorded build gave the same figures. The earlier
# trial on a scratch top needed one more repair cell (119 added); the allowance
# is one more repaired net's buffers (repair put six on one net) and a tenth
# more neighbour nets. No start cell may be resized or moved.
[[goal]]
figure = "cells_added"
max = 125

[[goal]]
figure = "cells_removed"
max = 12

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 295
