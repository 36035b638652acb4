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
