################################################################################
# port_slacks.tcl : worst setup and hold slack at each port
################################################################################

# {port direction setup hold} in ps for each signal port named; a figure is
# empty where no constrained path starts or ends at the port.  A port can
# reach several path groups (a clock and a maximum delay), and
# find_timing_paths gives one path for each, so the worst of them is taken.
proc port_slacks {ports} {
    set found {}
    foreach port $ports {
        set object [get_ports -quiet $port]
        if {$object eq "" || [sta::is_clock [sta::get_port_pin $object]]} continue
        set direction [get_property $object direction]
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        set row [list $port $direction]
        foreach delay {max min} {
            set worst ""
            foreach end [find_timing_paths $side $object -path_delay $delay -group_path_count 1] {
                set slack [sta::time_sta_ui [$end slack]]
                if {$worst eq "" || $slack < $worst} { set worst $slack }
            }
            lappend row [expr {$worst eq "" ? "" : [format %.2f $worst]}]
        }
        lappend found $row
    }
    return $found
}

# The rows of a table written from port_slacks, as a dict port -> {direction
# setup hold}; an error names the first line that is not such a row.
proc read_port_slacks {path} {
    set channel [open $path r]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    set number {-?[0-9]+(\.[0-9]+)?}
    set rows {}
    set count 0
    foreach line $lines {
        incr count
        set fields [split $line \t]
        lassign $fields port direction setup hold
        if {[llength $fields] != 4 || $port eq "" || $direction ni {input output} ||
            ![regexp "^($number)?\$" $setup] || ![regexp "^($number)?\$" $hold] || [dict exists $rows $port]} {
            error "$path line $count is not a port's row: '$line'"
        }
        dict set rows $port [list $direction $setup $hold]
    }
    if {![dict size $rows]} { error "$path has no rows" }
    return $rows
}

# The SDC's set_driving_cell commands, for the data inputs only.  The
# model's clock pins are timed from their own arrival, so only the slew that
# a driver gives each data input is carried into the comparison.
proc data_input_drivers {path} {
    set channel [open $path r]
    set lines [split [read $channel] \n]
    close $channel
    set commands {}
    foreach line $lines {
        if {![regexp {^\s*set_driving_cell\M} $line]} continue
        if {![regsub {\[all_inputs\]} $line {[all_inputs -no_clocks]} line]} { error "$path: '$line' is not for \[all_inputs\]" }
        lappend commands [string trim $line]
    }
    if {![llength $commands]} { error "$path has no set_driving_cell" }
    return $commands
}
