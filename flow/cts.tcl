################################################################################
# cts.tcl : SRAM clocks on the register tree, then timing repair
################################################################################

source $::env(PROJECT_DIR)/flow/backend_report.tcl

global sram_clock_nets
set block [ord::get_db_block]

################################################################################
# Register tree leaves
################################################################################

# Nets below root, through the tree's buffers, that clock flip-flops.
proc clock_leaves {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set flops 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set master [[$iterm getInst] getMaster]
            if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
                set output [[$iterm getInst] findITerm Y]
                if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
                incr flops
            }
        }
        if {$flops > 0} { lappend leaves $net }
    }
    return $leaves
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getLocation] }
    }
    return {}
}

################################################################################
# SRAM clock pins
################################################################################

# Returns the leaf net below root whose driver is nearest to the point, or
# NULL where root clocks no flip-flop.
proc nearest_leaf {root x y} {
    set chosen NULL
    set best -1
    foreach leaf [clock_leaves $root] {
        lassign [driver_location $leaf] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best < 0 || $distance < $best} {
            set best $distance
            set chosen $leaf
        }
    }
    return $chosen
}

proc gate_driving {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Each SRAM takes its clock from the leaf buffer nearest to its clock pin,
# so it sees the flip-flops' latency.  The pin gets a copy of that buffer,
# driven from the same tree net and placed beside the pin: hung on the leaf
# net itself in R08, the SRAM pin's load and wire slowed the leaf's edges,
# and two bank registers on it had a 66 ps clock slew at TT against 60 ps.
set gates_moved {}
set sram_buffers 0
foreach {inst_name net_name} $sram_clock_nets {
    set inst [$block findInst $inst_name]
    set pin  [$inst findITerm clk]
    set root [$block findNet $net_name]
    set box  [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set leaf [nearest_leaf $root $pin_x $pin_y]
    if {$leaf ne "NULL"} {
        set leaf_buffer NULL
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set leaf_buffer [$iterm getInst]
            }
        }
        if {$leaf_buffer eq "NULL"} {
            $pin connect $leaf
            utl::info FLW 972 "$inst_name/clk on [$leaf getName]"
            continue
        }
        set master [$leaf_buffer getMaster]
        set buffer [odb::dbInst_create $block $master "clkbuf_sram_$sram_buffers"]
        set net [odb::dbNet_create $block "clknet_sram_$sram_buffers"]
        $net setSigType CLOCK
        incr sram_buffers
        [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
        [$buffer findITerm Y] connect $net
        $pin connect $net
        # Beside the pin, outside the macro and its halo, on the core.
        set macro_box [$inst getBBox]
        set core [$block getCoreArea]
        set dbu [$block getDbUnitsPerMicron]
        set x [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ?
                     [$macro_box xMin] - [$master getWidth] - 3 * $dbu : [$macro_box xMax] + 3 * $dbu}]
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
        $buffer setLocation $x $pin_y
        $buffer setPlacementStatus PLACED
        utl::info FLW 972 "$inst_name/clk on [$buffer getName], a copy of [$leaf_buffer getName]"
        continue
    }

    # The kernel stores' own gate clocks only SRAMs, so the tree builder
    # left it as a sink beside the other gates, far ahead of the flip-flops,
    # with nothing to drive the SRAM pins.  The gate moves to the nearest
    # register leaf and gets the drive of a tree buffer.
    $pin connect $root
    set gate [gate_driving $root]
    if {$gate eq "NULL"} { utl::error FLW 973 "$net_name clocks no flip-flop and no gate drives it" }
    if {[$gate getName] in $gates_moved} continue
    lappend gates_moved [$gate getName]
    set clock_pin [$gate findITerm CLK]
    set source [$clock_pin getNet]
    while {[set parent [gate_driving $source]] eq "NULL"} {
        set driver {}
        foreach iterm [$source getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || [llength [$source getBTerms]]} break
        set source [[$driver findITerm A] getNet]
    }
    set top [expr {$parent eq "NULL" ? $source : [[$parent findITerm GCLK] getNet]}]
    lassign [$gate getLocation] gate_x gate_y
    set leaf [nearest_leaf $top $gate_x $gate_y]
    if {$leaf eq "NULL"} { utl::error FLW 974 "no register leaf for [$gate getName]" }
    $clock_pin connect $leaf
    $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
    utl::info FLW 975 "[$gate getName] on [$leaf getName] as ICGx4, driving $net_name"
}

################################################################################
# Scan chains by leaf
################################################################################

source $::env(PROJECT_DIR)/flow/scan_reorder.tcl

################################################################################
# Port-path registers near the mean arrival
################################################################################

source $::env(PROJECT_DIR)/flow/cts_balance.tcl

################################################################################
# Constraints with the built tree
################################################################################

# SDC_FILE is gone by now.  Sourcing the SDC again moves the port budgets to
# the registers' mean clock arrival.
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(BACKEND_SDC)
estimate_parasitics -placement
report_clock_skew -setup
backend_report "CTS before repair"
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/4_1_cts_tree.sdc

################################################################################
# Repair
################################################################################

repair_timing_helper

set_placement_padding -global \
    -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# The repair resizes registers, which moves their leaves' arrivals, so the
# port-path registers are balanced again, the late launches of the paths
# left near zero slack move up their trees, the early captures of the paths
# still there move down theirs, and the hold paths that the moves shortened
# are repaired.
estimate_parasitics -placement
backend_report "CTS after repair, before the second balance"
::balance::run
::balance::launch
::balance::capture
repair_timing_helper -hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
backend_report "CTS after repair"
