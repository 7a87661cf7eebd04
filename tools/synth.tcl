#==============================================================================
# synth.tcl : gatesyn script for cpich_meas
#==============================================================================
# gatesyn tools/synth.tcl OUT_DIR RTL_FILE..

set out_dir   [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
source flow/setup.tcl

set_thread_count 8

#------------------------------------------------------------------------------
# Libraries
#------------------------------------------------------------------------------
# The slow corner's LVT library comes first and sets the units; the macros'
# views, in ns and pF, come last.
foreach lib [concat [corner_libraries ss] $macro_libraries] {
    read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
flow_source $rc_script

set_dont_use $dont_use_cells
set_tie_cells -high $tie_high -low $tie_low

#------------------------------------------------------------------------------
# Rules
#------------------------------------------------------------------------------
# Registers pair by name with the RTL and hold its value, so that the
# sign-off RTL check and the equivalence check follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Fine gates of the kit's ICG, inferred below the RTL's own unit gates
set_clock_gating -cells $clock_gate_cell -min_bits $clock_gate_min_bits

#------------------------------------------------------------------------------
# Design
#------------------------------------------------------------------------------
read_rtl -top $design_name {*}$rtl_files
read_sdc -read_dir /opt/signoff [file join constraints ${design_name}_func.sdc]

# The RTL's clock gates stay, also those that are always open.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

#------------------------------------------------------------------------------
# Build
#------------------------------------------------------------------------------
synthesize -stages [file join $out_dir stages]

report_results              > [file join $out_dir synth_results.txt]
report_cell_usage           > [file join $out_dir synth_cells.txt]
report_estimate             > [file join $out_dir synth_estimate.txt]
report_checks -path_count 20 > [file join $out_dir synth_paths.txt]
write_netlist [file join $out_dir 1_synth.v]

# Guides for the equivalence check: the fine clock gates and the kept
# registers of this run, with the inner stages
write_hints [file join $out_dir stages]
