################################################################################
# handoff_sdc.tcl : self-contained SDC of one mode and corner
################################################################################

foreach name {HANDOFF_ODB HANDOFF_PLATFORM HANDOFF_DIR HANDOFF_CORNER HANDOFF_MODE} {
    if {![info exists ::env($name)]} { puts stderr "handoff_sdc: $name is not set"; exit 1 }
}
set project_dir [file normalize [file join [file dirname [info script]] ..]]
set corner   $::env(HANDOFF_CORNER)
set mode     $::env(HANDOFF_MODE)
set platform $::env(HANDOFF_PLATFORM)
set out      $::env(HANDOFF_DIR)
if {$corner ni {SS TT FF}} { puts stderr "handoff_sdc: unknown corner $corner"; exit 1 }
if {$mode ni {func shift}} { puts stderr "handoff_sdc: unknown mode $mode"; exit 1 }
set source_sdc $project_dir/constraints/$mode.sdc
set spef $out/montuno_gce_$corner.spef
foreach path [list $::env(HANDOFF_ODB) $source_sdc $spef $project_dir/scripts/port_slacks.tcl] {
    if {![file isfile $path]} { puts stderr "handoff_sdc: $path not found"; exit 1 }
}

################################################################################
# Block as sign-off reads it
################################################################################

suppress_message STA 1212
suppress_message STA 1010
foreach lib [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_${corner}_nldm_*.lib*]] { read_liberty $lib }
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(HANDOFF_ODB)
read_spef $spef
set ::clock_tree_built 1
source $source_sdc
read_spef $spef

################################################################################
# Reference arrivals
################################################################################

# The timer takes the reference register's late arrival for -max delays and
# its early one for -min delays.
sta::worst_slack_cmd max
sta::worst_slack_cmd min
foreach key [array names ::clock_arrival::chosen] {
    lassign [split $key ,] clock
    set pin $::clock_arrival::chosen($key)
    set vertex [lindex [$pin vertices] 0]
    set reference($clock) [sta::get_full_name $pin]
    foreach side {min max} {
        dict for {path time} [::clock_arrival::edges $vertex rise $side] {
            if {[lindex $path 0] eq $clock && [lindex $path 2] eq "rise"} {
                set arrival($clock,$side) [expr {$time * 1e12}]
            }
        }
    }
    foreach side {min max} {
        if {![info exists arrival($clock,$side)]} { utl::error FLW 1101 "no $side arrival of $clock at $reference($clock)" }
    }
}

################################################################################
# Rewrite
################################################################################

# Every budget against at_mean_arrival becomes a plain delay from the clock
# port: the arrival is added to input delays and taken off output delays.
set channel [open $source_sdc r]
set lines [split [read $channel] \n]
close $channel

set target $out/montuno_gce_${mode}_$corner.sdc
set channel [open $target w]
puts $channel [string repeat # 80]
puts $channel "# montuno_gce_${mode}_$corner.sdc : $mode mode at $corner, budgets as numbers"
puts $channel [string repeat # 80]
puts $channel ""
puts $channel "# Written by flow/handoff_sdc.tcl from constraints/$mode.sdc and the routed"
puts $channel "# block's extraction at $corner.  Port delays count from the clock ports with"
puts $channel "# propagated clocks, each budget moved by its reference register's arrival."

# The source's own banner gives way to the one above.
while {[llength $lines] && [string trim [lindex $lines 0]] ne ""} { set lines [lrange $lines 1 end] }

set reference_names {}
set pending ""
set rewritten 0
foreach line $lines {
    append pending $line \n
    if {![info complete $pending]} continue
    set command [string trimright $pending \n]
    set pending ""
    set text [string trim $command]

    if {[regexp {^source\s+\S*/signoff/sdc\.tcl$} $text]} continue
    if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $text -> name clock]} {
        if {![info exists reference($clock)]} { utl::error FLW 1102 "no reference register of $clock" }
        dict set reference_names $name $clock
        puts $channel [format "# %s budgets count from %s, %.2f to %.2f ps at %s" \
                           $clock $reference($clock) $arrival($clock,min) $arrival($clock,max) $corner]
        continue
    }
    if {[regexp {^\S+\s+\{\*\}\$(\w+)\s} $text -> name]} {
        if {![dict exists $reference_names $name]} { utl::error FLW 1103 "'$text': \$$name is no clock reference" }
        set clock [dict get $reference_names $name]
        set words [regexp -all -inline {\S+} $text]
        set verb [lindex $words 0]
        set side [lindex $words 2]
        if {$verb ni {set_input_delay set_output_delay} || $side ni {-max -min} ||
            ![string is double -strict [lindex $words 3]]} {
            utl::error FLW 1104 "'$text' is not a budget that this script can rewrite"
        }
        set shift $arrival($clock,[expr {$side eq "-max" ? "max" : "min"}])
        set delay [expr {[lindex $words 3] + ($verb eq "set_input_delay" ? $shift : -$shift)}]
        puts $channel [join [concat $verb -clock $clock $side [format %.2f $delay] [lrange $words 4 end]]]
        incr rewritten
        continue
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival|clock_tree_built|/signoff/} $text]} {
        utl::error FLW 1105 "'$text' needs the sign-off helper"
    }
    puts $channel $command
}
if {[string trim $pending] ne ""} { utl::error FLW 1106 "$source_sdc ends inside a command" }

puts $channel ""
puts $channel "set_propagated_clock \[all_clocks\]"
close $channel
if {$rewritten == 0} { utl::error FLW 1107 "no budget rewritten in $source_sdc" }

################################################################################
# Port slacks under the sign-off SDC
################################################################################

# The read-back in views-check sources the written file alone and must find
# the same slack at every port.
source $project_dir/scripts/port_slacks.tcl
set signal_ports [lmap bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND CLOCK}} continue
    set name [$bterm getName]
    if {$name in {core_clk fabric_clk}} continue
    set name
}]
set channel [open $out/sdc_${mode}_${corner}_signoff.tsv w]
foreach row [port_slacks $signal_ports] { puts $channel [join $row \t] }
close $channel
utl::info FLW 1108 [format "Hand-off SDC %s %s: %d budgets written as numbers in %s" $mode $corner $rewritten [file tail $target]]
