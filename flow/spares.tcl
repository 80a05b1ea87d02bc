################################################################################
# spares.tcl : spare cell islands, fixed before legalization
################################################################################

# The flow sources this inside a procedure, so the names that the procedures
# below share are declared global.
global block db free orient site_width site_height origin_x tied_high index low high

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

################################################################################
# Island contents
################################################################################

# Two stacked rows, so that an island fits the 6 um pin channels between
# the SRAMs.  Kind, master, count.
set lower_row {
    flop   SDFHx1_ASAP7_75t_L  2
    gate   ICGx1_ASAP7_75t_L   1
    tiehi  TIEHIx1_ASAP7_75t_L 1
    driver BUFx4_ASAP7_75t_L   1
    inv    INVx2_ASAP7_75t_L   2
}
set upper_row {
    inv    INVx2_ASAP7_75t_L   2
    buf    BUFx2_ASAP7_75t_L   1
    nand   NAND2x1_ASAP7_75t_L 2
    nor    NOR2x1_ASAP7_75t_L  2
    tielo  TIELOx1_ASAP7_75t_L 1
    and    AND2x2_ASAP7_75t_L  1
    or     OR2x2_ASAP7_75t_L   1
    xor    XOR2x1_ASAP7_75t_L  1
    mux    AO22x1_ASAP7_75t_L  1
    aoi    AOI21x1_ASAP7_75t_L 1
    oai    OAI21x1_ASAP7_75t_L 1
}

# These kinds leak least with their inputs high, every other kind low.
set tied_high {nor or buf driver}

set columns 7
set rows    6

################################################################################
# Free sites
################################################################################

set first_row [lindex [$block getRows] 0]
set site_width  [[$first_row getSite] getWidth]
set site_height [[$first_row getSite] getHeight]
set origin_x    [$core xMin]

proc row_width {contents} {
    set width 0
    foreach {kind master_name count} $contents {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} { utl::error FLW 1301 "spare master $master_name is not loaded" }
        incr width [expr {$count * [$master getWidth]}]
    }
    return $width
}
set need [expr {(max([row_width $lower_row], [row_width $upper_row]) + $site_width - 1) / $site_width}]

# Free runs of each row height, in sites from the core's west edge.
set free   [dict create]
set orient [dict create]
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set first [expr {($x - $origin_x) / $site_width}]
    dict lappend free $y [list $first [expr {$first + [$row getSiteCount]}]]
    dict set orient $y [$row getOrient]
}

proc take {runs from to} {
    set left {}
    foreach run $runs {
        lassign $run a b
        if {$b <= $from || $a >= $to} {
            lappend left $run
            continue
        }
        if {$a < $from} { lappend left [list $a $from] }
        if {$b > $to}   { lappend left [list $to $b] }
    }
    return $left
}

proc block_box {box} {
    global free site_width site_height origin_x
    set from [expr {([$box xMin] - $origin_x) / $site_width}]
    set to   [expr {([$box xMax] - $origin_x + $site_width - 1) / $site_width}]
    dict for {y runs} $free {
        if {$y + $site_height <= [$box yMin] || $y >= [$box yMax]} continue
        dict set free $y [take $runs $from $to]
    }
}

# The logic is only globally placed here, and the legalizer moves it off the
# islands, so only fixed cells (taps and macros) and blockages take sites.
foreach inst [$block getInsts] {
    if {[$inst isFixed]} { block_box [$inst getBBox] }
}
foreach blockage [$block getBlockages] { block_box [$blockage getBBox] }

proc overlaps {lower upper} {
    set both {}
    foreach run $lower {
        foreach other $upper {
            set a [expr {max([lindex $run 0], [lindex $other 0])}]
            set b [expr {min([lindex $run 1], [lindex $other 1])}]
            if {$b > $a} { lappend both [list $a $b] }
        }
    }
    return $both
}

################################################################################
# Islands
################################################################################

proc place_row {island contents x y row_orient} {
    global block db tied_high index low high
    foreach {kind master_name count} $contents {
        set master [$db findMaster $master_name]
        for {set n 0} {$n < $count} {incr n} {
            dict incr index $kind
            set inst [odb::dbInst_create $block $master "spare_${island}_${kind}_[dict get $index $kind]"]
            $inst setOrient $row_orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            incr x [$master getWidth]
            set tie [expr {$kind in $tied_high ? $high : $low}]
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} continue
                if {[$iterm isInputSignal]} { $iterm connect $tie }
            }
            if {$kind eq "tielo"} { [$inst findITerm L] connect $low }
            if {$kind eq "tiehi"} { [$inst findITerm H] connect $high }
        }
    }
}

set pitch_x [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set pitch_y [expr {([$core yMax] - [$core yMin]) / double($rows)}]
set island 0
set worst 0.0
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        incr island
        set target_x [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
        set target_y [expr {[$core yMin] + ($row + 0.5) * $pitch_y}]

        # Nearest pair of stacked free runs, by the island's centre
        set best {}
        dict for {y runs} $free {
            if {![dict exists $free [expr {$y + $site_height}]]} continue
            foreach run [overlaps $runs [dict get $free [expr {$y + $site_height}]]] {
                lassign $run a b
                if {$b - $a < $need} continue
                set start [expr {round(($target_x - $origin_x) / $site_width - $need / 2.0)}]
                set start [expr {min(max($start, $a), $b - $need)}]
                set center_x [expr {$origin_x + ($start + $need / 2.0) * $site_width}]
                set cost [expr {abs($center_x - $target_x) + abs($y + $site_height - $target_y)}]
                if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $y $start] }
            }
        }
        if {$best eq ""} { utl::error FLW 1302 "no free sites for spare island $island" }
        lassign $best cost y start
        set worst [expr {max($worst, $cost / $dbu)}]

        set low   [odb::dbNet_create $block "spare_${island}_low"]
        set high  [odb::dbNet_create $block "spare_${island}_high"]
        set index [dict create]
        set x [expr {$origin_x + $start * $site_width}]
        set upper_y [expr {$y + $site_height}]
        place_row $island $lower_row $x $y [dict get $orient $y]
        place_row $island $upper_row $x $upper_y [dict get $orient $upper_y]
        dict set free $y [take [dict get $free $y] $start [expr {$start + $need}]]
        dict set free $upper_y [take [dict get $free $upper_y] $start [expr {$start + $need}]]
    }
}

# Supplies first: global_connect skips don't-touch cells.
global_connect
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
}
utl::info FLW 1303 [format "%d spare islands placed, at most %.1f um from their grid points" $island $worst]
