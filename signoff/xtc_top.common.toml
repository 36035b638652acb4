# Sign-off settings that release 1.0 (signoff/xtc_top.toml) and the register
# file ECO of release 1.1 (signoff/xtc_top_eco1.toml) share: the same modes,
# port budgets, partitions, memories, scan, allowances and workload supply.

# Modes
[[mode]]
name = "func"
sdc = ["constraints/xtc_top_func.sdc", "constraints/xtc_top_func_partitions.sdc"]
corners = ["SS", "TT", "FF"]

[[mode]]
name = "shift"
sdc = ["constraints/xtc_top_shift.sdc"]
corners = ["SS", "TT", "FF"]

# Port budgets that the specification leaves out, counted from the mean clock arrival
# In shift mode the functional ports keep their functional budgets.
[[timing.port]]
name = "dsp_*"
modes = ["shift"]
input_ns = [0.0, 0.376]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "dac_*"
modes = ["shift"]
output_ns = [0.0, 0.423]
load_ff = 5.0

[[timing.port]]
name = "pass_in*"
modes = ["shift"]
input_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "pass_out*"
modes = ["shift"]
output_ns = [0.0, 0.470]
load_ff = 5.0

[[timing.port]]
name = "mon_*"
modes = ["shift"]
input_ns = [0.0, 0.518]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.941]
output_ns = [0.0, 0.941]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Clocks, resets, and the scan ports in functional mode
# The chip's reset logic and the scan pins get half a cycle of their clock outside.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Hardened partitions
[[macro]]
name = "xtc_slice"
lef = "build/xtc_slice/results/asap7/xtc_slice/base/xtc_slice.lef"
gds = "build/xtc_slice/results/asap7/xtc_slice/base/6_final.gds"
lib = { slow = "build/xtc_slice/results/asap7/xtc_slice/base/xtc_slice_slow.lib", typical = "build/xtc_slice/results/asap7/xtc_slice/base/xtc_slice_typical.lib", fast = "build/xtc_slice/results/asap7/xtc_slice/base/xtc_slice_fast.lib" }

[[macro]]
name = "xtc_estimator"
lef = "build/xtc_estimator/results/asap7/xtc_estimator/base/xtc_estimator.lef"
gds = "build/xtc_estimator/results/asap7/xtc_estimator/base/6_final.gds"
lib = { slow = "build/xtc_estimator/results/asap7/xtc_estimator/base/xtc_estimator_slow.lib", typical = "build/xtc_estimator/results/asap7/xtc_estimator/base/xtc_estimator_typical.lib", fast = "build/xtc_estimator/results/asap7/xtc_estimator/base/xtc_estimator_fast.lib" }

# Memories inside the partitions, with the project's own models
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Scan flops and chains are added by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement, so the RTL ties the top's own scan_out bits low"

# Response codes
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the register file answers only OKAY (2'b00) or SLVERR (2'b10), so the low bit of each response is tied low"

# Power of the workload, fed from flip-chip bumps
# The bumps are an assumption of the integration: each rail has a bump every 50 um in both directions, the two rails
# half a pitch apart, and each 16 um pad feeds the M9 straps of its net under it. scripts/bump_sources.tcl writes the
# feed points from the top's database.
[power]
workload = "test=workload"
sources.VDD = [
  ["M9", 10.640, 18.770],
  ["M9", 16.040, 18.770],
  ["M9", 21.440, 18.770],
  ["M9", 64.640, 18.770],
  ["M9", 70.040, 18.770],
  ["M9", 75.440, 18.770],
  ["M9", 113.240, 18.770],
  ["M9", 118.640, 18.770],
  ["M9", 124.040, 18.770],
  ["M9", 161.840, 18.770],
  ["M9", 167.240, 18.770],
  ["M9", 172.640, 18.770],
  ["M9", 210.440, 18.770],
  ["M9", 215.840, 18.770],
  ["M9", 221.240, 18.770],
  ["M9", 264.440, 18.770],
  ["M9", 269.840, 18.770],
  ["M9", 275.240, 18.770],
  ["M9", 10.640, 68.770],
  ["M9", 16.040, 68.770],
  ["M9", 21.440, 68.770],
  ["M9", 64.640, 68.770],
  ["M9", 70.040, 68.770],
  ["M9", 75.440, 68.770],
  ["M9", 113.240, 68.770],
  ["M9", 118.640, 68.770],
  ["M9", 124.040, 68.770],
  ["M9", 161.840, 68.770],
  ["M9", 167.240, 68.770],
  ["M9", 172.640, 68.770],
  ["M9", 210.440, 68.770],
  ["M9", 215.840, 68.770],
  ["M9", 221.240, 68.770],
  ["M9", 264.440, 68.770],
  ["M9", 269.840, 68.770],
  ["M9", 275.240, 68.770],
  ["M9", 10.640, 118.770],
  ["M9", 16.040, 118.770],
  ["M9", 21.440, 118.770],
  ["M9", 64.640, 118.770],
  ["M9", 70.040, 118.770],
  ["M9", 75.440, 118.770],
  ["M9", 113.240, 118.770],
  ["M9", 118.640, 118.770],
  ["M9", 124.040, 118.770],
  ["M9", 161.840, 118.770],
  ["M9", 167.240, 118.770],
  ["M9", 172.640, 118.770],
  ["M9", 210.440, 118.770],
  ["M9", 215.840, 118.770],
  ["M9", 221.240, 118.770],
  ["M9", 264.440, 118.770],
  ["M9", 269.840, 118.770],
  ["M9", 275.240, 118.770]
]
sources.VSS = [
  ["M9", 34.940, 43.770],
  ["M9", 40.340, 43.770],
  ["M9", 45.740, 43.770],
  ["M9", 88.940, 43.770],
  ["M9", 94.340, 43.770],
  ["M9", 99.740, 43.770],
  ["M9", 137.540, 43.770],
  ["M9", 142.940, 43.770],
  ["M9", 148.340, 43.770],
  ["M9", 186.140, 43.770],
  ["M9", 191.540, 43.770],
  ["M9", 196.940, 43.770],
  ["M9", 240.140, 43.770],
  ["M9", 245.540, 43.770],
  ["M9", 288.740, 43.770],
  ["M9", 294.140, 43.770],
  ["M9", 299.540, 43.770],
  ["M9", 34.940, 93.770],
  ["M9", 40.340, 93.770],
  ["M9", 45.740, 93.770],
  ["M9", 88.940, 93.770],
  ["M9", 94.340, 93.770],
  ["M9", 99.740, 93.770],
  ["M9", 137.540, 93.770],
  ["M9", 142.940, 93.770],
  ["M9", 148.340, 93.770],
  ["M9", 186.140, 93.770],
  ["M9", 191.540, 93.770],
  ["M9", 196.940, 93.770],
  ["M9", 240.140, 93.770],
  ["M9", 245.540, 93.770],
  ["M9", 288.740, 93.770],
  ["M9", 294.140, 93.770],
  ["M9", 299.540, 93.770],
  ["M9", 34.940, 143.770],
  ["M9", 40.340, 143.770],
  ["M9", 45.740, 143.770],
  ["M9", 88.940, 143.770],
  ["M9", 94.340, 143.770],
  ["M9", 99.740, 143.770],
  ["M9", 137.540, 143.770],
  ["M9", 142.940, 143.770],
  ["M9", 148.340, 143.770],
  ["M9", 186.140, 143.770],
  ["M9", 191.540, 143.770],
  ["M9", 196.940, 143.770],
  ["M9", 240.140, 143.770],
  ["M9", 245.540, 143.770],
  ["M9", 288.740, 143.770],
  ["M9", 294.140, 143.770],
  ["M9", 299.540, 143.770]
]
