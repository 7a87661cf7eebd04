# cpich_meas_1_4: limits of the six-lane derivative, from the specification
kind = "block"
kit = "asap7"
# ceiling: twice the planned 72,000 placed cells at six lanes
cells = 144000

[limits]
ir_drop_pct = 2

[routing]
# M8 and M9 carry the top's grid
top_layer = "M7"

[power]
# the results memory shares the buffer's macro and takes its 1.5 mW, the stricter case
macro_mw = { fakeram_256x128 = 1.5, fakeram_256x64 = 0.8, fakeram7_128x64 = 0.8 }

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["lite_clk"]
modes = ["func"]
period_ns = 1.4814
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.022]

# port budgets
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

# resets and scan ports, and the drive and load of every port
[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# latency from the last capture sample to the last result record
[[goal]]
figure = "latency_slack_cycles"
value = "176 * bench_sweeps + 1024 - bench_max_latency_cycles"
min = 0

# outline fixed at RTL freeze: core 308.88 x 154.44 um at 60% utilization, die 313.20 x 158.76 um
[[goal]]
figure = "die_area_um2"
max = 49724
