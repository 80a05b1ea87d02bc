################################################################################
# scan_enable_tree.tcl : short last stages in the scan-enable tree
################################################################################

# scan_en reaches every scan flip-flop and clock gate, about 8,300 pins
# across the die.  The placement repair buffers it by slew alone, and in R08
# the last buffer of the tile input's branch drove 72 scan enables over
# 85 fF: a 189 ps slew at the pins, which raised the flip-flops'
# scan-enable setup to 70 ps and made the path 27 ps late at sign-off.
#
# After the repair, each net of the scan-enable tree that drives more than
# max_pins scan-enable pins has those pins split by place, halving the
# longer side of their bounding box until each part has at most max_pins,
# and each part gets a buffer of its own at its centre, driven from the net.
# A fanout limit for the whole repair (R10, set_max_fanout 24) was tried
# first: the repair met it with chains of BUFx2, which put the scan enable
# 404 ps and data paths 209 ps late before the tree's repair.

namespace eval ::scan_enable_tree {
    variable max_pins 20
    variable buffer BUFx6f_ASAP7_75t_L
}

proc ::scan_enable_tree::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc ::scan_enable_tree::is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

# Nets from the port through buffers.
proc ::scan_enable_tree::tree_nets {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { utl::error FLW 940 "no net on port $port" }
    set nets {}
    set pending [list [$bterm getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![is_buffer $inst]} continue
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
    }
    return $nets
}

proc ::scan_enable_tree::place_of {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits a list of {iterm x y} into parts of at most max_pins by place.
proc ::scan_enable_tree::split {pins} {
    variable max_pins
    if {[llength $pins] <= $max_pins} { return [list $pins] }
    set xs [lmap pin $pins { lindex $pin 1 }]
    set ys [lmap pin $pins { lindex $pin 2 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $pins]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split [lrange $sorted 0 [expr {$half - 1}]]] [split [lrange $sorted $half end]]]
}

proc ::scan_enable_tree::run {port} {
    variable max_pins
    variable buffer
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    if {$master eq "NULL"} { utl::error FLW 941 "no master $buffer" }
    set core [$block getCoreArea]
    set added 0
    set split_nets 0
    foreach net [tree_nets $port] {
        set pins {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [is_buffer [$iterm getInst]]} continue
            lappend pins [list $iterm {*}[place_of $iterm]]
        }
        if {[llength $pins] <= $max_pins} continue
        incr split_nets
        foreach part [split $pins] {
            set xs [lmap pin $part { lindex $pin 1 }]
            set ys [lmap pin $part { lindex $pin 2 }]
            set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
            set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
            set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
            set inst [odb::dbInst_create $block $master "scan_enable_buffer_$added"]
            set output [odb::dbNet_create $block "scan_enable_net_$added"]
            incr added
            [$inst findITerm A] connect $net
            [$inst findITerm Y] connect $output
            foreach pin $part { [lindex $pin 0] connect $output }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
    }
    utl::info FLW 942 "$port: $split_nets nets with more than $max_pins scan-enable pins split by $added buffers"
}

::scan_enable_tree::run scan_en
