################################################################################
# stream_tech.tcl : KLayout technology for the GDS stream-out
################################################################################
# Usage: tclsh flow/stream_tech.tcl PLATFORM_LYT STREAM_LYT

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh stream_tech.tcl PLATFORM_LYT STREAM_LYT"
    exit 2
}
lassign $argv source_path target_path

proc fail {message} {
    puts stderr "stream_tech: $message"
    exit 1
}

# Platform technology
if {![file readable $source_path]} { fail "cannot read $source_path" }
set channel [open $source_path r]
set lyt [read $channel]
close $channel

# Turn off placement blockages and regions: the DEF reader draws them on
# layers that the layer map does not name and numbers those itself, which put
# the keep-out on GDS layer 26/0.  Neither has a mask.
foreach option {produce-placement-blockages produce-regions} {
    set pattern "<$option>(true|false)</$option>"
    if {[regexp -all $pattern $lyt] != 1} { fail "no single <$option> in $source_path" }
    regsub $pattern $lyt "<$option>false</$option>" lyt
}

# Stream-out technology
file mkdir [file dirname $target_path]
set channel [open $target_path w]
puts -nonewline $channel $lyt
close $channel
puts "stream_tech: wrote $target_path without placement blockages and regions"
