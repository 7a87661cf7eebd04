#==============================================================================
# setup.tcl : kit, libraries, layers and wire values
#==============================================================================

set design_name cpich_meas
set flow_dir    [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
source [file join $flow_dir settings.tcl]

#------------------------------------------------------------------------------
# Kit
#------------------------------------------------------------------------------
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set lib_dir      [file join $platform_dir lib NLDM]
set lef_dir      [file join $platform_dir lef]
set site_name    asap7sc7p5t
set row_height   0.270
set site_width   0.054

# Vt flavours, the first being the base one that also gives the flops
set vt_flavours  {LVT RVT SLVT}
set vt_suffix    [dict create LVT L RVT R SLVT SL]

#------------------------------------------------------------------------------
# Liberty by corner
#------------------------------------------------------------------------------
set corner_names [dict create ss SS ff FF tt TT]

proc corner_libraries {corner} {
    global lib_dir vt_flavours corner_names
    set tag [dict get $corner_names $corner]
    set files {}
    foreach vt $vt_flavours {
        lappend files \
            [file join $lib_dir asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib] \
            [file join $lib_dir asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz] \
            [file join $lib_dir asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] \
            [file join $lib_dir asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz] \
            [file join $lib_dir asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz]
    }
    return $files
}

# The memories have one typical view, used at every corner.
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_128x64}
set macro_libraries [lmap master $macro_masters { file join $lib_dir $master.lib }]

#------------------------------------------------------------------------------
# LEF
#------------------------------------------------------------------------------
set tech_lef   [file join $lef_dir asap7_tech_1x_201209.lef]
set cell_lefs  [lmap vt $vt_flavours {
    file join $lef_dir asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef
}]
set macro_lefs [lmap master $macro_masters { file join $lef_dir $master.lef }]

#------------------------------------------------------------------------------
# Layers
#------------------------------------------------------------------------------
set signal_layers  M2-M7
set clock_layers   M4-M7
set pin_layer_hor  M4
set pin_layer_ver  M5
set tracks_script  [file join $platform_dir openRoad make_tracks.tcl]
set rc_script      [file join $platform_dir setRC.tcl]
set rcx_rules      [file join $platform_dir rcx_patterns.rules]

# The kit gives M8 and M9 no resistance, which stops the grid analysis.
set top_layer_rc {
    M8 8.4e-3
    M9 8.9e-3
}

#------------------------------------------------------------------------------
# Cells
#------------------------------------------------------------------------------
set tap_master    TAPCELL_ASAP7_75t_L
set tie_high      {TIEHIx1_ASAP7_75t_L H}
set tie_low       {TIELOx1_ASAP7_75t_L L}
set port_driver   BUFx4_ASAP7_75t_R
set hold_buffer   BUFx2_ASAP7_75t_L

# Small cells barred as the platform does, to keep pin access easy.
# DFFHQx4 has no scan twin, and scan flops come in only with the swap.
set dont_use_cells {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    DFFHQx4_ASAP7*
    SDF*
}

#------------------------------------------------------------------------------
# Layout session procedures
#------------------------------------------------------------------------------
proc read_physical_libraries {} {
    global tech_lef cell_lefs macro_lefs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
}

# Slow and fast corners in one session: setup is read at ss, hold at ff.
proc read_timing_libraries {} {
    global macro_libraries
    define_corners ss ff
    foreach corner {ss ff} {
        foreach lib [concat [corner_libraries $corner] $macro_libraries] {
            read_liberty -corner $corner $lib
        }
    }
}

proc set_wire_values {} {
    global rc_script top_layer_rc
    source $rc_script
    foreach {layer resistance} $top_layer_rc {
        set_layer_rc -layer $layer -resistance $resistance
    }
}

proc read_constraints {mode} {
    global project_dir design_name
    read_sdc [file join $project_dir constraints ${design_name}_${mode}.sdc]
}

# Options of the layout tool's own, beyond OpenROAD's, from the file that
# PNR_OPTIONS names; a step without any runs on OpenROAD's defaults.
set tool_option_lists [dict create]
if {[info exists ::env(PNR_OPTIONS)] && $::env(PNR_OPTIONS) ne ""} {
    source $::env(PNR_OPTIONS)
}

proc tool_options {step} {
    global tool_option_lists
    if {[dict exists $tool_option_lists $step]} { return [dict get $tool_option_lists $step] }
    return {}
}

#------------------------------------------------------------------------------
# Routed stage results
#------------------------------------------------------------------------------
# Database, parasitics, reports and summary of a routed stage, named after
# it (5_route, 6_final). The database is written before extraction, which
# drops the router's patches from it. Needs the clock report's procs.
proc routed_stage_results {stage build_dir report_dir drc_report} {
    global rcx_rules
    write_db      [file join $build_dir $stage.odb]
    write_def     [file join $build_dir $stage.def]
    write_verilog [file join $build_dir $stage.v]

    set violations 0
    if {[file exists $drc_report]} {
        set handle [open $drc_report]
        set violations [regexp -all -line {^\s*violation type:} [read $handle]]
        close $handle
    }
    set unrouted [unrouted_nets]

    extract_parasitics -ext_model_file $rcx_rules
    write_spef [file join $build_dir $stage.spef]
    read_spef  [file join $build_dir $stage.spef]

    # Port delays count from a register clock pin picked by its arrival, so
    # the constraints are read again once the extracted parasitics are in.
    # Read before them, a scan input's hold read 8 ps better than sign-off.
    read_constraints func

    report_checks -corner ss -path_delay max -group_path_count 10 -format end \
        > [file join $report_dir ${stage}_setup_end.txt]
    report_checks -corner ss -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
        > [file join $report_dir ${stage}_setup.txt]
    report_checks -corner ff -path_delay min -group_path_count 10 -format end \
        > [file join $report_dir ${stage}_hold_end.txt]
    report_checks -corner ff -path_delay min -group_path_count 10 -digits 1 \
        > [file join $report_dir ${stage}_hold.txt]
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > [file join $report_dir ${stage}_electrical.txt]
    clock_report [file join $report_dir ${stage}_clock.txt]
    stage_summary [file join $report_dir ${stage}_summary.txt] \
        [list router_violations $violations unrouted_nets $unrouted]
}

#------------------------------------------------------------------------------
# Stage summary
#------------------------------------------------------------------------------
# Slack at both corners, cells and area without taps, fill and decap, and
# the memories apart.
proc stage_summary {file_name {extra {}}} {
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    set buffers 0
    set slvt_cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            incr cells
            set cell_area [expr {$cell_area + $area}]
            if {[regexp {^(BUF|HB)} [$master getName]]} { incr buffers }
            if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt_cells }
        }
    }
    set core [[ord::get_db_block] getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

    set summary [open $file_name w]
    foreach {name value} [list \
        setup_wns_ss_ps  [sta::worst_slack -max -corner ss] \
        setup_tns_ss_ps  [sta::total_negative_slack -max -corner ss] \
        hold_wns_ff_ps   [sta::worst_slack -min -corner ff] \
        hold_tns_ff_ps   [sta::total_negative_slack -min -corner ff] \
        cells            $cells \
        buffers          $buffers \
        slvt_pct         [expr {100.0 * $slvt_cells / $cells}] \
        cell_area_um2    $cell_area \
        macro_area_um2   $macro_area \
        core_area_um2    $core_area \
        utilization_pct  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] {*}$extra] {
        puts $summary [format "%-17s %12.1f" $name $value]
    }
    close $summary
}

# Design repair with scan_en let free, so that its own tree is buffered as
# well: under its case analysis the repair would leave its loads alone.
proc repair_design_with_scan_enable {args} {
    unset_case_analysis [get_ports scan_en]
    repair_design {*}$args
    set_case_analysis 0 [get_ports scan_en]
}

# Signal and clock nets with two pins or more and no wire
proc unrouted_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { incr count }
    }
    return $count
}
