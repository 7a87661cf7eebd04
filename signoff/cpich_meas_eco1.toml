# ============================================================================
# cpich_meas_eco1.toml
# Sign-off configuration of release 1.1, an ECO on release 1.0
# ============================================================================

include = "signoff/cpich_meas.limits.toml"
name = "cpich_meas_eco1"
design = "design_eco1.json"
patience = 3

# lite_clk is clk divided by two outside the block, rising edges aligned
related_clocks = [["clk", "lite_clk"]]

# The run whose activity gives the power figure; the idle and quarter runs
# are timed with -D power_run=idle and -D power_run=quarter.
[vars]
power_run = "workload"

# The patched synthesis, whose register cones the ECO stage brought into
# release 1.0's routed layout
[files]
synth = "build/cpich_meas_eco1/1_synth.v"
def = "build/cpich_meas_eco1/6_final.def"
gds = "build/cpich_meas_eco1/6_final.gds"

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
# Each run is measured over the power window that it prints, as the
# project's own power figures are (specification, section 7).
[power]
mode = "func"
workload = "test=$power_run"
from_ns = "window_from_ns"
to_ns = "window_to_ns"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awprot", "s_axil_arprot"]
reason = "the interface ignores address bits 1:0 and the protection inputs, which AXI4-Lite carries"

# ----------------------------------------------------------------------------
# What the ECO keeps of release 1.0
# ----------------------------------------------------------------------------
# Release 1.0's routed layout is the start. Placement keeps every released
# cell in its place except those that the ECO removed, and the clock tree
# keeps its cells and places; its one new sink is the new enable flop.
[frozen]
start = "build/cpich_meas/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "_090945_", "_106126_", "_106202_", "_106218_", "_106219_", "_106220_", "_106238_", "_106239_",
    "_106240_", "_106241_", "_106242_", "_121480_", "_121481_", "_121482_", "_121483_", "_121488_",
    "_121576_", "_121630_", "_121631_", "_121632_", "_121786_", "_121787_", "_121788_", "_121789_",
    "_121790_", "_121965_", "_121966_", "_121967_", "_121968_", "_121969_", "_121970_", "_121971_",
    "_122050_", "_122083_", "_122084_", "_122116_", "_122219_", "_122220_", "_122221_", "_122222_",
    "_122276_", "_122298_", "_122348_", "_132399_", "rebuffer10401", "rebuffer8314",
    "u_lite_regs.capture_irq_enable$_DFFE_PP_",
]
reason = "the 46 cells listed first are the gates and two repair buffers of the old data cones of the four changed registers (interrupt_level, answer_data[2:0]), which drive nothing once the new cones are in and which the ECO stage removes (reports/eco_changes.txt lists them); the new capture_irq_enable flop is the clock tree's one new sink, on the leaf of the released IRQ_ENABLE flops"

# Bounds of the change, derived in the specification's section 10 from
# the patched synthesis's cones (154 cells, 46 cells of old cones) and the
# trial of the stage (177 added, 46 removed, 461 nets rerouted)
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_removed"
max = 55

[[goal]]
figure = "nets_rerouted"
max = 600

# ----------------------------------------------------------------------------
# Release views
# ----------------------------------------------------------------------------
# The ECO's LEF and Liberty are committed next to release 1.0's; make
# eco1-views rebuilds them.
[[rebuilt]]
committed = "views/cpich_meas_eco1.lef"
built = "build/cpich_meas_eco1/views/cpich_meas.lef"

[[rebuilt]]
committed = "views/cpich_meas_eco1_ss.lib"
built = "build/cpich_meas_eco1/views/cpich_meas_ss.lib"

[[rebuilt]]
committed = "views/cpich_meas_eco1_ff.lib"
built = "build/cpich_meas_eco1/views/cpich_meas_ff.lib"

[[rebuilt]]
committed = "views/cpich_meas_eco1_shift_ss.lib"
built = "build/cpich_meas_eco1/views/cpich_meas_shift_ss.lib"

[[rebuilt]]
committed = "views/cpich_meas_eco1_shift_ff.lib"
built = "build/cpich_meas_eco1/views/cpich_meas_shift_ff.lib"

# ----------------------------------------------------------------------------
# Faults of the project's own checks
# ----------------------------------------------------------------------------
# The scope check: a patch that also changes an unrelated register moves
# compare points that eco/scope_points.txt does not list. The copy redoes
# the patched synthesis and the ECO stage, so needs lists the released
# stage files that keep the base from being redone, and the ECO's own
# netlists and database, which the clean copy's check reads.
[[fault]]
name = "unrelated_register"
patch = "tests/faults/eco_unrelated_register.patch"
command = "make eco1-scope"
says = "eco1-scope: FAIL"
needs = ["build/cpich_meas/1_synth.v",
         "build/cpich_meas/2_floorplan.odb", "build/cpich_meas/2_floorplan.def",
         "build/cpich_meas/3_place.odb", "build/cpich_meas/3_place.def",
         "build/cpich_meas/4_cts.odb", "build/cpich_meas/4_cts.def",
         "build/cpich_meas/5_route.odb", "build/cpich_meas/5_route.def",
         "build/cpich_meas/5_route.v", "build/cpich_meas/5_route.spef",
         "build/cpich_meas/6_final.odb", "build/cpich_meas/6_final.def",
         "build/cpich_meas/6_final.v", "build/cpich_meas/6_final.spef",
         "build/cpich_meas_eco1/1_synth.v", "build/cpich_meas_eco1/base_padded.v",
         "build/cpich_meas_eco1/6_final.odb", "build/cpich_meas_eco1/6_final.def",
         "build/cpich_meas_eco1/6_final.v", "build/cpich_meas_eco1/6_final.spef"]
