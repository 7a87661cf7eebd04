#==============================================================================
# image.tcl : layout picture of one stage from its DEF
#==============================================================================
# Reads STAGE_DEF and writes STAGE_IMAGE, and CONGESTION_IMAGE if it is set.

source [file join [file dirname [info script]] setup.tcl]

read_physical_libraries
read_def $::env(STAGE_DEF)

save_image -width 2000 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(STAGE_IMAGE)

if {[info exists ::env(CONGESTION_IMAGE)]} {
    save_image -width 2000 \
        -display_option {Nets/Power false} \
        -display_option {Nets/Ground false} \
        -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
        $::env(CONGESTION_IMAGE)
}
