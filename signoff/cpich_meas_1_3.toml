# ============================================================================
# cpich_meas_1_3.toml
# Sign-off configuration of release 1.3
# ============================================================================

include = "signoff/cpich_meas_1_3.limits.toml"
name = "cpich_meas_1_3"
design = "design_1_3.json"
patience = 3

# lite_clk is clk divided by two outside the block, rising edges aligned
related_clocks = [["clk", "lite_clk"]]

# The run whose activity gives the power figure; the idle and quarter runs
# are timed with -D power_run=idle and -D power_run=quarter.
[vars]
power_run = "workload"

# Release 1.1's function at 1.5 GHz, from release 1.1's patched copy of the
# RTL with release 1.3's patch on top
[files]
synth = "build/cpich_meas_1_3/1_synth.v"
def = "build/cpich_meas_1_3/6_final.def"
gds = "build/cpich_meas_1_3/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc = ["constraints/cpich_meas_1_3_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpich_meas_1_3_shift.sdc"]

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
# What release 1.3 keeps of release 1.1
# ----------------------------------------------------------------------------
# A drop-in for the top: the same die, core, pins and pin order as
# release 1.1's layout. Everything inside is new.
[frozen]
start = "build/cpich_meas_eco1/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 1.3 implements release 1.1's function at 1.5 GHz inside the same outline and pins, so that the top takes it in place of release 1.1"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------
# Full-load cell power from the account of release 1.3 (record Release 1.3,
# section 1): release 1.2's 75.20 mW at 1.5 GHz, one more copy of the
# broadcast rows and the repair and SLVT cells of the shorter period.
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 90.0

# ----------------------------------------------------------------------------
# Release views
# ----------------------------------------------------------------------------
# Release 1.3's LEF and Liberty are committed beside those of the earlier
# releases; make r13-views rebuilds them.
[[rebuilt]]
committed = "views/cpich_meas_1_3.lef"
built = "build/cpich_meas_1_3/views/cpich_meas.lef"

[[rebuilt]]
committed = "views/cpich_meas_1_3_ss.lib"
built = "build/cpich_meas_1_3/views/cpich_meas_ss.lib"

[[rebuilt]]
committed = "views/cpich_meas_1_3_ff.lib"
built = "build/cpich_meas_1_3/views/cpich_meas_ff.lib"

[[rebuilt]]
committed = "views/cpich_meas_1_3_shift_ss.lib"
built = "build/cpich_meas_1_3/views/cpich_meas_shift_ss.lib"

[[rebuilt]]
committed = "views/cpich_meas_1_3_shift_ff.lib"
built = "build/cpich_meas_1_3/views/cpich_meas_shift_ff.lib"

# ----------------------------------------------------------------------------
# Faults of the project's own checks on release 1.3
# ----------------------------------------------------------------------------
# Release 1.3 stitches its chains again after the tree, so the chain check
# reads that stage's DEF, and its fault is planted there. needs lists the
# files that the stamps behind each target sum, as for release 1.0, with
# the port activity that every release 1.3 stage reads.
[[fault]]
name = "scan_chain_cut_after_tree"
build = "python3 tests/faults/cut_scan_chain.py --def build/cpich_meas_1_3/4_cts.def --register 'u_sweeper.chunk_index_q[2]'"
command = "make BUILD_DIR=build/cpich_meas_1_3 check"
says = "does not reach scan_out"
release = true
needs = ["build/cpich_meas_1_3/1_synth.v", "build/cpich_meas_1_3/power_test/workload_ports.vcd",
         "build/cpich_meas_1_3/2_floorplan.odb", "build/cpich_meas_1_3/2_floorplan.def",
         "build/cpich_meas_1_3/3_place.odb", "build/cpich_meas_1_3/3_place.def",
         "build/cpich_meas_1_3/4_cts.odb", "build/cpich_meas_1_3/4_cts.def"]

# Every LVT cell of the common logic functions becomes SLVT, as a repair
# that drew from the SLVT library alone would: the share passes 35% (55%
# on run 42's layout).
[[fault]]
name = "slvt_share_over_35_pct"
build = "python3 tests/faults/slvt_swap.py --def build/cpich_meas_1_3/6_final.def --functions BUF INV NAND NOR AND OR AO OA XOR XNOR HA FA MAJ --from-vt L"
command = "make BUILD_DIR=build/cpich_meas_1_3 vt_share"
says = "at most 35%: FAIL"
release = true
needs = ["build/cpich_meas_1_3/6_final.def"]

[[fault]]
name = "late_clock_leaf"
build = "python3 tests/faults/late_clock_leaf.py --report build/cpich_meas_1_3/reports/6_final_clock.txt --clock clk --delay-ps 30"
command = "make BUILD_DIR=build/cpich_meas_1_3 check-clocks"
says = "FAIL  skew within clk"
release = true
needs = ["build/cpich_meas_1_3/1_synth.v", "build/cpich_meas_1_3/power_test/workload_ports.vcd",
         "build/cpich_meas_1_3/2_floorplan.odb", "build/cpich_meas_1_3/2_floorplan.def",
         "build/cpich_meas_1_3/3_place.odb", "build/cpich_meas_1_3/3_place.def",
         "build/cpich_meas_1_3/4_cts.odb", "build/cpich_meas_1_3/4_cts.def",
         "build/cpich_meas_1_3/5_route.odb", "build/cpich_meas_1_3/5_route.spef",
         "build/cpich_meas_1_3/5_route.v", "build/cpich_meas_1_3/5_route.def",
         "build/cpich_meas_1_3/reports/5_route_summary.txt", "build/cpich_meas_1_3/reports/5_route_clock.txt",
         "build/cpich_meas_1_3/6_final.odb", "build/cpich_meas_1_3/6_final.def",
         "build/cpich_meas_1_3/6_final.v", "build/cpich_meas_1_3/6_final.spef",
         "build/cpich_meas_1_3/reports/6_final_summary.txt", "build/cpich_meas_1_3/reports/6_final_clock.txt"]
