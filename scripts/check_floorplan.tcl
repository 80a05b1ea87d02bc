################################################################################
# check_floorplan.tcl : placed design against floorplan and scan targets
################################################################################

set project_dir [file normalize [file join [file dirname [info script]] ..]]
if {![info exists ::env(CHECK_CONFIG)]} { set ::env(CHECK_CONFIG) $project_dir/flow/config.mk }

set failures 0
proc check {name ok detail} {
    global failures
    if {$ok} {
        puts [format "PASS  %-22s %s" $name $detail]
    } else {
        puts [format "FAIL  %-22s %s" $name $detail]
        incr failures
    }
}

proc fail_input {message} {
    puts "FAIL  input                  $message"
    exit 1
}

foreach name {CHECK_ODB CHECK_FLOORPLAN_ODB CHECK_PLATFORM CHECK_CONFIG} {
    if {![info exists ::env($name)]} { fail_input "$name is not set" }
    if {![file exists $::env($name)]} { fail_input "$::env($name) not found" }
}
foreach path {flow/fastroute.tcl flow/regions.tcl} {
    if {![file exists $project_dir/$path]} { fail_input "$path not found" }
}

set target_utilization 52.0
set utilization_margin  2.0
set target_aspect       1.1
set aspect_margin       0.05
set routing_layers      {M1 M2 M3 M4 M5 M6 M7}
set removed_layers      {V7 M8 V8 M9 V9 Pad}
set core_chains         {0 1 2 3 4 5 6 7}
set fabric_chains       {8}

################################################################################
# Flow settings
################################################################################

set settings {}
set channel [open $::env(CHECK_CONFIG) r]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} { dict set settings $key $value }
}
close $channel

foreach {key expected} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
    set value [expr {[dict exists $settings $key] ? [dict get $settings $key] : "unset"}]
    check "setting $key" [expr {$value eq $expected}] "$value (expected $expected)"
}
if {[dict exists $settings MIN_CLK_ROUTING_LAYER]} {
    set value [dict get $settings MIN_CLK_ROUTING_LAYER]
    check "setting clock layers" [expr {$value in $routing_layers}] "MIN_CLK_ROUTING_LAYER $value"
}

foreach path [list $::env(CHECK_PLATFORM)/openRoad/make_tracks.tcl $::env(CHECK_PLATFORM)/setRC.tcl \
                  $::env(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef $project_dir/flow/fastroute.tcl $::env(CHECK_CONFIG)] {
    if {![file exists $path]} { fail_input "$path not found" }
    set channel [open $path r]
    set text [regsub -all -line {#.*$} [read $channel] ""]
    close $channel
    set named {}
    foreach layer $removed_layers {
        if {[regexp "\\m$layer\\M" $text]} { lappend named $layer }
    }
    check "no layer above M7" [expr {[llength $named] == 0}] "[file tail $path] [expr {[llength $named] ? "names $named" : "clean"}]"
}

################################################################################
# Floorplan database
################################################################################

set floorplan_db [odb::read_db [odb::dbDatabase_create] $::env(CHECK_FLOORPLAN_ODB)]
set block [[$floorplan_db getChip] getBlock]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set tech_layers {}
foreach layer [[$floorplan_db getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} { lappend tech_layers [$layer getName] }
}
check "technology layers" [expr {$tech_layers eq $routing_layers}] "routing layers $tech_layers"

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set core_area   [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
check "utilization" [expr {abs($utilization - $target_utilization) <= $utilization_margin}] \
    [format "%.1f %% of the core at the floorplan (target %.0f %%)" $utilization $target_utilization]

set aspect [expr {double([$core dx]) / [$core dy]}]
check "outline" [expr {abs($aspect - $target_aspect) <= $aspect_margin}] \
    [format "core %.2f x %.2f um, width to height %.3f" [expr {[$core dx] / double($dbu)}] \
         [expr {[$core dy] / double($dbu)}] $aspect]

################################################################################
# Placed database
################################################################################

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
source $project_dir/flow/regions.tcl

proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

################################################################################
# Keep-out
################################################################################

set keepout [list [expr {round($region(keepout_x0) * $dbu)}] [expr {round($region(keepout_y0) * $dbu)}] \
                 [$die xMax] [$die yMax]]
proc inside_keepout {box} {
    lassign $::keepout x0 y0 x1 y1
    expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}
}
proc covers_keepout {box} {
    lassign $::keepout x0 y0 x1 y1
    expr {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1}
}

set intruders {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [inside_keepout [$inst getBBox]]} { lappend intruders [$inst getName] }
}
check "keep-out cells" [expr {[llength $intruders] == 0}] \
    "[llength $intruders] instances in the northeast 20 x 20 um [lrange $intruders 0 4]"

set blocked 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [covers_keepout [$blockage getBBox]]} { set blocked 1 }
}
check "keep-out blockage" $blocked "hard placement blockage over the keep-out"

set obstructed {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[covers_keepout $box]} { lappend obstructed [[$box getTechLayer] getName] }
}
set missing {}
foreach layer $routing_layers {
    if {$layer ni $obstructed} { lappend missing $layer }
}
check "keep-out routing" [expr {[llength $missing] == 0}] \
    [expr {[llength $missing] ? "no obstruction on $missing" : "obstructions on $routing_layers"}]

set rows {}
foreach row [$block getRows] {
    if {[inside_keepout [$row getBBox]]} { lappend rows [$row getName] }
}
check "keep-out rows" [expr {[llength $rows] == 0}] "[llength $rows] rows reach into the keep-out"

set grid_shapes 0
set signal_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[inside_keepout $box]} { incr grid_shapes }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[inside_keepout $shape]} { incr signal_shapes }
        }
    }
}
check "keep-out grid" [expr {$grid_shapes == 0}] "$grid_shapes supply shapes in the keep-out"
check "keep-out wires" [expr {$signal_shapes == 0}] "$signal_shapes signal shapes in the keep-out"

################################################################################
# Pin edges
################################################################################

set wrong {}
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    switch -glob -- $name {
        tile_*       { set edge west }
        pot_*        { set edge east }
        ahb_*        -
        scan_*       -
        core_clk     -
        fabric_clk   -
        core_rst_n   { set edge south }
        default      { set edge none }
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} { lappend wrong "$name unplaced"; continue }
    foreach bpin $bpins {
        set box [$bpin getBBox]
        switch $edge {
            west  { set ok [expr {[$box xMin] == [$die xMin]}] }
            east  { set ok [expr {[$box xMax] == [$die xMax]}] }
            south { set ok [expr {[$box yMin] == [$die yMin] &&
                                  [um [$box xMin]] >= $region(spine_x0) && [um [$box xMax]] <= $region(spine_x1)}] }
            none  { set ok 0 }
        }
        if {!$ok || [inside_keepout $box]} { lappend wrong "$name ($edge)" }
    }
    incr counted
}
check "pin edges" [expr {[llength $wrong] == 0}] \
    "$counted ports, [llength $wrong] off their edge [lrange $wrong 0 5]"

set wrong {}
foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} { lappend wrong "$net_name has no pins"; continue }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "M7" ||
                ([$box yMin] != [$die yMin] && [$box yMax] != [$die yMax])} {
                lappend wrong "$net_name [[$box getTechLayer] getName] at [um [$box xMin]] [um [$box yMin]]"
            }
        }
    }
}
check "supply pins" [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [lrange $wrong 0 3] : "only M7 strap ends on the north and south edges"}]

# Every supply pin of every cell and macro on VDD or VSS
set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
check "supply connections" [expr {[llength $unconnected] == 0}] \
    [expr {[llength $unconnected] ? "[llength $unconnected] off VDD and VSS: [lrange $unconnected 0 2]" : "every supply pin on VDD or VSS"}]

################################################################################
# Macros
################################################################################

set expected [list \
    u_xbuf.u_bank_a0.u_ram      $region(a_outer_x)    $region(wall_south_y) MY \
    u_xbuf.u_bank_a1.u_ram      $region(a_outer_x)    $region(wall_north_y) MY \
    u_xbuf.u_bank_a2.u_ram      $region(a_inner_x)    $region(wall_south_y) MY \
    u_xbuf.u_bank_a3.u_ram      $region(a_inner_x)    $region(wall_north_y) MY \
    u_xbuf.u_bank_b0.u_ram      $region(b_inner_x)    $region(wall_south_y) R0 \
    u_xbuf.u_bank_b1.u_ram      $region(b_inner_x)    $region(wall_north_y) R0 \
    u_xbuf.u_bank_b2.u_ram      $region(b_outer_x)    $region(wall_south_y) R0 \
    u_xbuf.u_bank_b3.u_ram      $region(b_outer_x)    $region(wall_north_y) R0 \
    u_kernel.u_store_int.u_ram  $region(kernel_int_x) $region(kernel_y)     MY \
    u_kernel.u_store_top.u_ram  $region(kernel_top_x) $region(kernel_y)     R0]

set rams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set rams [string map {\\ ""} [$inst getName]] $inst }
}
check "macro count" [expr {[dict size $rams] == 10}] "[dict size $rams] macros"

set wrong {}
foreach {name x y orientation} $expected {
    if {![dict exists $rams $name]} { lappend wrong "$name missing"; continue }
    set inst [dict get $rams $name]
    set box  [$inst getBBox]
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} { lappend wrong "$name master" }
    if {[$inst getOrient] ne $orientation} { lappend wrong "$name [$inst getOrient] not $orientation" }
    if {abs([um [$box xMin]] - $x) > 0.001 || abs([um [$box yMin]] - $y) > 0.001} {
        lappend wrong "$name at [um [$box xMin]] [um [$box yMin]]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend wrong "$name [$inst getPlacementStatus]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} { lappend wrong "$name outside the core" }
}
check "macro placement" [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [lrange $wrong 0 3] : "set A MY, set B R0, kernel stores MY and R0, on the floorplan's grid"}]

################################################################################
# Scan chains
################################################################################

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} { return [[lindex $bterms 0] getName] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set name [[$inst getMaster] getName]
        if {[string match ICG* $name]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Scan loads reached from net through repeaters only: SI pins and scan ports.
proc scan_successors {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending] > 0} {
        set pending [lassign $pending current]
        if {[dict exists $seen [$current getId]]} continue
        dict set seen [$current getId] 1
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
                lappend found [list flop $inst]
            } elseif {[is_repeater $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            }
        }
    }
    return $found
}

set flops 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr flops }
}

set chained 0
set problems {}
set chain_report {}
foreach {clock indices} [list core_clk $core_chains fabric_clk $fabric_chains] {
    foreach index $indices {
        set bterm [$block findBTerm "scan_in\[$index\]"]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { lappend problems "scan_in\[$index\] unconnected"; continue }
        set net [$bterm getNet]
        set length 0
        set last ""
        set ended ""
        while {1} {
            set next [scan_successors $net]
            if {[llength $next] != 1} {
                lappend problems "chain $index forks or stops after $length flops ([llength $next] successors)"
                break
            }
            lassign [lindex $next 0] kind object
            if {$kind eq "port"} { set ended $object; break }
            incr length
            set last $object
            set domain [clock_port [[$object findITerm CLK] getNet]]
            if {$domain ne $clock} { lappend problems "chain $index: [$object getName] on '$domain'" }
            set net [[$object findITerm QN] getNet]
            if {$net eq "NULL" || $length > $flops} { lappend problems "chain $index broken at [$object getName]"; break }
        }
        if {$ended ne "" && $ended ne "scan_out\[$index\]"} { lappend problems "chain $index ends at $ended" }
        if {$last ne "" && [string match *stage1_q* [$last getName]]} {
            lappend problems "chain $index ends on synchronizer first stage [$last getName]"
        }
        incr chained $length
        lappend chain_report "$index:$length"
    }
}
check "scan chains" [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [lrange $problems 0 3] : "9 chains ([join $chain_report { }]), 8 on core_clk and 1 on fabric_clk"}]
check "scan coverage" [expr {$chained == $flops && $flops > 0}] "$chained of $flops scan flip-flops on a chain"

################################################################################
# Verdict
################################################################################

if {$failures > 0} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
exit 0
