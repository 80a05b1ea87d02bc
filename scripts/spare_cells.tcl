################################################################################
# spare_cells.tcl : spare islands, their reach, ties and placement
################################################################################

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set results     $project_dir/build/flow/base/results/asap7/montuno_gce/base

proc fail {message} {
    puts "spare_cells: FAIL  $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set odb    [setting SPARE_CELLS_ODB $results/6_final.odb]
set report [setting SPARE_CELLS_REPORT $project_dir/build/checks/spare_cells/[file rootname [file tail $odb]].txt]
# Spares that a metal-only change used (design specification, section
# 12.4): they are connected to the logic, so their ties, don't-touch marks
# and scan state are not judged, and they no longer count for the reach.
# Their names, placement and supplies still are.
set used [setting SPARE_CELLS_USED ""]

# Island contents
set island_kinds {
    inv    INVx2_ASAP7_75t_L   4 low
    buf    BUFx2_ASAP7_75t_L   1 high
    driver BUFx4_ASAP7_75t_L   1 high
    nand   NAND2x1_ASAP7_75t_L 2 low
    nor    NOR2x1_ASAP7_75t_L  2 high
    and    AND2x2_ASAP7_75t_L  1 low
    or     OR2x2_ASAP7_75t_L   1 high
    xor    XOR2x1_ASAP7_75t_L  1 low
    mux    AO22x1_ASAP7_75t_L  1 low
    aoi    AOI21x1_ASAP7_75t_L 1 low
    oai    OAI21x1_ASAP7_75t_L 1 low
    flop   SDFHx1_ASAP7_75t_L  2 low
    gate   ICGx1_ASAP7_75t_L   1 low
    tiehi  TIEHIx1_ASAP7_75t_L 1 none
    tielo  TIELOx1_ASAP7_75t_L 1 none
}
set kind_names {}
foreach {kind master count level} $island_kinds {
    lappend kind_names $kind
    set kind_master($kind) $master
    set kind_count($kind)  $count
    set kind_tie($kind)    $level
}

if {![file exists $odb]} { fail "$odb not found" }
if {[catch {read_db $odb} message]} { fail "$odb not readable ($message)" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$odb holds no block" }
set dbu [$block getDbUnitsPerMicron]

# Findings by group
set groups {names islands area reach ties placement dont_touch scan}
foreach group $groups { set faults($group) {} }

proc fault {group message} {
    lappend ::faults($group) $message
}

################################################################################
# Cells
################################################################################

# Spares and logic cells
set spare_name {^spare_(0|[1-9][0-9]*)_([a-z]+)_([1-9][0-9]*)$}
set logic_cells {}
set logic_area  0
set unplaced    0
set spare_area  0
set spares      {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} continue
    set name [$inst getName]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    if {[string match spare_* $name]} {
        set spare_area [expr {$spare_area + $area}]
        if {![regexp $spare_name $name -> island kind index]} {
            fault names "$name does not read spare_<island>_<kind>_<index>"
            continue
        }
        if {$kind ni $kind_names} {
            fault names "$name: no spare kind $kind"
            continue
        }
        if {[$master getName] ne $kind_master($kind)} {
            fault names "$name is a [$master getName], not $kind_master($kind)"
        }
        lappend spares $inst
        lappend members($island,$kind) $index
        set island_of($name) $island
        set kind_of($name)   $kind
        continue
    }
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    set logic_area [expr {$logic_area + $area}]
    lappend logic_cells $inst
    if {![$inst isPlaced]} { incr unplaced }
}
if {[llength $logic_cells] == 0} { fail "no standard cells in $odb" }
if {$unplaced > 0} { fault placement "$unplaced logic cells unplaced, so the reach is not judged" }

################################################################################
# Islands
################################################################################

set island_count 42

# Kinds and indices of each island
set islands [lsort -integer -unique [lmap key [array names members] {lindex [split $key ,] 0}]]
if {[llength $islands] != $island_count} {
    fault islands "[llength $islands] islands, $island_count expected"
}

foreach island $islands {
    foreach kind $kind_names {
        set expected {}
        for {set index 1} {$index <= $kind_count($kind)} {incr index} { lappend expected $index }
        set found [expr {[info exists members($island,$kind)] ? [lsort -integer $members($island,$kind)] : {}}]
        if {$found eq $expected} continue
        if {[llength $found] == 0} {
            fault islands "island $island has no $kind"
        } else {
            fault islands "island $island: $kind [join $found ,], expected $kind [join $expected ,]"
        }
    }
}

################################################################################
# Area
################################################################################

set area_limit_pct 2.0
set logic_um2 [expr {double($logic_area) / $dbu / $dbu}]
set spare_um2 [expr {double($spare_area) / $dbu / $dbu}]
set spare_pct [expr {100.0 * $spare_um2 / $logic_um2}]
if {$spare_pct > $area_limit_pct} {
    fault area [format "spares cover %.1f um2, %.2f %% of %.1f um2 of standard cells, over %.1f %%" \
                    $spare_um2 $spare_pct $logic_um2 $area_limit_pct]
}

################################################################################
# Reach
################################################################################

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Bins are one reach wide, so a spare within reach lies in the cell's bin
# or one of its eight neighbours.
set reach_um 40.0
set reach    [expr {round($reach_um * $dbu)}]
set bin_size $reach
foreach kind $kind_names { set points($kind) {} }
foreach name $used {
    if {![info exists island_of($name)]} { fault names "used spare $name is not a spare of this database" }
}
set free_spares {}
foreach inst $spares {
    if {[$inst getName] ni $used} { lappend free_spares $inst }
}
foreach inst $free_spares {
    lassign [centre $inst] x y
    set kind $kind_of([$inst getName])
    lappend points($kind) [list $x $y]
    lappend bin($kind,[expr {$x / $bin_size}],[expr {$y / $bin_size}]) [list $x $y]
}

# A cell with nothing in reach is measured against every spare of the kind
# so that the worst case shows its true distance.
proc nearest {kind x y} {
    global bin bin_size points
    set column [expr {$x / $bin_size}]
    set row    [expr {$y / $bin_size}]
    set best   -1
    foreach i [list [expr {$column - 1}] $column [expr {$column + 1}]] {
        foreach j [list [expr {$row - 1}] $row [expr {$row + 1}]] {
            if {![info exists bin($kind,$i,$j)]} continue
            foreach point $bin($kind,$i,$j) {
                set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
                if {$best < 0 || $distance < $best} { set best $distance }
            }
        }
    }
    if {$best >= 0 && $best <= $bin_size} { return $best }
    foreach point $points($kind) {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$best < 0 || $distance < $best} { set best $distance }
    }
    return $best
}

# Worst distance per kind
foreach kind $kind_names {
    set worst($kind) 0
    set worst_cell($kind) -
    set out_of_reach($kind) 0
}
foreach inst $logic_cells {
    lassign [centre $inst] x y
    foreach kind $kind_names {
        set distance [nearest $kind $x $y]
        if {$distance < 0 || $distance > $reach} { incr out_of_reach($kind) }
        if {$worst($kind) >= 0 && ($distance < 0 || $distance > $worst($kind))} {
            set worst($kind) $distance
            set worst_cell($kind) [expr {$distance < 0 ? "-" : [$inst getName]}]
            set worst_place($kind) [format "%.1f %.1f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
    }
}

foreach kind $kind_names {
    if {$out_of_reach($kind) == 0} continue
    if {$worst($kind) < 0} {
        fault reach "$kind: no spare $kind in the block"
    } else {
        fault reach [format "%s: %d of %d logic cells farther than %.0f um, worst %s at %s, %.2f um" \
                         $kind $out_of_reach($kind) [llength $logic_cells] $reach_um $worst_cell($kind) \
                         $worst_place($kind) [expr {double($worst($kind)) / $dbu}]]
    }
}

################################################################################
# Ties and open outputs
################################################################################

# An output on a net with no other pin counts as open, since a flow step
# may leave such a net behind.
proc is_open {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 1 }
    return [expr {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0}]
}

# Tie nets
set tie_nets {}
foreach island $islands {
    foreach {level driver} {low tielo_1/L high tiehi_1/H} {
        set tie_name spare_${island}_$level
        set net [$block findNet $tie_name]
        if {$net eq "NULL"} {
            fault ties "tie net $tie_name missing"
            continue
        }
        lappend tie_nets $net
        if {[llength [$net getBTerms]] > 0} { fault ties "$tie_name reaches a port" }
        set drivers {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin  "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[$iterm isOutputSignal]} {
                lappend drivers $pin
            } elseif {![info exists island_of([$inst getName])] || $island_of([$inst getName]) ne $island} {
                fault ties "$tie_name reaches $pin"
            }
        }
        if {$drivers ne [list spare_${island}_$driver]} {
            fault ties "$tie_name driven by [expr {[llength $drivers] ? [join $drivers ,] : "nothing"}], not spare_${island}_$driver"
        }
    }
}

# Spare pins
foreach inst $free_spares {
    set name   [$inst getName]
    set island $island_of($name)
    set kind   $kind_of($name)
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                fault ties "$name/$pin unconnected"
            } elseif {[$net getName] ne "spare_${island}_$kind_tie($kind)"} {
                fault ties "$name/$pin on [$net getName], not spare_${island}_$kind_tie($kind)"
            }
        } elseif {[$iterm isOutputSignal] && $kind ni {tielo tiehi} && ![is_open $iterm]} {
            fault ties "$name/$pin drives [[$iterm getNet] getName]"
        }
    }
}

################################################################################
# Placement and don't-touch
################################################################################

# Odb calls FIXED FIRM. LOCKED is accepted too: it holds a cell as firmly
# and is written to DEF as FIXED.
foreach inst $spares {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
            fault placement "[$inst getName]/[[$iterm getMTerm] getName] not on VDD or VSS"
        }
    }
    set status [$inst getPlacementStatus]
    if {$status ni {FIRM LOCKED}} { fault placement "[$inst getName] is $status, not FIXED" }
    if {![$inst isDoNotTouch] && [$inst getName] ni $used} { fault dont_touch "[$inst getName] not don't-touch" }
}
foreach net $tie_nets {
    if {![$net isDoNotTouch]} { fault dont_touch "[$net getName] not don't-touch" }
}

################################################################################
# Scan chains
################################################################################

# Chain ends
set chain_ends {}
foreach inst [$block getInsts] {
    if {[info exists island_of([$inst getName])]} continue
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set si [$inst findITerm SI]
    if {$si ne "NULL" && [$si getNet] ne "NULL"} { lappend chain_ends [$si getNet] }
}
set scan_ports 0
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_out\[[0-9]+\]$} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        lappend chain_ends [$bterm getNet]
        incr scan_ports
    }
}

# Chain nets back through buffers
foreach net $chain_ends {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[info exists chain_net([$net getName])]} break
        set chain_net([$net getName]) $net
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} break
        set net [[$inst findITerm A] getNet]
    }
}

# Spares on chain nets
set chain_spares 0
foreach name [array names chain_net] {
    foreach iterm [$chain_net($name) getITerms] {
        set inst [$iterm getInst]
        if {![info exists island_of([$inst getName])] || [$inst getName] in $used} continue
        incr chain_spares
        fault scan "scan chain net $name reaches [$inst getName]/[[$iterm getMTerm] getName]"
    }
}

# Spare flops
set spare_flops 0
set flop_faults 0
foreach inst $free_spares {
    if {$kind_of([$inst getName]) ne "flop"} continue
    incr spare_flops
    set si [$inst findITerm SI]
    set qn [$inst findITerm QN]
    set island $island_of([$inst getName])
    if {$si eq "NULL" || [$si getNet] eq "NULL" || [[$si getNet] getName] ne "spare_${island}_low"} { incr flop_faults; continue }
    if {$qn eq "NULL" || ![is_open $qn]} { incr flop_faults }
}

################################################################################
# Report
################################################################################

# Summary
set summary {}
lappend summary [format "spares       %d cells in %d islands (%d expected)" [llength $spares] [llength $islands] $island_count]
lappend summary [format "used         %d spares used by a change, not judged for ties, marks or scan: %s" \
                     [llength $used] [expr {[llength $used] ? [join $used ,] : "none"}]]
lappend summary [format "area         spares %.2f um2, standard cells %.2f um2, share %.2f %% (limit %.1f %%)" \
                     $spare_um2 $logic_um2 $spare_pct $area_limit_pct]
lappend summary [format "reach        %d logic cells, every kind within %.0f um, worst per kind:" \
                     [llength $logic_cells] $reach_um]
foreach kind $kind_names {
    set figure [expr {$worst($kind) < 0 ? "none" : [format "%.2f um" [expr {double($worst($kind)) / $dbu}]]}]
    lappend summary [format "  %-6s %-20s %9s at %-28s %6d out of reach" \
                         $kind $kind_master($kind) $figure $worst_cell($kind) $out_of_reach($kind)]
}
lappend summary [format "scan flops   %d spare flops, %d with SI not tied or QN not open" $spare_flops $flop_faults]
lappend summary [format "scan chains  %d chain nets back from %d scan_out ports and the SI pins, %d spare pins on them" \
                     [array size chain_net] $scan_ports $chain_spares]

# Findings
set fault_count 0
set failed {}
foreach group $groups {
    set count [llength $faults($group)]
    incr fault_count $count
    if {$count > 0} { lappend failed $group }
}

# Report file
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "Database  $odb\n"
foreach line $summary { puts $channel $line }

# Island table
puts $channel ""
puts $channel [format "%-8s %6s %22s" Island Cells "Centre (um)"]
foreach island $islands {
    set cells 0
    set x_sum 0.0
    set y_sum 0.0
    foreach inst $spares {
        if {$island_of([$inst getName]) ne $island} continue
        lassign [centre $inst] x y
        incr cells
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
    }
    puts $channel [format "%-8s %6d %10.2f %10.2f" $island $cells [expr {$x_sum / $cells / $dbu}] [expr {$y_sum / $cells / $dbu}]]
}

# Findings by group
foreach group $groups {
    puts $channel ""
    puts $channel [format "%-12s %s" $group [expr {[llength $faults($group)] ? "[llength $faults($group)] finding(s)" : "ok"}]]
    foreach message $faults($group) { puts $channel "  $message" }
}
close $channel
foreach line $summary { puts "spare_cells  $line" }

# No chain net at all means the trace lost the chains, so the scan finding
# would be empty and proves nothing.
if {[array size chain_net] == 0} {
    fail "no scan chain net found in [file tail $odb] (report $report)"
}

# Verdict
set figure [format "%d spares in %d islands in %s, area %.2f %%" [llength $spares] [llength $islands] [file tail $odb] $spare_pct]
if {$fault_count > 0} {
    set counts [lmap group $failed {format "%s %d" $group [llength $faults($group)]}]
    set first [lindex $faults([lindex $failed 0]) 0]
    fail "$figure; findings: [join $counts {, }]; first: $first (report $report)"
}
set reach_figure 0
foreach kind $kind_names { set reach_figure [expr {max($reach_figure, $worst($kind))}] }
puts [format "spare_cells: PASS  %s, worst reach %.2f um (limit %.0f um), ties, FIXED, don't-touch and scan clean (report %s)" \
          $figure [expr {double($reach_figure) / $dbu}] $reach_um $report]
