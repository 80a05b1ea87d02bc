################################################################################
# layout_shapes.tcl : outline shapes of a database for the layout picture
################################################################################
# Environment: SHAPES_ODB (database), SHAPES_OUT (text file written)

foreach name {SHAPES_ODB SHAPES_OUT} {
    if {![info exists ::env($name)]} { puts stderr "layout_shapes: $name is not set"; exit 1 }
}
read_db $::env(SHAPES_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc emit {channel kind box} {
    global dbu
    puts $channel [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

set channel [open $::env(SHAPES_OUT) w]
emit $channel die [$block getDieArea]
emit $channel core [$block getCoreArea]
foreach blockage [$block getBlockages] { emit $channel blockage [$blockage getBBox] }
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set master [$inst getMaster]
    if {[$master isBlock]} {
        emit $channel macro [$inst getBBox]
    } elseif {[regexp {^(TAP|FILLER|DECAP)} [$master getName]]} {
        continue
    } elseif {[string match spare_* [$inst getName]]} {
        emit $channel spare [$inst getBBox]
    } else {
        emit $channel cell [$inst getBBox]
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        emit $channel [expr {[$bterm getSigType] in {POWER GROUND} ? "supply" : "pin"}] [$bpin getBBox]
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} { emit $channel strap $box }
        }
    }
}
close $channel
