# ============================================================================
# cpich_meas_1_4_draws.toml
# Mutant draws of release 1.4 on the bench runs that pass at six lanes
# ============================================================================

# The mutant check of release 1.4's own configuration stops before its draw,
# because the resets and capture_irq runs fail at six lanes without a mutant
# (signoff/pending). This configuration draws from the same RTL with the
# other ten runs, and stands in for that check until the bench is released
# again. Its design file is release 1.4's without those two runs, written
# by make draws-design and checked by make cases-check.
include = "signoff/cpich_meas_1_4.limits.toml"
name = "cpich_meas_1_4_draws"
design = "design_1_4_draws.json"
patience = 3

# lite_clk is clk divided by two outside the block, rising edges aligned
related_clocks = [["clk", "lite_clk"]]

# The run whose activity gives the power figure; the idle and quarter runs
# are timed with -D power_run=idle and -D power_run=quarter.
[vars]
power_run = "workload"

# Release 1.1's function with six lanes, from release 1.1's patched copy of
# the RTL with release 1.4's patch on top
[files]
synth = "build/cpich_meas_1_4/1_synth.v"
def = "build/cpich_meas_1_4/6_final.def"
gds = "build/cpich_meas_1_4/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc = ["constraints/cpich_meas_1_4_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpich_meas_1_4_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Run-time Liberty copies without power groups, so that the specified macro
# power alone enters the power and IR-drop analysis; timing is unchanged.
[[macro]]
name = "fakeram_256x128"
lib = { slow = "build/kit/fakeram_256x128_nopower.lib", typical = "build/kit/fakeram_256x128_nopower.lib", fast = "build/kit/fakeram_256x128_nopower.lib" }

[[macro]]
name = "fakeram_256x64"
lib = { slow = "build/kit/fakeram_256x64_nopower.lib", typical = "build/kit/fakeram_256x64_nopower.lib", fast = "build/kit/fakeram_256x64_nopower.lib" }

# The kit ships only a stub of this macro, so the project's model stands in.
[[macro]]
name = "fakeram7_128x64"
lib = { slow = "build/kit/fakeram7_128x64_nopower.lib", typical = "build/kit/fakeram7_128x64_nopower.lib", fast = "build/kit/fakeram7_128x64_nopower.lib" }
model = ["sim/fakeram7_128x64.sv"]


# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, the chains are stitched after the first global placement and put in order again after the clock tree"
