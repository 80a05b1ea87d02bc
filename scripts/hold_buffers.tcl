################################################################################
# hold_buffers.tcl : hold buffers counted by the pins they feed
################################################################################

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set results     $project_dir/build/flow/base/results/asap7/montuno_gce/base

proc fail {message} {
    puts "hold_buffers: FAIL  $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set odb    [setting HOLD_BUFFERS_ODB $results/6_final.odb]
set report [setting HOLD_BUFFERS_REPORT $project_dir/build/checks/hold_buffers/[file rootname [file tail $odb]].txt]

# Release target for the whole block, every load class together
set total_limit 1600
# Repair names its buffers hold<N>; the tree stage pads input port paths
# and SRAM inputs with buffers named hold_port<N> and hold_sram<N>, and the
# ECO stage its last hold paths with hold_eco<N>, which count as well.
set hold_name {^hold(_port|_sram|_eco)?[0-9]+$}

if {![file exists $odb]} { fail "$odb not found" }
if {[catch {read_db $odb} message]} { fail "$odb not readable ($message)" }
set block [ord::get_db_block]

################################################################################
# Loads of each hold buffer
################################################################################

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# Classes of the pins that a hold buffer reaches through further buffers
proc load_classes {inst} {
    set classes {}
    set front [list $inst]
    set seen [dict create [$inst getName] 1]
    while {[llength $front] > 0} {
        set front [lassign $front driver]
        set net [output_net $driver]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] > 0} { lappend classes port }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load   [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[is_buffer $load]} {
                if {![dict exists $seen [$load getName]]} {
                    dict set seen [$load getName] 1
                    lappend front $load
                }
            } elseif {$master eq "fakeram_256x128"} {
                lappend classes sram
            } elseif {[[$iterm getMTerm] getName] eq "SI"} {
                lappend classes scan
            } else {
                lappend classes functional
            }
        }
    }
    return [lsort -unique $classes]
}

set total   0
set kinds   [dict create]
set strings 0
set loose   {}
set longest 0
set longest_end "-"
foreach inst [$block getInsts] {
    if {![regexp $::hold_name [$inst getName]]} continue
    incr total
    if {![is_buffer $inst]} {
        lappend loose "[$inst getName] is a [[$inst getMaster] getName]"
        continue
    }
    set classes [load_classes $inst]
    if {[llength $classes] == 0} {
        lappend loose "[$inst getName] feeds no pin"
        continue
    }
    dict incr kinds [join $classes +]

    # A hold buffer driven by another one is part of a longer string.
    set input [$inst findITerm A]
    set driver NULL
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        foreach iterm [[$input getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
    }
    if {$driver ne "NULL" && [regexp $::hold_name [$driver getName]]} { incr strings; continue }

    # From the head of each string, follow the only load while it is another hold buffer.
    set length 1
    set tail $inst
    while {1} {
        set loads {}
        set net [output_net $tail]
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} { lappend loads $iterm }
            }
        }
        if {[llength $loads] != 1 || ![regexp $::hold_name [[[lindex $loads 0] getInst] getName]]} break
        set tail [[lindex $loads 0] getInst]
        incr length
    }
    if {$length > $longest} {
        set longest $length
        set longest_end [expr {[llength $loads] == 1 ? "[[[lindex $loads 0] getInst] getName]/[[[lindex $loads 0] getMTerm] getName]" : "[llength $loads] loads"}]
    }
}

################################################################################
# Report
################################################################################

# Repair names its buffers hold<N>, so none found means the naming changed
# and every count would read zero.
if {$total == 0} { fail "no instance named hold<N> in $odb" }

set order {scan functional functional+scan sram functional+sram port}
foreach kind [lsort [dict keys $kinds]] {
    if {$kind ni $order} { lappend order $kind }
}

file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "Database  $odb"
puts $channel "Loads     pins reached through buffers: SRAM inputs (fakeram_256x128), scan inputs (SI),"
puts $channel "          functional inputs, ports\n"
puts $channel [format "%-22s %7s %7s" Kind Buffers Share]
set listed 0
set figures {}
foreach kind $order {
    set count [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
    incr listed $count
    puts $channel [format "%-22s %7d %6.1f%%" $kind $count [expr {100.0 * $count / $total}]]
    if {$count > 0} { lappend figures "$kind $count" }
}
puts $channel [format "%-22s %7d" total $total]
puts $channel [format "%-22s %7d" "limit of the total" $total_limit]
puts $channel [format "%-22s %7d" "driven by a hold<N>" $strings]
puts $channel "Longest string of hold buffers: $longest, ending at $longest_end"
foreach entry $loose { puts $channel "not counted: $entry" }
close $channel

if {[llength $loose] > 0} {
    fail "[llength $loose] of $total hold buffers not counted, first: [lindex $loose 0] (report $report)"
}
if {$listed != $total} { fail "$listed of $total hold buffers classed (report $report)" }
set figure "[join $figures {, }]; $strings driven by another, longest string $longest to $longest_end (report $report)"
if {$total > $total_limit} {
    fail "$total hold buffers in [file tail $odb], over the limit of $total_limit: $figure"
}
puts "hold_buffers: PASS  $total hold buffers in [file tail $odb] (limit $total_limit): $figure"
