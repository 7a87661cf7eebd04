#==============================================================================
# picture.tcl : the README's picture of the routed layout
#==============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_physical_libraries
read_def $::env(STAGE_DEF)

save_image -width 560 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(STAGE_IMAGE)
