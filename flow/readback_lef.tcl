#==============================================================================
# readback_lef.tcl : the block's LEF as the place-and-route tool reads it
#==============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_lef $tech_lef
read_lef $::env(VIEW_LEF)

set master ""
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findMaster $design_name]
    if {$found ne "NULL"} { set master $found }
}
if {$master eq ""} { error "readback_lef: no macro $design_name in $::env(VIEW_LEF)" }

# Sizes in microns, one line a shape.
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc microns {value} {
    global dbu
    format %.4f [expr {double($value) / $dbu}]
}
proc box_line {kind name box} {
    set layer [$box getTechLayer]
    set layer_name [expr {$layer eq "NULL" ? "-" : [$layer getName]}]
    format "%s %s %s %s %s %s %s" $kind $name $layer_name \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

set out [open $::env(LEF_DUMP) w]
puts $out "macro $design_name [$master getType]"
puts $out "size [microns [$master getWidth]] [microns [$master getHeight]]"
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    puts $out "pin $name [$mterm getIoType] [$mterm getSigType]"
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] { puts $out [box_line shape $name $box] }
    }
}
foreach box [$master getObstructions] { puts $out [box_line obs - $box] }
close $out
