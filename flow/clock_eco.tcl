################################################################################
# clock_eco.tcl : kernel-store clock drivers on the routed block
################################################################################

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_start.odb 6_start.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

################################################################################
# Kernel-store clock net
################################################################################

# One ICGx4 at a register leaf drives both macro clock pins over about 85 um
# of wire each, and the pins see 264 ps of transition at SS, beyond the
# SRAM view's 227 ps table.  A BUFx12 at each pin takes the pin's 25 fF off
# the long wire.
set gate     [$block findInst u_kernel.u_macro_gate.u_icg]
set gate_net [[$gate findITerm GCLK] getNet]
set stores   {u_kernel.u_store_int.u_ram store_int u_kernel.u_store_top.u_ram store_top}
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set buffer_width  [$buffer_master getWidth]

foreach {name label} $stores {
    set iterm [[$block findInst $name] findITerm clk]
    if {[$iterm getNet] ne $gate_net} {
        utl::error FLW 1100 "$name/clk is not on [$gate_net getName]"
    }
}

################################################################################
# Fill cells
################################################################################

set fill_masters {}
foreach master_name $::env(FILL_CELLS) { lappend fill_masters $master_name }

proc is_fill {inst} {
    expr {[[$inst getMaster] getName] in $::fill_masters}
}

# Fill cells by row, as {xmin xmax inst} sorted along the row
proc fill_runs {y_low y_high x_low x_high} {
    set rows {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_fill $inst]} continue
        set box [$inst getBBox]
        if {[$box yMin] < $y_low || [$box yMax] > $y_high || [$box xMax] < $x_low || [$box xMin] > $x_high} continue
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set runs {}
    dict for {y cells} $rows {
        set run {}
        foreach cell [lsort -integer -index 0 $cells] {
            if {[llength $run] && [lindex $run end 1] != [lindex $cell 0]} {
                lappend runs [list $y $run]
                set run {}
            }
            lappend run $cell
        }
        if {[llength $run]} { lappend runs [list $y $run] }
    }
    return $runs
}

################################################################################
# Buffer spots
################################################################################

# The spot nearest the pin where a buffer covers fill cells only
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set window [expr {20 * $dbu}]
set placed {}
set removed {}
global_route -start_incremental

foreach {name label} $stores {
    set ram   [$block findInst $name]
    set iterm [$ram findITerm clk]
    set pin   [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]

    set best ""
    foreach run [fill_runs [expr {$pin_y - $window}] [expr {$pin_y + $window}] \
                     [expr {$pin_x - $window}] [expr {$pin_x + $window}]] {
        lassign $run y cells
        set start [lindex $cells 0 0]
        set end   [lindex $cells end 1]
        for {set x $start} {$x + $buffer_width <= $end} {incr x $site_width} {
            set distance [expr {abs($x + $buffer_width / 2 - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $x $y $cells] }
        }
    }
    if {$best eq ""} { utl::error FLW 1101 "no fill run for a buffer within 20 um of $name/clk" }
    lassign $best distance x y cells

    set row_orient R0
    foreach row [$block getRows] {
        if {[[$row getBBox] yMin] == $y && [[$row getBBox] xMin] <= $x && [[$row getBBox] xMax] >= $x + $buffer_width} {
            set row_orient [$row getOrient]
        }
    }
    foreach cell $cells {
        lassign $cell low high inst
        if {$high <= $x || $low >= $x + $buffer_width} continue
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
    }

    set buffer [odb::dbInst_create $block $buffer_master clkbuf_eco_$label]
    $buffer setOrient $row_orient
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_eco_$label]
    $net setSigType CLOCK
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $gate_net
    lappend placed $buffer $net
    utl::info FLW 1102 [format "%s/clk driven by %s at %.3f %.3f um, %.1f um from the pin" $name \
                            [$buffer getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
                            [expr {$distance / double($dbu)}]]
}
utl::info FLW 1103 "[llength $removed] fill cells removed: [join $removed { }]"

global_connect
filler_placement $::env(FILL_CELLS)
check_placement

################################################################################
# Routing of the touched nets
################################################################################

set touched [list $gate_net]
foreach {buffer net} $placed { lappend touched $net }
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -allow_congestion

# The router routes every net that has a guide, over the wires it already
# has, so only the touched nets keep theirs.
set cleared 0
foreach net [$block getNets] {
    if {$net in $touched || [$net isSpecial]} continue
    if {[llength [$net getGuides]]} { $net clearGuides; incr cleared }
}
utl::info FLW 1104 "guides kept on [llength $touched] nets, cleared on $cleared"

# Two iterations: later ones only retry the markers below, on wires that
# the router may not change.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 -droute_end_iter 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
detailed_route {*}$route_args

# Loaded afresh, the router marks spacing between the tree's wide-spaced
# clock nets and the rails on wires that it did not touch (452 markers on
# release 1.0, which its own route had left at none).  Only a marker on a
# touched net stops the ECO; the sign-off's routing check judges the rest.
set markers 0
set on_touched {}
set channel [open $::env(REPORTS_DIR)/5_eco_drc.rpt]
while {[gets $channel line] >= 0} {
    if {![regexp {srcs:\s*(.*)$} $line -> sources]} continue
    incr markers
    foreach net $touched {
        if {[string first "net:[$net getName] " "$sources "] >= 0} { lappend on_touched "[$net getName]: $line" }
    }
}
close $channel
if {[llength $on_touched]} {
    utl::error FLW 1105 "[llength $on_touched] router markers on touched nets, first [lindex $on_touched 0]"
}
utl::info FLW 1106 "$markers router markers, none on the [llength $touched] touched nets"

check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log
write_db $::env(RESULTS_DIR)/5_route.odb
