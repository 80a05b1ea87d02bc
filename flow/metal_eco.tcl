################################################################################
# metal_eco.tcl : a metal-only change on the finished block
################################################################################

# Runs the change script METAL_ECO_SCRIPT (make's METAL_ECO_CHANGE, as an
# absolute path) on METAL_ECO_INPUT (6_final.odb)
# and routes only the nets whose pins it changed (Montuno-GCE design
# specification, section 12.4).  The change may only connect and disconnect
# pins: a cell that it adds, removes, moves or resizes stops the step.  The
# fill cells stay where they are.  The changed database is written as
# METAL_ECO_OUTPUT, with its extraction beside it; make metal-eco-frozen
# then compares it with its start.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/backend_report.tcl
foreach name {METAL_ECO_SCRIPT METAL_ECO_INPUT METAL_ECO_OUTPUT} {
    if {![info exists ::env($name)]} { utl::error FLW 1400 "metal_eco: $name is not set" }
}
if {![file exists $::env(METAL_ECO_SCRIPT)]} { utl::error FLW 1401 "metal_eco: $::env(METAL_ECO_SCRIPT) not found" }
load_design $::env(METAL_ECO_INPUT) 6_final.sdc
set block [ord::get_db_block]
set output $::env(RESULTS_DIR)/$::env(METAL_ECO_OUTPUT)
set_propagated_clock [all_clocks]

# Cells by master and place, nets by their pins.
proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $places
}
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set names {}
        foreach iterm [$net getITerms] { lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
        foreach bterm [$net getBTerms] { lappend names [$bterm getName] }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}
set cells [cell_places]
set nets [net_pins]

################################################################################
# Change
################################################################################

# The global router's incremental session is open while the change is made
# (runs/R28.rst), and the change script only connects pins.
global_route -start_incremental
source $::env(METAL_ECO_SCRIPT)

set after [cell_places]
if {$after ne $cells} {
    set differ 0
    dict for {name place} $after {
        if {![dict exists $cells $name] || [dict get $cells $name] ne $place} { incr differ }
    }
    utl::error FLW 1402 "metal_eco: the change added, moved or resized $differ cells, or removed some"
}

# Signal nets that are new or gained or lost a pin lose their wires.
set changed {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set names {}
    foreach iterm [$net getITerms] { lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    foreach bterm [$net getBTerms] { lappend names [$bterm getName] }
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [lsort $names]} { lappend changed $net }
}
foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
# A net that the change emptied of pins is removed.
set removed 0
foreach net $changed {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr removed
    }
}
utl::info FLW 1403 "metal_eco: [llength $changed] signal nets changed, $removed of them emptied and removed"
if {[llength $changed] == 0} { utl::error FLW 1404 "metal_eco: the change connected nothing" }

################################################################################
# Route
################################################################################

global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_metal_eco.rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/7_metal_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route {*}$route_args
if {[check_antennas -report_file $::env(REPORTS_DIR)/7_metal_eco_antennas.log]} {
    utl::warn FLW 1405 "metal_eco: antenna violations left, see 7_metal_eco_antennas.log"
}
write_db $output

# Timing on the new wires, each corner from the written extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file rootname $output].spef
write_spef $spef
foreach scene [sta::scenes] { read_spef -corner $scene $spef }
backend_report "metal_eco"
