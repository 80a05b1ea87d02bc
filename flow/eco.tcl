################################################################################
# eco.tcl : port-register balance and last setup, hold, slew and port-buffer
#           repair on the routed block, then a full detailed route
################################################################################

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/backend_report.tcl
load_design 5_3_fillcell.odb 5_route.sdc

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Cells that the tree, repair and fill steps added have supply pins on no
# net until they are tied (R08 at global route: 20,710 such pins).
global_connect

# extract_parasitics drops the router's patches from the database, so the
# routed database is written first; a repair below writes it again.
write_db $::env(RESULTS_DIR)/5_route.odb

################################################################################
# Extracted timing
################################################################################

# The extraction is written out and read back for each corner.  Extracted
# in place, with both library corners loaded, the parasitics of R08 read
# -86.0 ps of hold at the slow corner where sign-off found none; read back
# for each corner they gave sign-off's figures to 0.1 ps (-27.0 ps setup at
# SS, -3.3 ps hold at FF).
define_process_corner -ext_model_index 0 X
set spef $::env(RESULTS_DIR)/5_4_eco.spef
proc extracted_timing {label} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::spef
    foreach scene [sta::scenes] { read_spef -corner $scene $::spef }
    backend_report $label
    # The fanout count is left out: sta::max_fanout_violation_count crashed
    # on this database (signal 11 in CheckFanouts).
    utl::info FLW 984 [format "%s: %d slew and %d capacitance violations" $label \
                           [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
extracted_timing "ECO start"

# Output ports that a register drives with no buffer between.  The flow's
# port buffering skips ports that are tied at synthesis, such as the scan
# outputs before stitching.
proc unbuffered_outputs {} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { lappend found $bterm }
        }
    }
    return $found
}

################################################################################
# Repair
################################################################################

# Cells are recorded by master and place, so that only new, resized or moved
# cells count as changed.
array set before {}
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} { set_dont_use $::env(DONT_USE_CELLS) }

# Port-path registers near their clock's mean arrival, judged this time on
# the extracted wires, which read sign-off's figures: the tree step's
# estimate put the tile input's registers 20 to 25 ps nearer the mean than
# sign-off found in R08.  The moved clock pins are routed again below, and
# the repair after this sees the hold paths that the moves shortened.
namespace eval ::balance { variable parasitics extracted }
source $::env(PROJECT_DIR)/flow/cts_balance.tcl

# Slew and capacitance first, then setup and hold with the flow's margins,
# on every failing endpoint (R09 repaired the worst tenth and kept -14.8 ps).
repair_design_helper
repair_timing_helper

# A buffer at each unbuffered output, placed at its pin.  It goes in after
# the repair, which removes buffers where that gains time and in R08 left
# scan_out[7] on its flip-flop, behind a hold buffer.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]
foreach bterm [unbuffered_outputs] {
    set name [$bterm getName]
    set index [regsub -all {[^0-9A-Za-z]} $name "_"]
    set net [$bterm getNet]
    $bterm disconnect
    set buffer [odb::dbInst_create $block $buffer_master "eco_port_buffer_$index"]
    set port_net [odb::dbNet_create $block "eco_port_net_$index"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $bterm connect $port_net
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 985 "$name buffered by [$buffer getName]"
}

# Only new, resized and moved cells are legalized: every other placed cell
# is held where it is, so that the timing read before the repair still
# holds for it.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)]} continue
    if {$before($name) ne [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
}
set_placement_padding -global \
    -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }

set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] &&
        $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    incr changed
}
utl::info FLW 981 "$changed cells new, resized or moved by the ECO"
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

################################################################################
# Route, fill and save
################################################################################

# Every signal net is routed again along the global route's guides.  With
# only the touched nets' wires removed (R09, on R08's database), the
# detailed router routed every net that has a guide over the kept wires,
# and its first iteration ended with 1,451,733 violations; R08's own first
# iteration, from no wires, ended with 13,482.
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
utl::info FLW 982 "$rerouted signal nets routed again"

# The router takes the platform's settings, as in the flow's own step.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
detailed_route {*}$route_args

# Rerouted nets can break the antenna rules again.
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_route.odb
extracted_timing "ECO end"
