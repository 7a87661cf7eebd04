# cpich_meas_1_3: limits of the 1.5 GHz speed grade, from the specification
# lite_clk is exactly twice clk, so paths between them keep one clk period
kind = "block"
kit = "asap7"
# ceiling: twice the planned 88,000 placed cells
cells = 176000

[limits]
ir_drop_pct = 2

[routing]
# M8 and M9 carry the top's grid
top_layer = "M7"

[power]
# 1.5 and 0.8 mW per macro at 1.35 GHz, the same energy per read at 1.5 GHz;
# the results memory shares the buffer's macro and takes its figure, the stricter case
macro_mw = { fakeram_256x128 = 1.667, fakeram_256x64 = 0.889, fakeram7_128x64 = 0.889 }

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.6666
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["lite_clk"]
modes = ["func"]
period_ns = 1.3332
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

# outline of release 1.1, a drop-in for the top: core 329.40 x 164.70 um at 60% utilization, die 333.72 x 169.02 um
[[goal]]
figure = "die_area_um2"
max = 56406
