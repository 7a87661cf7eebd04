#==============================================================================
# cpich_meas_1_4_shift.sdc : scan shift mode constraints of release 1.4
#==============================================================================
# Times in ps, loads in fF. Release 1.4 shifts as release 1.1 does, at
# 5 ns on both clocks, so these lines are release 1.1's shift constraints.

#------------------------------------------------------------------------------
# Clocks
#------------------------------------------------------------------------------
# Both clocks shift at 200 MHz from time 0.
set clk_period  5000
set lite_period 5000

create_clock -name clk      -period $clk_period  [get_ports clk]
create_clock -name lite_clk -period $lite_period [get_ports lite_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 22 [get_clocks {clk lite_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk lite_clk}]

# Both clocks come from one source outside the block and are timed as
# synchronous. The integration allows 15 ps of skew between their ports, so
# that skew is added to the uncertainty of every path between them.
set_clock_uncertainty -setup 37 -from [get_clocks clk]      -to [get_clocks lite_clk]
set_clock_uncertainty -setup 37 -from [get_clocks lite_clk] -to [get_clocks clk]
set_clock_uncertainty -hold  23 -from [get_clocks clk]      -to [get_clocks lite_clk]
set_clock_uncertainty -hold  23 -from [get_clocks lite_clk] -to [get_clocks clk]

#------------------------------------------------------------------------------
# Mode
#------------------------------------------------------------------------------
# Every scan flop takes its scan input and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

#------------------------------------------------------------------------------
# Derates
#------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memories have a typical view only, so their arcs and checks get 10%.
# Both of their checks grow: setup by the late derate and hold by the early.
set memories [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late  1.10 -cell_delay $memories
set_timing_derate -early 1.10 -cell_check $memories
set_timing_derate -late  1.10 -cell_check $memories

#------------------------------------------------------------------------------
# Drive and load
#------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

#------------------------------------------------------------------------------
# Port budgets
#------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set clk_outside  [at_mean_arrival clk]
set lite_outside [at_mean_arrival lite_clk]

# Every port takes half of its clock's period in shift mode.
set clk_budget  [expr {0.5 * $clk_period}]
set lite_budget [expr {0.5 * $lite_period}]

# Sample input and result output
set clk_inputs  [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready rst_n}]
set clk_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]

# AXI4-Lite, interrupt and the AXI4-Lite reset
set lite_inputs  [concat [get_ports -filter "direction == input" s_axil_*] [get_ports lite_rst_n]]
set lite_outputs [concat [get_ports -filter "direction == output" s_axil_*] [get_ports irq]]

# Scan: chains 0 to 14 hold clk flops and chain 15 the lite_clk flops, and
# the enable reaches both domains from the clk side.
lappend clk_inputs [get_ports scan_en]
for {set chain 0} {$chain < 15} {incr chain} {
    lappend clk_inputs  [get_ports [format {scan_in[%d]} $chain]]
    lappend clk_outputs [get_ports [format {scan_out[%d]} $chain]]
}
lappend lite_inputs  [get_ports {scan_in[15]}]
lappend lite_outputs [get_ports {scan_out[15]}]

set_input_delay  {*}$clk_outside  -max $clk_budget  $clk_inputs
set_input_delay  {*}$clk_outside  -min 0            $clk_inputs
set_output_delay {*}$clk_outside  -max $clk_budget  $clk_outputs
set_output_delay {*}$clk_outside  -min 0            $clk_outputs
set_input_delay  {*}$lite_outside -max $lite_budget $lite_inputs
set_input_delay  {*}$lite_outside -min 0            $lite_inputs
set_output_delay {*}$lite_outside -max $lite_budget $lite_outputs
set_output_delay {*}$lite_outside -min 0            $lite_outputs
