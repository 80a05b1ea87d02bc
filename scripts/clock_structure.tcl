################################################################################
# clock_structure.tcl : clock tree levels, buffers and gates
################################################################################

proc fail {message} {
    puts "clock_structure: FAIL  $message"
    exit 1
}

foreach name {STRUCTURE_ODB STRUCTURE_REPORT} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
if {![file exists $::env(STRUCTURE_ODB)]} { fail "$::env(STRUCTURE_ODB) not found" }
read_db $::env(STRUCTURE_ODB)
set block [ord::get_db_block]

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

################################################################################
# Walk from each clock port
################################################################################

# Depth counts every cell between the port and a sink: tree buffers, the
# tree builder's delay buffers, long-wire buffers and clock gates.
set channel [open $::env(STRUCTURE_REPORT) w]
foreach port {core_clk fabric_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "no net on $port" }
    set depths {}
    set gated 0
    set sizes {}
    set gates {}
    set delay_buffers 0
    set dummy_loads 0
    set pending [list [list [$bterm getNet] 0 0]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net depth gates_above
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            # The tree builder's dummy loads (clkload*) are inverters with
            # no output, which only add capacitance to balance a net.
            if {[string match clkload* [$inst getName]]} {
                incr dummy_loads
            } elseif {[string match BUF* $master] || [string match INV* $master]} {
                dict incr sizes [regsub {_ASAP7.*} $master ""]
                # delaybuf*: the flow's tree builder; clkbuf_pad_*: the
                # project's tree step, in front of early leaves.
                if {[string match delaybuf* [$inst getName]] || [string match clkbuf_pad_* [$inst getName]]} {
                    incr delay_buffers
                }
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend pending [list $output [expr {$depth + 1}] $gates_above] }
            } elseif {[string match ICG* $master] && $pin eq "CLK"} {
                dict incr gates [regsub {_ASAP7.*} $master ""]
                set output [[$inst findITerm GCLK] getNet]
                if {$output ne "NULL"} { lappend pending [list $output [expr {$depth + 1}] [expr {$gates_above + 1}]] }
            } elseif {$pin in {CLK clk}} {
                set kind [expr {[string match fakeram* $master] ? "sram" : "register"}]
                dict lappend depths $kind $depth
                if {$gates_above > 0 && $kind eq "register"} { incr gated }
            }
        }
    }
    if {![dict exists $depths register]} { fail "$port reaches no register" }
    foreach kind [dict keys $depths] {
        set values [dict get $depths $kind]
        set histogram {}
        foreach value [lsort -integer $values] { dict incr histogram $value }
        puts $channel [format "%-10s %-8s %5d sinks, cells on the path %d to %d: %s" $port $kind [llength $values] \
                           [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $histogram]
    }
    puts $channel [format "%-10s registers behind a clock gate: %d" $port $gated]
    puts $channel [format "%-10s buffers: %s, of them %d delay buffers; %d dummy loads" $port \
                       [lsort -stride 2 $sizes] $delay_buffers $dummy_loads]
    puts $channel [format "%-10s clock gates: %s" $port [lsort -stride 2 $gates]]
}
close $channel
puts "clock_structure: written $::env(STRUCTURE_REPORT)"
