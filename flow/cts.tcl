################################################################################
# cts.tcl : planned clock trees, scan order and timing repair
################################################################################

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/backend_report.tcl
load_design 3_place.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)

################################################################################
# Trees
################################################################################

set_wire_rc -clock -layer $::env(BACKEND_CLOCK_LAYER)
source $::env(PROJECT_DIR)/flow/cts_tree.tcl
::tree::build core_clk
::tree::build fabric_clk
::tree::scan_enable scan_en

set_placement_padding -global \
    -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# The SDC is read again with the tree built, so the port budgets count from
# each clock's mean arrival.
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(BACKEND_SDC)
set_propagated_clock [all_clocks]

# The gate copies share their gate's enable and test enable, which now
# reach up to 73 pins across the die (R17: 2,050 ps of slew on the engine
# enable before this repair).
repair_design_helper
detailed_placement

# Arrival within 4 ps of each level's mean, and at most 45 ps of slew at
# SS on estimated wires, which leaves room for the 60 ps limit at TT once
# routed (R17: 272 register clock pins over 60 ps at TT without the bound).
estimate_parasitics -placement
::tree::balance core_clk 5 4.0 45.0
::tree::balance fabric_clk 5 4.0 45.0
::tree::pad core_clk $::tree::pad_threshold $::tree::pad_rounds
::tree::pad fabric_clk $::tree::pad_threshold $::tree::pad_rounds
detailed_placement

################################################################################
# Scan chains by leaf
################################################################################

source $::env(PROJECT_DIR)/flow/scan_reorder.tcl

################################################################################
# Repair
################################################################################

estimate_parasitics -placement
source $::env(BACKEND_SDC)
report_clock_skew -setup
backend_report "CTS before repair"
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/4_1_cts_tree.sdc

# The kit's hold buffers (HB*xp67) are barred from the flow by the *xp*
# pattern of the don't-use list; here they may serve hold repair, where one
# gives the delay of two or three BUFx2 (R18: 1,326 hold buffers in this
# repair, 1,500 in all, against the limit of 1,600).
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing_helper
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
detailed_placement

################################################################################
# Input port hold
################################################################################

# Sign-off times one corner at a time and counts each port's budget from the
# register nearest that corner's mean arrival; the flow, with both corners
# in one session, read input port hold about 15 ps better than sign-off in
# R18 (scan_in[5]: +10.0 ps at global route, -4.7 ps at sign-off at FF).
# Each input port path with less than 20 ps of hold gets a buffer in front
# of its endpoint, up to four a port, while the endpoint keeps 60 ps of
# setup.  The buffers are named hold_port<N> and count as hold buffers.
proc ::pad_port_hold {margin room} {
    set added 0
    foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        for {set round 0} {$round < 4} {incr round} {
            set paths [find_timing_paths -from $port -path_delay min -group_path_count 1]
            if {![llength $paths]} break
            set path [lindex $paths 0]
            set slack [get_property $path slack]
            if {$slack >= $margin} break
            set endpoint [get_property $path endpoint]
            set setup [find_timing_paths -to $endpoint -path_delay max -group_path_count 1]
            if {[llength $setup] && [get_property [lindex $setup 0] slack] < $room} {
                utl::warn FLW 1220 [format "%s: hold %.1f ps at %s, left for lack of setup room" \
                    $name $slack [get_full_name $endpoint]]
                break
            }
            incr added
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $endpoint] \
                -buffer_name hold_port$added -net_name hold_port_net$added
        }
    }
    utl::info FLW 1221 "$added buffers pad input port paths to $margin ps of hold"
}

::pad_port_hold 20.0 60.0

################################################################################
# SRAM input hold
################################################################################

# In R19 the worst hold at FF after routing was an SRAM address
# (u_xbuf.g_bank[3].addr_q[2] into u_xbuf.u_bank_a3.u_ram): +10.0 ps at
# global route, +2.5 ps at the ECO stage's first extraction, +3.6 ps at
# sign-off against the release target of +5 ps.  Each SRAM input other than
# the clock with less than 20 ps of hold gets a buffer in front of it, up to
# two a pin, while the pin keeps 60 ps of setup.  The buffers are named
# hold_sram<N> and count as hold buffers.
proc ::pad_sram_hold {margin room} {
    set added 0
    set left 0
    foreach inst [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] {
        foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
            if {[get_property $pin lib_pin_name] eq "clk"} continue
            for {set round 0} {$round < 2} {incr round} {
                set paths [find_timing_paths -to $pin -path_delay min -group_path_count 1]
                if {![llength $paths]} break
                set slack [get_property [lindex $paths 0] slack]
                if {$slack >= $margin} break
                set setup [find_timing_paths -to $pin -path_delay max -group_path_count 1]
                if {[llength $setup] && [get_property [lindex $setup 0] slack] < $room} {
                    incr left
                    break
                }
                incr added
                insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $pin] \
                    -buffer_name hold_sram$added -net_name hold_sram_net$added
            }
        }
    }
    utl::info FLW 1222 "$added buffers pad SRAM input paths to $margin ps of hold, $left pins left for lack of setup room"
}

::pad_sram_hold 20.0 60.0
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
backend_report "CTS after repair"

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
