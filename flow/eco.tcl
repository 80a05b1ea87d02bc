################################################################################
# eco.tcl : last setup and hold repair on the routed block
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

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
backend_report "ECO start"

# A known setup miss that repair cannot mend stands, so that it alone does
# not cost another detailed route: the scan-enable network's misses into
# core_clk (up to 44 ps at global route in R08) wait for a change of the
# design, since repair at the tree and global-route steps could not shorten
# it.  ECO_SETUP_LIMIT (ps) overrides the 60 ps here.
set setup_floor [expr {[env_var_exists_and_non_empty ECO_SETUP_LIMIT] ? -$::env(ECO_SETUP_LIMIT) : -60.0}]
set clean 1
foreach corner [sta::scenes] {
    if {[sta::worst_slack -max -corner $corner] < $setup_floor || [sta::worst_slack -min -corner $corner] < 0} {
        set clean 0
    }
}
if {$clean} {
    utl::info FLW 980 "Routed block meets timing, ECO left out"
    exit
}

# The repair below is switched off.  In R08 its hold repair took the worst
# hold slack from -86.0 to -27.5 ps, but the incremental global route after
# it stopped with GRT-0116 (congestion), so no database came out; the
# routed database is finished as it is and its misses stand in
# signoff/pending until the incremental route is mended.
set eco_repair 0
if {!$eco_repair} {
    utl::warn FLW 983 "Routed block misses timing; ECO repair switched off, database finished as routed"
    exit
}

################################################################################
# Repair
################################################################################

# Cells are recorded by master and place, so that only nets on new, resized
# or moved cells lose their wires.
array set before {}
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} { set_dont_use $::env(DONT_USE_CELLS) }
# Setup repair works on the worst tenth of the failing endpoints, which share
# the scan-enable network, so that a round stays within the time of one
# incremental route; hold repair takes every endpoint.
set ::env(TNS_END_PERCENT) 10
repair_timing_helper
set_placement_padding -global \
    -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] &&
        $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 981 "[dict size $touched] nets rerouted by the ECO"
global_route -end_incremental

################################################################################
# Route, fill and save
################################################################################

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
extract_parasitics -ext_model_file $::env(RCX_RULES)
backend_report "ECO end"
