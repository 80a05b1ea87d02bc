################################################################################
# scan_stitch.tcl : scan chains by location after global placement
################################################################################

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Chains 0 to 7 on core_clk and chain 8 on fabric_clk, as the SDC times them
set chain_ports {core_clk {0 1 2 3 4 5 6 7} fabric_clk {8}}
set band_height [expr {round(10.0 * $dbu)}]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

proc inputs_of {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    return $inputs
}

# Follows a clock pin back through buffers, inverters and clock gates to its port.
proc clock_port {net} {
    global clock_of_net
    set start $net
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[info exists clock_of_net($net)]} { return [set clock_of_net($start) $clock_of_net($net)] }
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} { return [set clock_of_net($start) [[lindex $bterms 0] getName]] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set inputs [inputs_of $inst]
        if {[llength $inputs] != 1} break
        set net [[lindex $inputs 0] getNet]
    }
    utl::error FLW 960 "clock of net [$start getName] does not trace back to a port"
}

# The net a chain starts from, after any port buffer.
proc chain_head {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $port]
        $bterm connect $net
    }
    set loads [loads_of $net]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set buffer [[lindex $loads 0] getInst]
        return [[$buffer findITerm Y] getNet]
    }
    if {[llength $loads] > 0} { return $net }
    # An input that nothing read had no buffer from the flow's port
    # buffering, which ran before the chains existed (R11: scan_in[6] and
    # scan_in[7] reached their first flip-flops directly): it gets one here.
    set block [ord::get_db_block]
    set index [regsub -all {[^0-9]} $port ""]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_in_buffer_$index"]
    set chain_net [odb::dbNet_create $block "scan_in_net_$index"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $chain_net
    place_at_pin $buffer $bterm
    return $chain_net
}

# Places a new cell at a port's pin, inside the core, for legalization.
proc place_at_pin {inst bterm} {
    set block [ord::get_db_block]
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set master [$inst getMaster]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Drives a scan output port from net, and removes the tie cell it replaces.
proc chain_tail {port net} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set old [$bterm getNet]
    set driver [expr {$old eq "NULL" ? "NULL" : [driver_of $old]}]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        set old [$input getNet]
        $input connect $net
    } else {
        # A port that was tied had no buffer from the flow's port buffering,
        # which ran before the chains existed: it gets one here, at the pin,
        # so that the chain's last flip-flop does not drive the port's load.
        if {$old ne "NULL"} { $bterm disconnect }
        set block [ord::get_db_block]
        set index [regsub -all {[^0-9]} $port ""]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$index"]
        set port_net [odb::dbNet_create $block "scan_out_net_$index"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
        $bterm connect $port_net
        place_at_pin $buffer $bterm
    }
    if {$old ne "NULL" && [llength [loads_of $old]] == 0 && [llength [$old getBTerms]] == 0} {
        set tie [driver_of $old]
        if {$tie ne "NULL" && [string match TIE* [[[$tie getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$tie getInst]
        }
        odb::dbNet_destroy $old
    }
}

################################################################################
# Scan flip-flops by clock
################################################################################

# Spare flip-flops stay out of the chains.
array set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $chain_ports $clock]} {
        utl::error FLW 961 "[$inst getName] is clocked from $clock, which has no scan chain"
    }
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    set sweep [expr {$band % 2 ? -$x : $x}]
    lappend flops($clock) [list $band $sweep $inst]
}

################################################################################
# Stitch
################################################################################

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
dict for {clock ports} $chain_ports {
    if {![info exists flops($clock)]} { utl::error FLW 962 "no scan flip-flops on $clock" }
    set ordered [lmap entry [lsort -integer -index 0 \
                     [lsort -integer -index 1 $flops($clock)]] { lindex $entry 2 }]
    set count [llength $ordered]
    set chains [llength $ports]

    for {set chain 0} {$chain < $chains} {incr chain} {
        set port_index [lindex $ports $chain]
        set members [lrange $ordered [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]

        # A chain must not end on a synchronizer's first stage.
        set last [expr {[llength $members] - 1}]
        for {set index $last} {$index >= 0} {incr index -1} {
            if {![string match *stage1_q* [[lindex $members $index] getName]]} break
        }
        if {$index < 0} { utl::error FLW 963 "chain $port_index holds only synchronizer first stages" }
        set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]

        set previous [chain_head "scan_in\[$port_index\]"]
        foreach inst $members {
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_net_[$inst getId]"]
                $output connect $previous
            }
        }
        chain_tail "scan_out\[$port_index\]" $previous

        puts $report [format "%d %-10s %6d %s %s" $port_index $clock [llength $members] \
                          [[lindex $members 0] getName] [[lindex $members end] getName]]
        utl::info FLW 964 "Scan chain $port_index on $clock: [llength $members] flip-flops"
    }
}
close $report
