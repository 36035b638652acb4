# Pescara-XTC top level, with four xtc_slice and one xtc_estimator partitions
kind = "block"
kit = "asap7"

# Twice the planned 10,000 cells of the top's own, because synthesis settings alone move the count by half
cells = 20000

# The AXI clock is synchronous 2:1 with the core clock, rising edges aligned at the pins
related_clocks = [["clk", "axi_clk"]]

[limits]
# 2.5% of the 3% static drop budget; each partition takes 0.5% inside itself
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.882
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Transmit DSP input, south edge
[[timing.port]]
name = "dsp_*"
modes = ["func"]
input_ns = [0.0, 0.376]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# DAC interface, north edge
[[timing.port]]
name = "dac_*"
modes = ["func"]
output_ns = [0.0, 0.423]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Receive pass-through, in on the south edge, out on the north edge, two cycles
[[timing.port]]
name = "pass_in*"
modes = ["func"]
input_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "pass_out*"
modes = ["func"]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Monitor capture, west edge
[[timing.port]]
name = "mon_*"
modes = ["func"]
input_ns = [0.0, 0.518]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# AXI4-Lite slave, east edge, on axi_clk
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.941]
output_ns = [0.0, 0.941]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Scan chains in shift mode
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Sustained workload: 64 samples every core cycle, no stalls
[[goal]]
figure = "bench_samples_per_cycle"
min = 64

# Latency from dsp_data to dac_data, in core cycles
[[goal]]
figure = "bench_latency_cycles"
max = 9

# Outline at RTL freeze: 310.66 x 162.54 um, about 2 to 1, with the partitions at their starting utilization
# and plain channels of 8 um between them
[[goal]]
figure = "die_area_um2"
max = 51000
