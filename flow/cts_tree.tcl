################################################################################
# cts_tree.tcl : planned clock trees of core_clk and fabric_clk
################################################################################

namespace eval ::tree {
    variable block [ord::get_db_block]
    variable db    [ord::get_db]
    variable dbu   [[ord::get_db_block] getDbUnitsPerMicron]
    variable count 0
    variable drivers {}
    variable leaf_drivers [dict create]
}

################################################################################
# Sizes
################################################################################

# Sinks and span of one leaf, drivers and span of one branch, and drivers of
# one trunk node.  The spans are half-perimeters in um.
set ::tree::leaf_size     24
set ::tree::leaf_span     36
set ::tree::branch_size   8
set ::tree::branch_span   50
set ::tree::trunk_size    4

# fabric_clk's 309 sinks take 6 or 7 branches, and every scan_en path counts
# from their mean arrival.  The 50 um trunk span spread them over three trunk
# levels (R19: 253 ps at SS), and four loads a node still gave two (R26:
# 232 ps, with scan enables the worst paths).  Its trunk is one node over
# every branch.
set ::tree::trunk_spans [dict create fabric_clk 1e9]
set ::tree::trunk_sizes [dict create fabric_clk 8]

# A spread group of sinks keeps at least this many together up to twice the
# leaf span, since a lightly loaded leaf runs early.
set ::tree::smallest      6

# A leaf gate below a branch gate puts two gates between the trunk and its
# sinks.  In R27 the ten copies of the transpose buffers' lane gate, below
# copies of the engine gate, ended at the largest gate (ICGx8DC) with 23 or
# 24 sinks each and still 29 ps later than the mean of core_clk's sinks at
# SS, and the large gate's 80 to 97 ps of test-enable setup made their test
# enables the worst setup paths.  Such a leaf takes half as many sinks.
set ::tree::gated_leaf_size 12
set ::tree::gated_branch_size 4

# Leaves that the balance leaves earlier than the mean of the leaves by more
# than pad_threshold ps at SS, at their smallest size, get delay buffers in
# series at their input, one a round.  In R27 lightly loaded copies of the
# engine gate drove leaves of one to six sinks up to 66 ps before that mean,
# which set the skew at SS (92.1 ps) and took 100 ps from the capture side
# of the engine's stage-8 registers (+45.3 ps of setup).
set ::tree::pad_threshold 20.0
set ::tree::pad_rounds    6
set ::tree::pad_master    BUFx2_ASAP7_75t_L

set ::tree::masters [dict create \
    root          BUFx24_ASAP7_75t_L \
    trunk         BUFx16f_ASAP7_75t_L \
    branch        BUFx12_ASAP7_75t_L \
    branch_gate   ICGx5_ASAP7_75t_L \
    leaf          BUFx8_ASAP7_75t_L \
    leaf_gate     ICGx5_ASAP7_75t_L \
    sram          BUFx8_ASAP7_75t_L \
    sram_gate     ICGx5_ASAP7_75t_L]

# Sizes that the balance may choose from at each level, weakest first.  The
# larger gates (DC) need 30 to 40 ps more enable setup at SS, so they come
# last and are taken only by a late or slow branch gate copy.  A leaf gate
# copy stops at ICGx5: in R27 the worst setup paths were the test enables
# of lane gate copies that the balance had taken to ICGx8DC (92.9 ps of
# setup against a 909 ps bound), and with the delay buffers of early
# leaves a late leaf no longer sets the skew alone.
set ::tree::sizes [dict create \
    leaf        {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L
                 BUFx16f_ASAP7_75t_L} \
    leaf_gate   {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L} \
    branch      {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L
                 BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
    branch_gate {ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L} \
    trunk       {BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
                 BUFx24_ASAP7_75t_L}]

################################################################################
# Sinks
################################################################################

proc ::tree::is_gate {inst} {
    string match ICG* [[$inst getMaster] getName]
}

proc ::tree::is_sink {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match fakeram* $master]} { return [expr {$pin eq "clk"}] }
    return [expr {$pin eq "CLK" && ![is_gate $inst]}]
}

proc ::tree::center {iterm} {
    variable dbu
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Every sink below net, with the gates on its way from the root: a list of
# {iterm x y gates}.  A gate whose output clocks another gate is a branch
# gate, every other gate a leaf gate.
proc ::tree::collect {net gates} {
    variable branch_gates
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_gate $inst]} {
            if {[[$iterm getMTerm] getName] ne "CLK"} continue
            if {[llength $gates]} { dict set branch_gates [lindex $gates end] 1 }
            set below [[$inst findITerm GCLK] getNet]
            if {$below ne "NULL"} { lappend sinks {*}[collect $below [concat $gates [list $inst]]] }
        } elseif {[is_sink $iterm]} {
            lappend sinks [list $iterm {*}[center $iterm] $gates]
        } else {
            utl::error FLW 1200 "[$inst getName]/[[$iterm getMTerm] getName] on clock net [$net getName] is neither a sink nor a gate"
        }
    }
    return $sinks
}

################################################################################
# Clustering
################################################################################

# Splits {id x y} points across the longer side into as many equal parts as
# size asks for, until each part holds at most size points within a
# half-perimeter of span.
proc ::tree::bisect {points size span {smallest 1}} {
    set xs {}
    set ys {}
    foreach point $points {
        lappend xs [lindex $point 1]
        lappend ys [lindex $point 2]
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set count [llength $points]
    set spread [expr {$width + $height}]
    if {$count <= $size && ($spread <= $span || ($count < 2 * $smallest && $spread <= 2 * $span))} {
        return [list $points]
    }

    set parts [expr {max(2, ($count + $size - 1) / $size)}]
    set left [expr {round(double($count) * ($parts / 2) / $parts)}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $points]
    concat [bisect [lrange $sorted 0 [expr {$left - 1}]] $size $span $smallest] \
           [bisect [lrange $sorted $left end] $size $span $smallest]
}

proc ::tree::centroid {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 1]}]
        set sum_y [expr {$sum_y + [lindex $point 2]}]
    }
    list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

################################################################################
# Drivers
################################################################################

# A point inside a macro and its halo moves to the nearest side of it.
proc ::tree::outside_macros {x y} {
    variable block
    variable dbu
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
    list $x $y
}

# A buffer, or a copy of gate, at x y with a net of its own on its output.
# The copy shares the gate's enable and test enable.
proc ::tree::driver {role x y {gate NULL}} {
    variable block
    variable db
    variable dbu
    variable count
    variable masters
    variable drivers
    set master [$db findMaster [dict get $masters $role]]
    if {$master eq "NULL"} { utl::error FLW 1201 "no master [dict get $masters $role] for $role" }
    incr count
    set name [expr {$gate eq "NULL" ? "clkbuf_${role}_$count" : "[$gate getName]_$count"}]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_clk"]
    $net setSigType CLOCK
    if {$gate eq "NULL"} {
        [$inst findITerm Y] connect $net
    } else {
        [$inst findITerm GCLK] connect $net
        foreach pin {ENA SE} {
            [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
    }
    place $inst $x $y
    lappend drivers $inst
    return $inst
}

proc ::tree::place {inst x y} {
    variable block
    variable dbu
    set master [$inst getMaster]
    lassign [outside_macros $x $y] x y
    set core [$block getCoreArea]
    set left [expr {min(max(round($x * $dbu - [$master getWidth] / 2), [$core xMin]), [$core xMax] - [$master getWidth])}]
    set bottom [expr {min(max(round($y * $dbu - [$master getHeight] / 2), [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
}

proc ::tree::input {inst} {
    $inst findITerm [expr {[is_gate $inst] ? "CLK" : "A"}]
}

proc ::tree::output_net {inst} {
    [$inst findITerm [expr {[is_gate $inst] ? "GCLK" : "Y"}]] getNet
}

proc ::tree::parent {inst} {
    foreach iterm [[[input $inst] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

proc ::tree::sram_leaf {driver} {
    foreach iterm [[output_net $driver] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { return 1 }
    }
    return 0
}

proc ::tree::attach {iterm net} {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

################################################################################
# Levels
################################################################################

# Leaves: the sinks of one leaf gate, or the ungated sinks below one branch
# gate or the root, in clusters, each driven by a copy of its gate or a
# buffer.  An SRAM clock pin is a leaf of its own, with its driver beside
# the pin.  Returns {driver branch_gate} for each leaf.
proc ::tree::leaves {sinks} {
    variable branch_gates
    variable leaf_size
    variable leaf_span
    variable dbu
    set groups [dict create]
    foreach sink $sinks {
        lassign $sink iterm x y gates
        set leaf_gate NULL
        set branch_gate NULL
        foreach gate $gates {
            if {[dict exists $branch_gates $gate]} { set branch_gate $gate } else { set leaf_gate $gate }
        }
        if {[llength $gates] > 2} { utl::error FLW 1202 "[[$iterm getInst] getName] sits below [llength $gates] gates" }
        dict lappend groups [list $leaf_gate $branch_gate] [list $iterm $x $y]
    }

    set leaves {}
    dict for {key members} $groups {
        lassign $key leaf_gate branch_gate
        set registers {}
        foreach member $members {
            lassign $member iterm x y
            set inst [$iterm getInst]
            if {![[$inst getMaster] isBlock]} {
                lappend registers $member
                continue
            }
            set role [expr {$leaf_gate eq "NULL" ? "sram" : "sram_gate"}]
            set box [$inst getBBox]
            set side [expr {$x * $dbu < ([$box xMin] + [$box xMax]) / 2 ? -4.0 : 4.0}]
            set pin_x [expr {($side < 0 ? [$box xMin] : [$box xMax]) / double($dbu) + $side}]
            set driver [driver $role $pin_x $y $leaf_gate]
            attach $iterm [output_net $driver]
            lappend leaves [list $driver $branch_gate]
        }
        if {![llength $registers]} continue
        set role [expr {$leaf_gate eq "NULL" ? "leaf" : "leaf_gate"}]
        set size [expr {$leaf_gate ne "NULL" && $branch_gate ne "NULL" ? $::tree::gated_leaf_size : $leaf_size}]
        foreach cluster [bisect $registers $size $leaf_span $::tree::smallest] {
            set driver [driver $role {*}[centroid $cluster] $leaf_gate]
            set iterms {}
            foreach member $cluster { lappend iterms [lindex $member 0] }
            foreach iterm $iterms { attach $iterm [output_net $driver] }
            lappend leaves [list $driver $branch_gate]
        }
    }
    return $leaves
}

# Branches: leaf drivers of one branch gate, or of none, in clusters, each
# driven by a copy of the gate or a buffer.  An SRAM's leaf joins the
# nearest branch of its group, since a branch of its own would be lightly
# loaded and early.
proc ::tree::branches {leaves} {
    variable branch_size
    variable branch_span
    set groups [dict create]
    set srams {}
    foreach leaf $leaves {
        lassign $leaf driver branch_gate
        set box [$driver getBBox]
        set member [list [input $driver] \
            [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
        if {[sram_leaf $driver]} {
            lappend srams [list $member $branch_gate]
        } else {
            dict lappend groups $branch_gate $member
        }
    }
    set branches {}
    set placed [dict create]
    dict for {branch_gate members} $groups {
        set role [expr {$branch_gate eq "NULL" ? "branch" : "branch_gate"}]
        set size [expr {$branch_gate eq "NULL" ? $branch_size : $::tree::gated_branch_size}]
        foreach cluster [bisect $members $size $branch_span] {
            set driver [driver $role {*}[centroid $cluster] $branch_gate]
            set registers {}
            foreach member $cluster {
                attach [lindex $member 0] [output_net $driver]
                foreach iterm [[output_net [[lindex $member 0] getInst]] getITerms] {
                    if {[is_sink $iterm]} { lappend registers $iterm }
                }
            }
            lappend branches $driver
            dict lappend placed $branch_gate [list $driver {*}[centroid $cluster]]
        }
    }
    foreach sram $srams {
        lassign $sram member branch_gate
        lassign $member iterm x y
        set nearest ""
        set best 0
        foreach entry [dict get $placed $branch_gate] {
            lassign $entry driver bx by
            set distance [expr {abs($bx - $x) + abs($by - $y)}]
            if {$nearest eq "" || $distance < $best} {
                set nearest $driver
                set best $distance
            }
        }
        attach $iterm [output_net $nearest]
    }
    return $branches
}

# Trunk: buffers over the branch drivers, level by level with a span that
# doubles, up to one node, which the root buffer at the clock pin drives.
proc ::tree::trunk {drivers root_net} {
    variable trunk_size
    variable branch_span
    set span $branch_span
    set size $trunk_size
    if {[dict exists $::tree::trunk_spans [$root_net getName]]} {
        set span [dict get $::tree::trunk_spans [$root_net getName]]
    }
    if {[dict exists $::tree::trunk_sizes [$root_net getName]]} {
        set size [dict get $::tree::trunk_sizes [$root_net getName]]
    }
    while {[llength $drivers] > 1} {
        set members {}
        foreach inst $drivers {
            set box [$inst getBBox]
            lappend members [list [input $inst] \
                [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
        }
        set level {}
        foreach cluster [bisect $members $size $span] {
            set driver [driver trunk {*}[centroid $cluster]]
            foreach member $cluster { attach [lindex $member 0] [output_net $driver] }
            lappend level $driver
        }
        set drivers $level
        set span [expr {2.0 * $span}]
    }
    set bterm [lindex [$root_net getBTerms] 0]
    set box [$bterm getBBox]
    set root_x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set root_y [expr {[$box yMax] / 1000.0 + 3.0}]

    # Where the trunk is one node, a branch nearer the clock pin than that
    # node gets a trunk node of its own beside it on the root, and the
    # trunk node moves to the centroid of the other branches.  In R36 two
    # AHB registers beside the fabric_clk pin made a branch 130 um back from
    # the trunk node, which with that wire took 120 ps at SS, and every
    # scan_en budget counted 25 ps later than in R35.  The leaf pad delays
    # the early branch.
    set tops [list [lindex $drivers 0]]
    if {[dict exists $::tree::trunk_spans [$root_net getName]]} {
        set top [lindex $tops 0]
        lassign [center [input $top]] top_x top_y
        set near {}
        set rest {}
        foreach iterm [[output_net $top] getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [center $iterm] x y
            if {abs($x - $root_x) + abs($y - $root_y) < abs($x - $top_x) + abs($y - $top_y)} {
                lappend near [list $iterm $x $y]
            } else {
                lappend rest [list $iterm $x $y]
            }
        }
        if {[llength $near] && [llength $rest]} {
            foreach member $near {
                set node [driver trunk {*}[lrange $member 1 2]]
                attach [lindex $member 0] [output_net $node]
                lappend tops $node
            }
            place $top {*}[centroid $rest]
            utl::info FLW 1217 [format "%s: %d branches near the clock pin on trunk nodes of their own" \
                [$root_net getName] [llength $near]]
        }
    }

    set root [driver root $root_x $root_y]
    foreach node $tops { attach [input $node] [output_net $root] }
    attach [input $root] $root_net
    return $root
}

################################################################################
# Build
################################################################################

# The old gates and their nets are removed once every sink hangs on the
# new drivers.
proc ::tree::build {clock_net} {
    variable block
    variable branch_gates [dict create]
    set root_net [$block findNet $clock_net]
    set sinks [collect $root_net {}]
    set gates {}
    foreach sink $sinks {
        foreach gate [lindex $sink 3] { if {$gate ni $gates} { lappend gates $gate } }
    }
    set leaves [leaves $sinks]
    variable leaf_drivers
    set drivers {}
    foreach leaf $leaves { lappend drivers [lindex $leaf 0] }
    dict set leaf_drivers $clock_net $drivers
    set branches [branches $leaves]
    set root [trunk $branches $root_net]

    set old_nets {}
    foreach gate $gates {
        set iq [$gate findITerm IQ]
        if {$iq ne "NULL" && [$iq getNet] ne "NULL"} { utl::error FLW 1204 "[$gate getName]/IQ drives [[$iq getNet] getName]" }
        set net [[$gate findITerm GCLK] getNet]
        if {$net ne "NULL"} { lappend old_nets $net }
        odb::dbInst_destroy $gate
    }
    foreach net $old_nets {
        if {[llength [$net getITerms]]} {
            utl::error FLW 1203 "[$net getName] still reaches [llength [$net getITerms]] pins"
        }
        odb::dbNet_destroy $net
    }
    utl::info FLW 1205 [format "%s: %d sinks, %d leaves, %d branches, %d gates replaced by copies" \
        $clock_net [llength $sinks] [llength $leaves] [llength $branches] [llength $gates]]
}

################################################################################
# Balance
################################################################################

# Late rising arrival at a pin, ps, at the slow corner.
proc ::tree::arrival {pin_name} {
    set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
    set latest ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set time [[$paths next] arrival]
        if {$latest eq "" || $time > $latest} { set latest $time }
    }
    $paths finish
    if {$latest eq ""} { utl::error FLW 1206 "no clock arrival at $pin_name" }
    sta::time_sta_ui $latest
}

proc ::tree::output_pin {inst} {
    return "[$inst getName]/[expr {[is_gate $inst] ? "GCLK" : "Y"}]"
}

proc ::tree::resize {inst level step} {
    variable sizes
    variable db
    if {$level ne "trunk" && [is_gate $inst]} { append level _gate }
    set choices [dict get $sizes $level]
    set index [lsearch $choices [[$inst getMaster] getName]]
    set next [expr {min(max($index + $step, 0), [llength $choices] - 1)}]
    if {$index < 0 || $next == $index} { return 0 }
    $inst swapMaster [$db findMaster [lindex $choices $next]]
    return 1
}

# Each driver of a level takes the next size down where it is early against
# the level's mean arrival, and up where late, for a few rounds on estimated
# wires.  A driver's arrival counts by the sinks below it.  Branches go
# first, then leaves.
proc ::tree::sinks_below {inst} {
    set count 0
    foreach iterm [[output_net $inst] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[$load getName] in $::tree::level_drivers} {
            incr count [sinks_below $load]
        } else {
            incr count
        }
    }
    return $count
}

# Worst late slew at the pins that inst drives, ps.
proc ::tree::load_slew {inst} {
    set worst 0.0
    foreach iterm [[output_net $inst] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

proc ::tree::balance {clock_net rounds tolerance slew_limit} {
    variable leaf_drivers
    set leaves [dict get $leaf_drivers $clock_net]
    set branches {}
    foreach inst $leaves {
        set branch [parent $inst]
        if {$branch ni $branches} { lappend branches $branch }
    }
    set trunks {}
    foreach inst $branches {
        set trunk [parent $inst]
        if {$trunk ni $trunks} { lappend trunks $trunk }
    }
    set ::tree::level_drivers {}
    foreach inst [concat $leaves $branches $trunks] { lappend ::tree::level_drivers [$inst getName] }
    foreach {level drivers} [list trunk $trunks branch $branches leaf $leaves] {
        set weights [dict create]
        foreach inst $drivers { dict set weights $inst [sinks_below $inst] }
        for {set round 1} {$round <= $rounds} {incr round} {
            estimate_parasitics -placement
            sta::worst_slack_cmd max
            set total 0.0
            set weight 0
            set arrival [dict create]
            foreach inst $drivers {
                set time [arrival [output_pin $inst]]
                dict set arrival $inst $time
                set total [expr {$total + $time * [dict get $weights $inst]}]
                incr weight [dict get $weights $inst]
            }
            set mean [expr {$total / $weight}]

            # A driver whose loads see more than the slew limit goes up a
            # size whatever its arrival, and one within 10 ps of the limit
            # does not go down.
            set resized 0
            set worst 0.0
            dict for {inst time} $arrival {
                set error [expr {$time - $mean}]
                set worst [expr {max($worst, abs($error))}]
                set slew [load_slew $inst]
                if {$slew > $slew_limit} {
                    incr resized [resize $inst $level 1]
                } elseif {$error > $tolerance} {
                    incr resized [resize $inst $level 1]
                } elseif {$error < -$tolerance && $slew < $slew_limit - 10.0} {
                    incr resized [resize $inst $level -1]
                }
            }
            utl::info FLW 1207 [format "%s %s balance round %d: mean %.1f ps, farthest %.1f ps off, %d resized" \
                $clock_net $level $round $mean $worst $resized]
            if {$resized == 0} break
        }
    }

    # Slew last: any driver still over the limit goes up until it is within
    # it or at its largest size.
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        set resized 0
        foreach inst [concat $trunks $branches $leaves] {
            if {[load_slew $inst] > $slew_limit} {
                set level [expr {$inst in $leaves ? "leaf" : ($inst in $branches ? "branch" : "trunk")}]
                incr resized [resize $inst $level 1]
            }
        }
        utl::info FLW 1208 "$clock_net slew round $round: $resized drivers over $slew_limit ps resized"
        if {$resized == 0} break
    }
}

################################################################################
# Delay of early leaves
################################################################################

# A delay buffer at x y between net and the leaf's input.
proc ::tree::pad_leaf {inst} {
    variable block
    variable db
    variable count
    set master [$db findMaster $::tree::pad_master]
    if {$master eq "NULL"} { utl::error FLW 1214 "no master $::tree::pad_master" }
    incr count
    set name "clkbuf_pad_$count"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_clk"]
    $net setSigType CLOCK
    set input [input $inst]
    set above [$input getNet]
    attach $input $net
    [$buffer findITerm A] connect $above
    [$buffer findITerm Y] connect $net
    set box [$inst getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
}

proc ::tree::pad {clock_net threshold rounds} {
    variable leaf_drivers
    set leaves [dict get $leaf_drivers $clock_net]
    set ::tree::level_drivers [lmap inst $leaves { $inst getName }]
    set weights [dict create]
    foreach inst $leaves { dict set weights $inst [sinks_below $inst] }
    set stages [dict create]
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        set total 0.0
        set weight 0
        set arrival [dict create]
        foreach inst $leaves {
            set time [arrival [output_pin $inst]]
            dict set arrival $inst $time
            set total [expr {$total + $time * [dict get $weights $inst]}]
            incr weight [dict get $weights $inst]
        }
        set mean [expr {$total / $weight}]
        set padded 0
        set earliest 0.0
        dict for {inst time} $arrival {
            set error [expr {$time - $mean}]
            set earliest [expr {min($earliest, $error)}]
            if {$error < -$threshold} {
                pad_leaf $inst
                dict incr stages $inst
                incr padded
            }
        }
        utl::info FLW 1215 [format "%s pad round %d: mean %.1f ps, earliest leaf %.1f ps off, %d leaves padded" \
            $clock_net $round $mean $earliest $padded]
        if {$padded == 0} break
    }
    set buffers 0
    dict for {inst count} $stages { incr buffers $count }
    utl::info FLW 1216 [format "%s: %d delay buffers on %d early leaves" $clock_net $buffers [dict size $stages]]
}

################################################################################
# Test enable of the gate copies
################################################################################

# The gate copies' test enables get a tree of their own from the port's
# input buffer: leaves of at most enable_leaf_size copies within
# enable_leaf_span, at most enable_branch_size leaves a branch, and one
# root.  In R18 each copy took the scan-enable net of a register that it
# clocks, eight buffers below the port, and the path from scan_en to the
# DC gates' test enable (88 ps of setup at SS) missed its 909 ps bound by
# 7.6 ps at sign-off.  A tree rebuilt by place for all 8,545 scan-enable
# pins, with its root at the port, read -98.4 ps on estimated wires against
# -7.0 ps for the placement's tree, so only the copies move.
set ::tree::enable_leaf_size   12
set ::tree::enable_leaf_span   40
set ::tree::enable_branch_size 6
set ::tree::enable_masters [dict create \
    root   BUFx16f_ASAP7_75t_SL \
    trunk  BUFx16f_ASAP7_75t_SL \
    branch BUFx12f_ASAP7_75t_SL \
    leaf   BUFx6f_ASAP7_75t_SL]

proc ::tree::enable_buffer {role x y} {
    variable block
    variable db
    variable dbu
    variable count
    set master [$db findMaster [dict get $::tree::enable_masters $role]]
    if {$master eq "NULL"} { utl::error FLW 1210 "no master [dict get $::tree::enable_masters $role]" }
    incr count
    set inst [odb::dbInst_create $block $master "copy_enable_${role}_$count"]
    set net [odb::dbNet_create $block "copy_enable_${role}_${count}_net"]
    [$inst findITerm Y] connect $net
    lassign [outside_macros $x $y] x y
    set core [$block getCoreArea]
    set left [expr {min(max(round($x * $dbu - [$master getWidth] / 2), [$core xMin]), [$core xMax] - [$master getWidth])}]
    set bottom [expr {min(max(round($y * $dbu - [$master getHeight] / 2), [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
    return $inst
}

# One level: the points {iterm x y} in clusters, each on a new buffer at
# its centroid.  Returns the buffers' inputs as points.
proc ::tree::enable_level {points role size span} {
    set next {}
    foreach cluster [bisect $points $size $span] {
        set buffer [enable_buffer $role {*}[centroid $cluster]]
        foreach member $cluster { attach [lindex $member 0] [[$buffer findITerm Y] getNet] }
        lappend next [list [$buffer findITerm A] {*}[centroid $cluster]]
    }
    return $next
}

proc ::tree::scan_enable {port} {
    variable block
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { utl::error FLW 1211 "no net on port $port" }
    # The port's own input buffer, where there is one, feeds the root.
    set source [$bterm getNet]
    set loads {}
    foreach iterm [$source getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} { set source [[$inst findITerm Y] getNet] }
    }

    set pins {}
    foreach inst [$block getInsts] {
        if {![is_gate $inst] || [string match spare_* [$inst getName]]} continue
        set pin [$inst findITerm SE]
        lappend pins [list $pin {*}[center $pin]]
    }
    if {![llength $pins]} { utl::error FLW 1212 "no gate copies to take $port" }

    set points [enable_level $pins leaf $::tree::enable_leaf_size $::tree::enable_leaf_span]
    set leaves [llength $points]
    set points [enable_level $points branch $::tree::enable_branch_size 1e9]
    set branches [llength $points]
    # A root alone on ten branches across the die saw 104 fF and 89 ps of
    # slew on estimated wires, so trunk nodes of four come between.
    while {[llength $points] > 4} { set points [enable_level $points trunk 4 1e9] }
    set root [enable_buffer root {*}[centroid $points]]
    foreach member $points { attach [lindex $member 0] [[$root findITerm Y] getNet] }
    [$root findITerm A] connect $source
    utl::info FLW 1213 [format "%s: %d gate copies' test enables on %d leaves and %d branches from %s" \
        $port [llength $pins] $leaves $branches [$source getName]]
}
