################################################################################
# scan_enable_tree.tcl : the scan-enable tree, built by place from the port
################################################################################

# scan_en reaches every scan flip-flop and clock gate, about 8,300 pins
# across the die, from one port on the south edge.  Its paths are bounded
# to one core_clk period from fabric_clk's mean arrival (constraints/func.sdc),
# which leaves the tree about 275 ps at SS for the +45.5 ps setup target.
#
# The placement repair buffers the net by slew alone.  In R32 its tree took
# 290 ps at SS from the port to the farthest scan enables: stages of up to
# 90 ps over wires of 60 um and more, and a BUFx3 among its upper stages,
# and 889 scan-enable pins missed the target.  A tree built by place in R19,
# with each node at the centroid of its pins and its root at the die's
# centre, was slower still: 115 ps over the one wire from the port to the
# centre (-98.4 ps against -7.0 ps on estimated wires).
#
# This tree replaces the repair's buffers below the port's input buffer.
# The pins are split by place, halving the longer side of their bounding
# box, into groups of at most leaf_pins, and each group gets a leaf buffer
# at its centroid.  Above the leaves, each node drives four parts of its
# region, and stands at the point of its region nearest to the node above,
# so that the path from the port to any pin runs close to its Manhattan
# distance, with no detour through a centre.  Where a node, or the port's
# buffer, is more than stage_length from a load, repeaters stand along the
# way at most stage_length apart.
#
# On R32's global placement, with ideal clocks and estimated wires, the
# worst scan-enable path read +100.2 ps with the repair's tree and +124.7,
# +139.6 and +186.3 ps with this tree at stage lengths of 25, 35 and 50 um
# (the 100th worst endpoint +120.8 ps against +172.2, +202.5 and
# +229.2 ps).  The worst path is then scan_en through logic into an SRAM's
# chip enable, not a scan enable.

namespace eval ::scan_enable_tree {
    variable leaf_pins    20
    variable stage_length 50.0
    variable masters [dict create \
        leaf     BUFx6f_ASAP7_75t_L \
        node     BUFx12f_ASAP7_75t_L \
        repeater BUFx12f_ASAP7_75t_L]
    variable added 0
}

proc ::scan_enable_tree::is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

# Nets from a net through buffers, and the buffers.
proc ::scan_enable_tree::tree_of {net} {
    set nets {}
    set buffers {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![is_buffer $inst]} continue
            lappend buffers $inst
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
    }
    return [list $nets $buffers]
}

proc ::scan_enable_tree::center {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A point moved out of the macros (with a 2 um halo) and into the core.
proc ::scan_enable_tree::legal_point {x y} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set halo 2.0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] / double($dbu) - $halo}]
        set y0 [expr {[$box yMin] / double($dbu) - $halo}]
        set x1 [expr {[$box xMax] / double($dbu) + $halo}]
        set y1 [expr {[$box yMax] / double($dbu) + $halo}]
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        lassign [lindex [lsort -real -index 0 $moves] 0] -> x y
    }
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin] / double($dbu) + 1.0), [$core xMax] / double($dbu) - 1.0)}]
    set y [expr {min(max($y, [$core yMin] / double($dbu) + 1.0), [$core yMax] / double($dbu) - 1.0)}]
    return [list $x $y]
}

# A buffer of the given role at x y, with a new net on its output.
proc ::scan_enable_tree::buffer {role x y} {
    variable masters
    variable added
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster [dict get $masters $role]]
    if {$master eq "NULL"} { utl::error FLW 941 "no master [dict get $masters $role]" }
    lassign [legal_point $x $y] x y
    set inst [odb::dbInst_create $block $master "scan_enable_${role}_$added"]
    set net [odb::dbNet_create $block "scan_enable_${role}_${added}_net"]
    incr added
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    return [list $inst $x $y]
}

proc ::scan_enable_tree::centroid {points} {
    set n [llength $points]
    set sx 0.0
    set sy 0.0
    foreach point $points {
        set sx [expr {$sx + [lindex $point 1]}]
        set sy [expr {$sy + [lindex $point 2]}]
    }
    return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

# Halves points {iterm x y} across the longer side of their bounding box.
proc ::scan_enable_tree::halves {points} {
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
    set half [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# The point of the points' bounding box nearest to x y.
proc ::scan_enable_tree::nearest {points x y} {
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    return [list [expr {min(max($x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}] \
                 [expr {min(max($y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]]
}

# Joins a load {iterm x y} to net, driven from x y, through repeaters at
# most stage_length apart along the horizontal leg, then the vertical one.
proc ::scan_enable_tree::join_load {net x y load} {
    variable stage_length
    lassign $load iterm lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    set repeaters [expr {int(ceil($distance / $stage_length)) - 1}]
    set total [expr {$repeaters + 1}]
    for {set i 1} {$i <= $repeaters} {incr i} {
        set walked [expr {$distance * $i / $total}]
        set horizontal [expr {abs($lx - $x)}]
        if {$walked <= $horizontal} {
            set px [expr {$x + ($lx >= $x ? $walked : -$walked)}]
            set py $y
        } else {
            set px $lx
            set py [expr {$y + ($ly >= $y ? 1 : -1) * ($walked - $horizontal)}]
        }
        lassign [buffer repeater $px $py] repeater
        [$repeater findITerm A] connect $net
        set net [[$repeater findITerm Y] getNet]
    }
    $iterm connect $net
}

# Builds the tree over points {iterm x y}, its top node at the point of
# their region nearest to x y.  Returns the top node's input as a load.
proc ::scan_enable_tree::build {points x y} {
    variable leaf_pins
    if {[llength $points] <= $leaf_pins} {
        lassign [buffer leaf {*}[centroid $points]] leaf lx ly
        set net [[$leaf findITerm Y] getNet]
        foreach point $points { [lindex $point 0] connect $net }
        return [list [$leaf findITerm A] $lx $ly]
    }
    lassign [nearest $points $x $y] nx ny
    lassign [buffer node $nx $ny] node nx ny
    set net [[$node findITerm Y] getNet]
    foreach half [halves $points] {
        foreach part [expr {[llength $half] > $leaf_pins ? [halves $half] : [list $half]}] {
            join_load $net $nx $ny [build $part $nx $ny]
        }
    }
    return [list [$node findITerm A] $nx $ny]
}

# Setup slack of the scan-enable paths on estimated wires: the worst
# endpoint, with its stages, and the 100th.
proc ::scan_enable_tree::report {label} {
    estimate_parasitics -placement
    set paths [find_timing_paths -path_delay max -through [get_ports scan_en] -group_path_count 100 \
                   -endpoint_path_count 1 -sort_by_slack]
    set slacks [lmap path $paths { format %.1f [sta::time_sta_ui [$path slack]] }]
    utl::info FLW 943 "scan_en $label: setup slack [lindex $slacks 0] ps, 100th [lindex $slacks 99] ps"
    set stages {}
    foreach point [get_property [lindex $paths 0] points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        lappend stages "[get_full_name $pin]@[format %.0f [get_property $point arrival]]"
    }
    utl::info FLW 944 "scan_en $label: worst [get_full_name [[lindex $paths 0] pin]] via $stages"
}

proc ::scan_enable_tree::run {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { utl::error FLW 940 "no net on port $port" }

    # The port's own input buffer, where there is one, stays as the root.
    set source [$bterm getNet]
    set loads [lmap iterm [$source getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set root_xy [center [lindex [$bterm getBPins] 0]]
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        set root [[lindex $loads 0] getInst]
        set source [[$root findITerm Y] getNet]
        set root_xy [center $root]
    }

    lassign [tree_of $source] nets buffers
    set points {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [is_buffer [$iterm getInst]]} continue
            lappend points [list $iterm {*}[center [$iterm getInst]]]
        }
    }
    foreach point $points { [lindex $point 0] disconnect }
    foreach inst $buffers { odb::dbInst_destroy $inst }
    foreach net $nets {
        if {$net ne $source} { odb::dbNet_destroy $net }
    }

    join_load $source {*}$root_xy [build $points {*}$root_xy]
    variable added
    utl::info FLW 942 "$port: [llength $points] scan-enable pins on a tree of $added buffers, [llength $buffers] buffers of the repair removed"
    report "tree"
}

::scan_enable_tree::run scan_en
