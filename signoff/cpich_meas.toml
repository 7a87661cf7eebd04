# ============================================================================
# cpich_meas.toml
# Sign-off configuration of the cpich_meas level
# ============================================================================

include = "signoff/cpich_meas.limits.toml"
design = "design.json"
patience = 3

# lite_clk is clk divided by two outside the block, rising edges aligned
related_clocks = [["clk", "lite_clk"]]

[files]
synth = "build/cpich_meas/1_synth.v"
def = "build/cpich_meas/6_final.def"
gds = "build/cpich_meas/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc = ["constraints/cpich_meas_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpich_meas_shift.sdc"]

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
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The window is the one that the workload run prints and that the
# project's own power figures cover: from the first capture beat of the
# measured job to its last result record.
[power]
mode = "func"
workload = "test=workload"
from_ns = "window_from_ns"
to_ns = "window_to_ns"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awprot", "s_axil_arprot"]
reason = "the interface ignores address bits 1:0 and the protection inputs, which AXI4-Lite carries"
