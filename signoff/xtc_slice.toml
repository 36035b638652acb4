include = "signoff/xtc_slice.limits.toml"
design = "designs/xtc_slice.json"

[files]
synth = "build/xtc_slice/results/asap7/xtc_slice/base/1_2_yosys.v"
odb = "build/xtc_slice/results/asap7/xtc_slice/base/6_final.odb"
gds = "build/xtc_slice/results/asap7/xtc_slice/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/xtc_slice_func.sdc"]
corners = ["SS", "TT", "FF"]

[[mode]]
name = "shift"
sdc = ["constraints/xtc_slice_shift.sdc"]
corners = ["SS", "TT", "FF"]

# Port budgets, counted from the mean clock arrival of this level's registers
# The top launches from registers beside the edge and captures in them. The minimum allows the top to launch 50 ps
# early and 6 ps of flat timing, at every corner, as the SDC does.
[[timing.port]]
name = "*"
input_ns = [-0.056, 0.300]
output_ns = [-0.056, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Scan chains run straight to the top's pins, which have 3.0 ns outside
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [-0.056, 3.3]
output_ns = [-0.056, 3.3]

# Pattern memories, with the project's own model
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# Scan flops and chains are added by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement, so the RTL ties scan_out low"

# Power of the slice's own workload, at which the top counts each slice
[power]
workload = "test=workload"
