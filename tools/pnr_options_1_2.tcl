#==============================================================================
# pnr_options_1_2.tcl : laypnr options of release 1.2, by step
#==============================================================================

source [file join [file dirname [info script]] pnr_options.tcl]

# Placement and repairs price the power of the workload run's activity at
# the ports, glitches included.
dict set tool_step_scripts power_test {
    set_power_test -input_vcd $::env(POWER_TEST_VCD) -scope power_trace/u_bench/dut
}
