################################################################################
# eco.tcl : one ECO step on the routed block
################################################################################

# Each step is a session of its own, started by the ECO stage's recipe
# with ECO_STEP, ECO_INPUT and ECO_OUTPUT, databases in the results folder.
# In one session, a repair after a round's detailed route stopped with
# RSZ-0074 (R12: no tree from the global routes of a net whose pins the
# balance had moved).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/backend_report.tcl
load_design $::env(ECO_INPUT) 5_route.sdc

set block [ord::get_db_block]
set step $::env(ECO_STEP)
set input $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set output $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
set_propagated_clock [all_clocks]

# Database files are known by name, size and time, so that an extraction
# can be matched with the database that it was made on.
proc file_key {path} {
    return [list [file tail $path] [file size $path] [file mtime $path]]
}
set input_key [file_key $input]

# Cells that the tree, repair and fill steps added have supply pins on no
# net until they are tied (R08 at global route: 20,710 such pins).
global_connect

# Spare cells
set spares [get_cells -quiet spare_*]
if {[llength $spares] > 0} { set_dont_touch $spares }

# The threshold-voltage swaps that the vt step chose on the extracted block
# in a session of its own (see below) go in before the database is written,
# since a database written after an extraction loses the router's patches.
# An LVT cell and its SLVT twin differ in the LEF only by the threshold
# layer of their obstruction, so no wire changes.
if {$step eq "vt_apply"} {
    set swaps [open $::env(RESULTS_DIR)/5_4_eco_vt.swaps]
    set swapped 0
    while {[gets $swaps line] >= 0} {
        lassign $line name master_name
        set inst [$block findInst $name]
        set master [[ord::get_db] findMaster $master_name]
        if {$inst eq "NULL" || $master eq "NULL"} { utl::error FLW 992 "vt swap $line: no such cell or master" }
        $inst swapMaster $master
        incr swapped
    }
    close $swaps
    utl::info FLW 993 "$swapped threshold-voltage swaps applied"
}

# extract_parasitics drops the router's patches from the database, so the
# routed database is written first; a round that changes it writes it again.
# The extract step only writes the extraction of its input.
if {$step ne "extract"} {
    write_db $output
    set wires_key [file_key $output]
} else {
    set wires_key $input_key
}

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
    stamp_extraction
    read_extraction $label
}
proc stamp_extraction {} {
    set stamp [open $::spef.source w]
    puts $stamp $::wires_key
    close $stamp
}
proc read_extraction {label} {
    foreach scene [sta::scenes] { read_spef -corner $scene $::spef }
    backend_report $label
    # The fanout count is left out: sta::max_fanout_violation_count crashed
    # on this database (signal 11 in CheckFanouts).
    utl::info FLW 984 [format "%s: %d slew and %d capacitance violations" $label \
                           [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# A step that edits the routed block times it from the extraction that an
# earlier session wrote of its input, and extracts nothing before its own
# route.  extract_parasitics rewrites the wire of every net in the session
# as one path through its vias, without the router's patches (R24: all
# 45,555 on R21's block).  The detailed router does not read such wires
# back as they were, and the kept nets turned into shorts, off-direction
# wires and bare via pads: 1,179,667 violations at 80% of the first
# iteration for one hold buffer on R21, and none without the extraction.
if {$step in {balance hold_pad repair}} {
    set source_key {}
    if {[file exists $spef.source]} {
        set stamp [open $spef.source]
        set source_key [string trim [read $stamp]]
        close $stamp
    }
    if {$source_key ne $input_key} {
        utl::error FLW 975 "ECO $step: $spef is not of $::env(ECO_INPUT); run the extract step on it first"
    }
    # The database written above has the same wires.
    stamp_extraction
    read_extraction "ECO $step start"
} else {
    extracted_timing "ECO $step start"
}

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
# Rounds
################################################################################

# The router takes the platform's settings, as in the flow's own step.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1

# Cells are recorded by master and place, so that only new, resized or moved
# cells count as changed.
proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $places
}

# A buffer at each unbuffered output, placed at its pin.  It goes in after
# the repair, which removes buffers where that gains time and in R08 left
# scan_out[7] on its flip-flop, behind a hold buffer.
proc buffer_outputs {} {
    set block [ord::get_db_block]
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
}

# Only new, resized and moved cells are legalized: every other placed cell
# is held where it is, so that the timing read before the repair still
# holds for it.
proc legalize {before} {
    set block [ord::get_db_block]
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} continue
        if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} continue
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
        if {[dict exists $before $name] &&
            [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        incr changed
    }
    return $changed
}

# Nets are recorded by their pins and ports, so that a net counts as
# changed when it is new or gains or loses one.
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

# Signal nets that are new, gained or lost a pin, or reach a new, resized
# or moved cell.
proc changed_nets {cells pins} {
    set changed {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        set names {}
        set moved 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set cell [$inst getName]
            lappend names $cell/[[$iterm getMTerm] getName]
            if {![dict exists $cells $cell] ||
                [dict get $cells $cell] ne [list [[$inst getMaster] getName] [$inst getLocation]]} { set moved 1 }
        }
        foreach bterm [$net getBTerms] { lappend names [$bterm getName] }
        if {$moved || ![dict exists $pins $name] || [dict get $pins $name] ne [lsort $names]} {
            lappend changed $net
        }
    }
    return $changed
}

# Fill cells are recorded before they are removed.  filler_placement takes
# no account of fill cells already placed, so the block is filled afresh
# after the route, and each new fill cell that lands where an old one of
# the same master stood takes that one's name.
proc fill_places {} {
    set fill {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE_SPACER"} continue
        dict set fill [list [$master getName] {*}[$inst getLocation]] [$inst getName]
    }
    return $fill
}

proc fill_again {fill} {
    set prefix FILLER_[file rootname $::env(ECO_OUTPUT)]_
    filler_placement -prefix $prefix $::env(FILL_CELLS)
    set kept 0
    set added 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $prefix* [$inst getName]]} continue
        set key [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $fill $key]} {
            $inst rename [dict get $fill $key]
            incr kept
        } else {
            incr added
        }
    }
    utl::info FLW 976 "fill: $kept of [dict size $fill] cells back in place, $added new"
}

# The detailed route of the changed nets.  In R34 it stopped in its second
# iteration with DRT-1231 on u_engine.u_twiddle1.e5_im[38]/D, a pin of a
# net that the hold step had not changed, which had no access point beside
# a new hold buffer.  The router names such pins only in its messages, so
# they are read from them: each named pin's net loses its wires too, and
# the route runs again, up to three times.
proc eco_detailed_route {} {
    global route_args
    detailed_route {*}$route_args
}
proc route_detailed {} {
    set block [ord::get_db_block]
    for {set attempt 1} {1} {incr attempt} {
        set failed [catch {tee -variable output eco_detailed_route} message]
        if {!$failed} return
        if {$message ne "DRT-1231" || $attempt > 3} { error $message }
        set names [lsort -unique [lmap {line name} [regexp -all -inline {Pin (\S+) does not have access point} $output] { set name }]]
        if {![llength $names]} { utl::error FLW 971 "DRT-1231 named no pin" }
        foreach name $names {
            # The message gives the pin as the database names it, with
            # the brackets of a bus bit escaped.
            set slash [string last / $name]
            set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
            set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$slash + 1}] end]]}]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { utl::error FLW 972 "DRT-1231 on $name, which is no connected pin" }
            set net [$iterm getNet]
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            utl::info FLW 970 "DRT-1231 on $name: net [$net getName] routed again (attempt $attempt)"
        }
    }
}

# Only the changed nets lose their wires.  The incremental global route
# gives every net a guide, but the detailed router takes a net with wires
# as routed and routes only the others in its first iterations, as long as
# no extraction has rewritten the wires in the session (see above).
proc route_changed {label cells pins fill} {
    global route_args
    set changed [changed_nets $cells $pins]
    foreach net $changed {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental -allow_congestion \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
    utl::info FLW 982 "$label: [llength $changed] signal nets routed again"
    route_detailed

    # Rerouted nets can break the antenna rules again.
    set rounds 0
    while {[check_antennas] && $rounds < 3} {
        repair_antennas
        route_detailed
        incr rounds
    }
    check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log

    fill_again $fill
    global_connect
    check_placement
    write_db $::output
    set ::wires_key [file_key $::output]
    extracted_timing $label
}

# Worst setup and hold slack over every scene, in ps.
proc worst_slacks {} {
    set setup 1e9
    set hold 1e9
    foreach scene [sta::scenes] {
        set setup [expr {min($setup, [sta::worst_slack -max -corner $scene])}]
        set hold [expr {min($hold, [sta::worst_slack -min -corner $scene])}]
    }
    return [list $setup $hold]
}

proc clean {} {
    lassign [worst_slacks] setup hold
    return [expr {$setup >= 0 && $hold >= 0 && [sta::max_slew_violation_count] == 0 &&
                  [sta::max_capacitance_violation_count] == 0 && [llength [unbuffered_outputs]] == 0}]
}

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} { set_dont_use $::env(DONT_USE_CELLS) }

################################################################################
# Balance on extracted wires
################################################################################

# Port-path registers near their clock's mean arrival, judged on the
# extracted wires, which read sign-off's figures.  The estimate's allowance
# of the tree step is not needed here, so only a group within 5 ps of the
# bound moves: with 10 ps, R13's balance moved 18 tile input registers that
# were 36 to 38 ps after the mean against 45.45 ps, which cost a full route.  The moved clock pins are routed and extracted before any
# repair: in R11 the repair ran right after the moves, timed the hold paths
# through them without their clock wires, and hold came out at -12.1 ps.
if {$step eq "balance"} {
    namespace eval ::balance {
        variable parasitics extracted
        variable move_allowance 5.0
        variable aim_allowance 20.0
    }
    set cells [cell_places]
    set nets [net_pins]
    set fill [fill_places]
    remove_fillers
    global_route -start_incremental
    source $::env(PROJECT_DIR)/flow/cts_balance.tcl
    if {$::balance::moved_pins > 0} {
        route_changed "ECO balance" $cells $nets $fill
    } else {
        # The database written at the start stands.
        global_route -end_incremental -allow_congestion
    }
}

################################################################################
# Repair
################################################################################

# Slew and capacitance first, then setup and hold with the flow's margins,
# on every failing endpoint (R09 repaired the worst tenth and kept -14.8 ps).
if {$step eq "repair"} {
    set cells [cell_places]
    set nets [net_pins]
    set fill [fill_places]
    remove_fillers

    # The global router's incremental session is opened on the routed
    # database before the repair, as in the balance and hold steps, and
    # closed by the route of the changed nets.  Without it the resizer took
    # the guides in the database for global routes: one net's guides missed
    # its driver's pin (RSZ-0074, R12, R13, R24), and where no global route
    # was set up in the session, rebuffering crashed in
    # GlobalRouter::getPinGridPositions (R13, signal 11).  With it, R28's
    # round on R27's database resized 90 cells and routed 115 nets again
    # with no violation.
    global_route -start_incremental
    repair_design_helper

    # Setup is repaired by sizing, Vt and pin swaps only, and hold buffers
    # go in only where hold fails, with the flow's margin.
    set ::env(SKIP_GATE_CLONING) 1
    repair_timing_helper -setup -skip_buffering -skip_buffer_removal
    if {[lindex [worst_slacks] 1] < 0} { repair_timing_helper -hold }
    buffer_outputs
    utl::info FLW 981 "[legalize $cells] cells new, resized or moved by the ECO"
    route_changed "ECO repair" $cells $nets $fill
}

################################################################################
# Hold buffers on the routed block
################################################################################

# A hold path that the threshold swaps leave under the release target of
# +5 ps at the fast corner gets BUFx2 cells on its path, as below (R21:
# u_sequencer.chain_high_q[1][203] to chain_high_q[1][199], +3.6 ps, between
# two gate copies' leaves 48 ps apart at FF, with no SLVT cell on the path
# and no capture tree buffer whose swap kept setup).  Only the new buffers
# are placed, and only their nets are routed again.  The buffers are named
# hold_eco<N> and count as hold buffers.
#
# The step picks endpoints up to hold_spread above the target: the largest
# gap seen between the step's own extraction and sign-off at FF.  In R21
# the new route after the step moved hold at FF by up to 3.5 ps on the
# endpoints that had been under 12 ps (sign-off before and after the step),
# and left the next endpoint, chain_high_q[1][231] at its scan input, on
# the target itself (+5.002 ps).  With 3.5 ps, R30's step left scan_in[3]
# into u_engine.e1_tag[7] at +8.6 ps on its extraction, and sign-off read
# +4.80 ps there: a gap of 3.8 ps, so the spread is now 4.0 ps.
if {$step eq "hold_pad"} {
    set ::setup_target 45.5
    set ::hold_target  5.0
    set hold_spread    4.0
    set fast [lindex [sta::scenes] end]
    set cells [cell_places]
    set nets [net_pins]
    set fill [fill_places]
    set added 0
    set pins {}
    foreach end [find_timing_paths -path_delay min -scenes $fast -slack_max [expr {$::hold_target + $hold_spread}] \
                     -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
        set candidates {}
        # The path's pins run from the endpoint back to the launching clock pin.
        foreach pin [[$end path] pins] {
            if {[get_property $pin is_register_clock]} break
            if {[get_property $pin direction] ne "input"} continue
            if {[catch { sta::sta_to_db_pin $pin } iterm] || $iterm eq "NULL" || $iterm eq ""} continue
            lappend candidates [get_full_name $pin]
        }
        lappend pins [list [get_full_name [[$end vertex] pin]] [sta::time_sta_ui [$end slack]] $candidates]
    }
    # The fillers go first, and the global router follows the edits.
    remove_fillers
    global_route -start_incremental

    # One BUFx2 gives about 10 ps at FF, so an endpoint further under gets
    # up to four in series (R36: u_ahb.error_second_q at -24.6 ps kept
    # -15.9 ps with one).  They go in front of the input pin nearest the
    # endpoint on the hold path that keeps 35 ps of setup over the target
    # for each buffer.  In R38 a BUFx2 in front of an SRAM chip enable took
    # 31.8 ps at SS from the scan_en path into the same pin, while the hold
    # path came through the gate's other input.
    foreach entry $pins {
        lassign $entry key slack candidates
        set count [expr {min(4, max(1, int(ceil(($::hold_target + $hold_spread - $slack) / 10.0))))}]
        set place ""
        while {$count > 0 && $place eq ""} {
            foreach candidate $candidates {
                if {[get_property [sta::find_pin $candidate] slack_max] >= $::setup_target + 35.0 * $count} {
                    set place $candidate
                    break
                }
            }
            if {$place eq ""} { incr count -1 }
        }
        if {$place eq ""} {
            utl::warn FLW 979 [format "hold %.1f ps at %s left: no pin on its path with setup room" $slack $key]
            continue
        }
        set names {}
        for {set stage 0} {$stage < $count} {incr stage} {
            incr added
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list [sta::find_pin $place]] \
                -buffer_name hold_eco$added -net_name hold_eco_net$added
            lappend names hold_eco$added
        }
        utl::info FLW 978 [format "hold %.1f ps at %s: %s before %s" $slack $key [join $names {, }] $place]
    }
    utl::info FLW 977 "$added hold buffers added on the routed block"
    if {$added > 0} {
        utl::info FLW 981 "[legalize $cells] cells new, resized or moved by the ECO"
        route_changed "ECO hold_pad" $cells $nets $fill
    } else {
        global_route -end_incremental -allow_congestion
    }
}

################################################################################
# Threshold-voltage swaps
################################################################################

# The last misses of a routed block, judged on its extracted wires, are
# fixed by swapping cells for their twins of the other threshold voltage,
# which share every pin and wire (the repair rounds above, which resize and
# buffer, fail on this block).  A setup path under the release target at
# the slow corner has its LVT cells swapped to SLVT, worst endpoint first;
# the swaps of a path are taken back where they make the worst hold at the
# fast corner worse than it was and below its target.  A hold path under its
# target at the fast corner has its SLVT cells swapped back to LVT where the
# slow corner keeps 20 ps over the setup target through them.  A net over its slew limit has an LVT driver
# swapped to SLVT.  Clock gates are left alone, and tree buffers move only
# as the launch, capture and reference steps below allow.  The swaps are
# written out; the vt_apply step puts them in a fresh session.
if {$step eq "vt"} {
    set ::vt_slew_limit 320.0

    # Release targets, ps: setup 5% of the core period at the slow corner
    # and hold at the fast corner
    set ::setup_target 45.5
    set ::hold_target  5.0
    set slow [lindex [sta::scenes] 0]
    set fast [lindex [sta::scenes] end]
    set chosen {}
    proc twin {inst from to} {
        set name [[$inst getMaster] getName]
        if {![string match "*_ASAP7_75t_$from" $name]} { return "NULL" }
        return [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
    }
    proc swappable {inst} {
        if {[string match ICG* [[$inst getMaster] getName]]} { return 0 }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return 0 }
        }
        return 1
    }
    proc path_insts {end} {
        set found {}
        foreach pin [[$end path] pins] {
            if {[get_property $pin is_register_clock]} continue
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || $iterm eq ""} continue
            set inst [$iterm getInst]
            if {$inst ni $found} { lappend found $inst }
        }
        return $found
    }
    proc swap_all {insts from to} {
        set done {}
        foreach inst $insts {
            if {![swappable $inst]} continue
            set master [twin $inst $from $to]
            if {$master eq "NULL"} continue
            lappend done [list $inst [$inst getMaster]]
            $inst swapMaster $master
        }
        return $done
    }
    proc undo {done} {
        foreach entry $done { lassign $entry inst master; $inst swapMaster $master }
    }
    proc record {done} {
        foreach entry $done {
            lassign $entry inst
            dict set ::chosen [$inst getName] [[$inst getMaster] getName]
        }
    }

    # Tree buffers above a register's clock pin, up to its gate or root.
    proc tree_buffers {inst} {
        set found {}
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} { return {} }
        set net [$iterm getNet]
        while {$net ne "NULL"} {
            set driver ""
            foreach load [$net getITerms] {
                if {[$load isOutputSignal]} { set driver [$load getInst] }
            }
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
            lappend found $driver
            set net [[$driver findITerm A] getNet]
        }
        return $found
    }
    proc launch_buffers {end key} {
        set slow [lindex [sta::scenes] 0]
        set fast [lindex [sta::scenes] end]
        set launch ""
        foreach pin [[$end path] pins] {
            if {[get_property $pin is_register_clock]} { set launch [[sta::sta_to_db_pin $pin] getInst]; break }
        }
        set capture [[sta::sta_to_db_pin [[$end vertex] pin]] getInst]
        if {$launch eq ""} { return 0 }
        set shared [tree_buffers $capture]
        set endpoint [sta::find_pin $key]
        set kept 0
        foreach buffer [tree_buffers $launch] {
            if {$buffer in $shared} break
            set master [twin $buffer L SL]
            if {$master eq "NULL"} continue
            set old [$buffer getMaster]
            set slack_before [get_property $endpoint slack_max]
            set worst_before [sta::worst_slack -max -corner $slow]
            set hold_before [sta::worst_slack -min -corner $fast]
            $buffer swapMaster $master
            set slack_now [get_property $endpoint slack_max]
            set worst_now [sta::worst_slack -max -corner $slow]
            set hold_now [sta::worst_slack -min -corner $fast]
            if {$slack_now > $slack_before + 0.5 && $worst_now >= $worst_before - 0.05 &&
                ($hold_now >= $::hold_target || $hold_now >= $hold_before)} {
                record [list [list $buffer $old]]
                incr kept
            } else {
                $buffer swapMaster $old
            }
        }
        return $kept
    }

    # Every buffer of a clock's tree, from its source port down; none where
    # the tree has a clock gate.
    proc clock_tree_buffers {clock} {
        set block [ord::get_db_block]
        set found {}
        set todo {}
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm eq "NULL"} { return {} }
            lappend todo [$bterm getNet]
        }
        while {[llength $todo]} {
            set net [lindex $todo 0]
            set todo [lrange $todo 1 end]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match ICG* $master]} { return {} }
                if {![string match BUF* $master]} continue
                lappend found $inst
                lappend todo [[$inst findITerm Y] getNet]
            }
        }
        return $found
    }

    # A path from an input port counts from its budget's reference register.
    # Where that clock's tree has no gate, all of its LVT buffers go to SLVT
    # together, so that the reference and every register of the clock move
    # alike, kept only where the path's slack rises and the worst setup at
    # the slow corner and the worst hold at the fast corner get no worse.
    # On R38's block, fabric_clk's 34 tree buffers in SLVT took every
    # scan_en path 30 ps earlier (a scan enable from +44.3 to +74.1 ps) and
    # moved the worst fabric_clk hold at FF by +0.4 ps.
    proc reference_tree {end key} {
        set slow [lindex [sta::scenes] 0]
        set fast [lindex [sta::scenes] end]
        if {[sta::sta_to_db_pin [get_property $end startpoint]] ne "NULL"} { return 0 }
        set clock [get_property $end startpoint_clock]
        if {$clock eq "" || $clock eq "NULL"} { return 0 }
        set endpoint [sta::find_pin $key]
        set slack_before [get_property $endpoint slack_max]
        set worst_before [sta::worst_slack -max -corner $slow]
        set hold_before [sta::worst_slack -min -corner $fast]
        set done {}
        foreach buffer [clock_tree_buffers $clock] {
            set master [twin $buffer L SL]
            if {$master eq "NULL"} continue
            lappend done [list $buffer [$buffer getMaster]]
            $buffer swapMaster $master
        }
        if {![llength $done]} { return 0 }
        set slack_now [get_property $endpoint slack_max]
        set worst_now [sta::worst_slack -max -corner $slow]
        set hold_now [sta::worst_slack -min -corner $fast]
        if {$slack_now > $slack_before + 0.5 && $worst_now >= $worst_before - 0.05 &&
            ($hold_now >= $::hold_target || $hold_now >= $hold_before)} {
            record $done
            return [llength $done]
        }
        undo $done
        return 0
    }

    # The capture's own tree buffers, below the branch that it shares with
    # the launch, to SLVT one at a time from the leaf up, each kept only
    # where it raises the hold path's slack at the fast corner, lowers no
    # other hold slack there below the worst, and leaves setup at the slow
    # corner positive or no worse.
    proc capture_buffers {launch capture key} {
        set slow [lindex [sta::scenes] 0]
        set fast [lindex [sta::scenes] end]
        if {$launch eq ""} { return 0 }
        set shared [tree_buffers $launch]
        set endpoint [sta::find_pin $key]
        set kept 0
        foreach buffer [tree_buffers $capture] {
            if {$buffer in $shared} break
            set master [twin $buffer L SL]
            if {$master eq "NULL"} continue
            set old [$buffer getMaster]
            set slack_before [get_property $endpoint slack_min]
            set setup_before [sta::worst_slack -max -corner $slow]
            set hold_before [sta::worst_slack -min -corner $fast]
            $buffer swapMaster $master
            set slack_now [get_property $endpoint slack_min]
            set setup_now [sta::worst_slack -max -corner $slow]
            set hold_now [sta::worst_slack -min -corner $fast]
            if {$slack_now > $slack_before + 0.2 && $hold_now >= min($hold_before, $slack_now) - 0.05 &&
                ($setup_now >= $::setup_target || $setup_now >= $setup_before - 0.05)} {
                record [list [list $buffer $old]]
                incr kept
                # Enough once the path holds with 2 ps over the target: each
                # swap also moves the capture branch against its clock's mean.
                if {$slack_now >= $::hold_target + 2.0} break
            } else {
                $buffer swapMaster $old
            }
        }
        return $kept
    }

    # Setup at the slow corner.
    set hold_before [sta::worst_slack -min -corner $fast]
    set tried {}
    for {set pass 0} {$pass < 200} {incr pass} {
        set ends [find_timing_paths -path_delay max -scenes $slow -slack_max $::setup_target -group_path_count 50 -endpoint_path_count 1 -sort_by_slack]
        set end ""
        foreach candidate $ends {
            set key [get_full_name [[$candidate vertex] pin]]
            if {![dict exists $tried $key]} { set end $candidate; break }
        }
        if {$end eq ""} break
        dict set tried $key 1
        set slack [sta::time_sta_ui [$end slack]]
        set done [swap_all [path_insts $end] L SL]
        if {[llength $done] == 0} {
            # The data path is SLVT from end to end (R14: the kernel words
            # into the multiply, launched 137 ps after their capture at the
            # tree step).  The launch's own tree buffers, below the branch
            # that it shares with the capture, go to SLVT one at a time,
            # from the leaf up, each kept only where it raises the path's
            # slack, lowers no worse slack at the slow corner and leaves
            # hold at the fast corner no worse where it is negative.
            set kept [launch_buffers $end $key]
            if {$kept > 0} {
                utl::info FLW 995 [format "vt: setup %.1f ps at %s, %d launch tree buffers to SLVT, now %.1f ps" \
                                       $slack $key $kept [get_property [sta::find_pin $key] slack_max]]
                continue
            }
            set kept [reference_tree $end $key]
            if {$kept > 0} {
                utl::info FLW 995 [format "vt: setup %.1f ps at %s, %d tree buffers of its reference clock to SLVT, now %.1f ps" \
                                       $slack $key $kept [get_property [sta::find_pin $key] slack_max]]
                dict unset tried $key
                continue
            }
            utl::info FLW 994 [format "vt: setup %.1f ps at %s, no LVT cell on its path or launch branch" $slack $key]
            continue
        }
        set hold_now [sta::worst_slack -min -corner $fast]
        if {$hold_now < $::hold_target && $hold_now < $hold_before} {
            undo $done
            utl::info FLW 994 [format "vt: setup %.1f ps at %s, %d swaps taken back for hold (%.1f ps)" \
                                   $slack $key [llength $done] $hold_now]
            continue
        }
        record $done
        utl::info FLW 995 [format "vt: setup %.1f ps at %s, %d cells to SLVT, now %.1f ps" $slack $key \
                               [llength $done] [sta::worst_slack -max -corner $slow]]
        # The same endpoint may need its next path.
        dict unset tried $key
    }

    # Hold at the fast corner.
    set tried {}
    for {set pass 0} {$pass < 200} {incr pass} {
        set ends [find_timing_paths -path_delay min -scenes $fast -slack_max $::hold_target -group_path_count 50 -endpoint_path_count 1 -sort_by_slack]
        set end ""
        foreach candidate $ends {
            set key [get_full_name [[$candidate vertex] pin]]
            if {![dict exists $tried $key]} { set end $candidate; break }
        }
        if {$end eq ""} break
        dict set tried $key 1
        set slack [sta::time_sta_ui [$end slack]]
        # The path's ends are read before any timing query, which frees the
        # path (signal 6 in the timer otherwise).
        set on_path [path_insts $end]
        set launch ""
        foreach pin [[$end path] pins] {
            if {[get_property $pin is_register_clock]} { set launch [[sta::sta_to_db_pin $pin] getInst]; break }
        }
        set capture [[sta::sta_to_db_pin [[$end vertex] pin]] getInst]
        set insts {}
        foreach inst $on_path {
            set worst 1e9
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
                if {$pin eq ""} continue
                set worst [expr {min($worst, [get_property $pin slack_max])}]
            }
            if {$worst >= $::setup_target + 20.0} { lappend insts $inst }
        }
        set done [swap_all $insts SL L]
        if {[llength $done] == 0} {
            # No SLVT cell to slow down (R14: u_sequencer.out_desc[22] to
            # u_pot_out.tile_desc[0][22], -0.4 ps at FF): the capture's own
            # tree buffers go to SLVT instead, which clocks it earlier.
            set kept [capture_buffers $launch $capture $key]
            if {$kept > 0} {
                utl::info FLW 995 [format "vt: hold %.1f ps at %s, %d capture tree buffers to SLVT, now %.1f ps" \
                                       $slack $key $kept [get_property [sta::find_pin $key] slack_min]]
                continue
            }
            utl::info FLW 994 [format "vt: hold %.1f ps at %s, no SLVT cell with setup room on its path and no capture tree buffer" $slack $key]
            continue
        }
        record $done
        utl::info FLW 995 [format "vt: hold %.1f ps at %s, %d cells to LVT, now %.1f ps" $slack $key \
                               [llength $done] [sta::worst_slack -min -corner $fast]]
        dict unset tried $key
    }

    # Slew, against the cells' limit of 320 ps at the slow corner, on the
    # driver of each net with a pin over it (R14: scan_out_buffer_3/A).
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set driver ""
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
            set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {$pin eq ""} continue
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {$worst <= $::vt_slew_limit || $driver eq ""} continue
        set done [swap_all [list $driver] L SL]
        record $done
        utl::info FLW 995 [format "vt: slew %.1f ps on %s, %d drivers to SLVT" $worst [$net getName] [llength $done]]
    }

    set swaps [open $::env(RESULTS_DIR)/5_4_eco_vt.swaps w]
    dict for {name master} $chosen { puts $swaps [list $name $master] }
    close $swaps
    utl::info FLW 996 [format "vt: %d swaps chosen; setup %.1f ps at the slow corner, hold %.1f ps at the fast" \
                           [dict size $chosen] [sta::worst_slack -max -corner $slow] \
                           [sta::worst_slack -min -corner $fast]]
}

################################################################################
# Status for the next round
################################################################################

set status [open $::env(RESULTS_DIR)/5_4_eco.status w]
puts $status "clean [clean]"
puts $status "worst [tcl::mathfunc::min {*}[worst_slacks]]"
close $status
if {[clean]} {
    utl::info FLW 987 "ECO: no setup, hold, slew, capacitance or port-buffer miss left"
} else {
    utl::warn FLW 988 [format "ECO: misses left, worst setup %.1f ps, hold %.1f ps" {*}[worst_slacks]]
}
