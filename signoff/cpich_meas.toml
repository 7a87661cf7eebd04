# ============================================================================
# cpich_meas.toml
# Sign-off configuration of the cpich_meas level
# ============================================================================

include = "signoff/cpich_meas.limits.toml"
design = "design.json"
patience = 3

# lite_clk is clk divided by two outside the block, rising edges aligned
related_clocks = [["clk", "lite_clk"]]

# The run whose activity gives the power figure; the idle and quarter runs
# are timed with -D power_run=idle and -D power_run=quarter.
[vars]
power_run = "workload"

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
# Release views
# ----------------------------------------------------------------------------
# The LEF and the functional and shift Liberty of the release are
# committed; make views rebuilds them.
[[rebuilt]]
committed = "views/cpich_meas.lef"
built = "build/cpich_meas/views/cpich_meas.lef"

[[rebuilt]]
committed = "views/cpich_meas_ss.lib"
built = "build/cpich_meas/views/cpich_meas_ss.lib"

[[rebuilt]]
committed = "views/cpich_meas_ff.lib"
built = "build/cpich_meas/views/cpich_meas_ff.lib"

[[rebuilt]]
committed = "views/cpich_meas_shift_ss.lib"
built = "build/cpich_meas/views/cpich_meas_shift_ss.lib"

[[rebuilt]]
committed = "views/cpich_meas_shift_ff.lib"
built = "build/cpich_meas/views/cpich_meas_shift_ff.lib"

# ----------------------------------------------------------------------------
# Faults of the project's own checks
# ----------------------------------------------------------------------------
# Each command is the check's own make target. The copies lack the large
# built files that no entry names, so needs lists the files that the stamps
# behind each target sum, or make would redo the flow to get them. The
# builds plant their faults directly: make redoes a rule only when the sums
# of its inputs change, so the dates of a checkout redo nothing, and a
# planted file redoes only the rules that read it. The parasitics are named
# with the netlist, because make redoes the rule that writes both when
# either is missing, which would overwrite the planted netlist.
[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/cut_scan_chain.py --def build/cpich_meas/3_place.def --register 'u_sweeper.chunk_index_q[2]'"
command = "make check"
says = "does not reach scan_out"
release = true
needs = ["build/cpich_meas/2_floorplan.odb", "build/cpich_meas/2_floorplan.def",
         "build/cpich_meas/3_place.odb", "build/cpich_meas/3_place.def"]

[[fault]]
name = "unrouted_net"
build = "python3 tests/faults/summary_figure.py --summary build/cpich_meas/reports/6_final_summary.txt --figure unrouted_nets --value 1"
command = "make check-route"
says = "FAIL  unrouted_nets 1"
release = true
needs = ["build/cpich_meas/2_floorplan.odb", "build/cpich_meas/2_floorplan.def",
         "build/cpich_meas/3_place.odb", "build/cpich_meas/3_place.def",
         "build/cpich_meas/4_cts.odb", "build/cpich_meas/4_cts.def",
         "build/cpich_meas/5_route.odb", "build/cpich_meas/5_route.spef"]

[[fault]]
name = "late_clock_leaf"
build = "python3 tests/faults/late_clock_leaf.py --report build/cpich_meas/reports/6_final_clock.txt --clock clk --delay-ps 30"
command = "make check-clocks"
says = "FAIL  skew within clk"
release = true
needs = ["build/cpich_meas/2_floorplan.odb", "build/cpich_meas/2_floorplan.def",
         "build/cpich_meas/3_place.odb", "build/cpich_meas/3_place.def",
         "build/cpich_meas/4_cts.odb", "build/cpich_meas/4_cts.def",
         "build/cpich_meas/5_route.odb", "build/cpich_meas/5_route.spef",
         "build/cpich_meas/5_route.v", "build/cpich_meas/5_route.def",
         "build/cpich_meas/reports/5_route_summary.txt", "build/cpich_meas/reports/5_route_clock.txt",
         "build/cpich_meas/6_final.odb", "build/cpich_meas/6_final.def",
         "build/cpich_meas/6_final.v", "build/cpich_meas/6_final.spef",
         "build/cpich_meas/reports/6_final_summary.txt", "build/cpich_meas/reports/6_final_clock.txt"]

# Every RVT buffer and inverter of the routed layout becomes SLVT, as a
# repair without its dont-use list would leave them.
[[fault]]
name = "slvt_buffers"
build = "python3 tests/faults/slvt_swap.py --def build/cpich_meas/6_final.def --functions BUF INV --from-vt R"
command = "make vt_share"
says = "at most 35%: FAIL"
release = true

# Every clock gate whose flops all lie in the estimator becomes a buffer.
[[fault]]
name = "estimator_gates_bypassed"
build = "python3 tests/faults/bypass_clock_gates.py --netlist build/checks/final/cpich_meas.v --unit u_estimator"
command = "make gated_flops"
says = "at least 90%: FAIL"
release = true
needs = ["build/cpich_meas/2_floorplan.odb", "build/cpich_meas/2_floorplan.def",
         "build/cpich_meas/3_place.odb", "build/cpich_meas/3_place.def",
         "build/cpich_meas/4_cts.odb", "build/cpich_meas/4_cts.def",
         "build/cpich_meas/5_route.odb", "build/cpich_meas/5_route.spef",
         "build/checks/final/cpich_meas.v", "build/checks/final/cpich_meas.spef"]

[[fault]]
name = "scan_enable_tied_low"
build = "python3 tests/faults/tie_pin.py --netlist build/checks/final/cpich_meas.v --instance 'u_sweeper.chunk_index_q[2]' --pin SE --level 0"
command = "make scan_shift"
says = "SCAN FAIL"
release = true
needs = ["build/cpich_meas/2_floorplan.odb", "build/cpich_meas/2_floorplan.def",
         "build/cpich_meas/3_place.odb", "build/cpich_meas/3_place.def",
         "build/cpich_meas/4_cts.odb", "build/cpich_meas/4_cts.def",
         "build/cpich_meas/5_route.odb", "build/cpich_meas/5_route.spef",
         "build/checks/final/cpich_meas.v", "build/checks/final/cpich_meas.spef"]

# The unit gates of the sweeper's datapath and of the estimator are held
# open, so their clock trees run while the engine is idle. All three power
# runs are simulated again on the netlist.
[[fault]]
name = "unit_gates_held_open"
build = "python3 tests/faults/tie_pin.py --netlist build/checks/final/cpich_meas.v --instance u_sweeper.u_datapath_gate.u_icg --pin ENA --level 1 && python3 tests/faults/tie_pin.py --netlist build/checks/final/cpich_meas.v --instance u_estimator.u_clock_gate.u_icg --pin ENA --level 1"
command = "make power_ratios"
says = "power_ratios: FAIL, idle at"
release = true
needs = ["build/cpich_meas/2_floorplan.odb", "build/cpich_meas/2_floorplan.def",
         "build/cpich_meas/3_place.odb", "build/cpich_meas/3_place.def",
         "build/cpich_meas/4_cts.odb", "build/cpich_meas/4_cts.def",
         "build/cpich_meas/5_route.odb", "build/cpich_meas/5_route.spef",
         "build/checks/final/cpich_meas.v", "build/checks/final/cpich_meas.spef"]

[[fault]]
name = "tlast_without_reset"
patch = "tests/faults/tlast_without_reset.patch"
command = "make xcheck"
says = "unknown control output"

# A grant without its request, which the design's assertions catch in a
# run from random register values once both resets have been seen.
[[fault]]
name = "grant_without_request"
patch = "tests/faults/assert_grant_without_request.patch"
command = "make bench-random-start"
says = "Assertion failed in cpich_meas_tb.dut.u_lite_regs.table_granted"
