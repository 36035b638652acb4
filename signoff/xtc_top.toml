include = ["signoff/xtc_top.limits.toml", "signoff/xtc_top.common.toml"]
design = "designs/xtc_top.json"

# The top reads the layout of all five partitions flat, so every tool gets three times its time-out
patience = 3

# Release 1.0
[files]
synth = "build/xtc_top/results/asap7/xtc_top/base/1_2_yosys.v"
odb = "build/xtc_top/results/asap7/xtc_top/base/6_final.odb"
gds = "build/xtc_top/results/asap7/xtc_top/base/6_final.gds"
