################################################################################
# store_paths.tcl : SRAM clock pins and kernel-store paths at one corner
################################################################################

proc fail {message} {
    puts "store_paths: FAIL  $message"
    exit 1
}

foreach name {STORE_ODB STORE_SPEF STORE_CORNER STORE_PLATFORM STORE_REPORT} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set project_dir [file normalize [file join [file dirname [info script]] ..]]
set corner   $::env(STORE_CORNER)
set platform $::env(STORE_PLATFORM)
set report   $::env(STORE_REPORT)
foreach path [list $::env(STORE_ODB) $::env(STORE_SPEF) $platform/lib/NLDM/fakeram_256x128.lib] {
    if {![file exists $path]} { fail "$path not found" }
}

################################################################################
# Design
################################################################################

suppress_message STA 1212
suppress_message STA 1010
set libraries [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_${corner}_nldm_*.lib*]]
if {[llength $libraries] == 0} { fail "no $corner Liberty in $platform/lib/NLDM" }
foreach library $libraries { read_liberty $library }
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(STORE_ODB)
read_spef $::env(STORE_SPEF)
set ::clock_tree_built 1
read_sdc $project_dir/constraints/func.sdc
set_propagated_clock [all_clocks]

################################################################################
# SRAM clock pins
################################################################################

file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "Database  $::env(STORE_ODB)"
puts $channel "Corner    $corner, func.sdc, clocks propagated, parasitics from [file tail $::env(STORE_SPEF)]\n"
puts $channel [format "%-34s %10s %10s %10s" "SRAM clock pin" "Early ps" "Late ps" "Slew ps"]

set rams [lsort [lmap inst [get_cells -hierarchical *] {
    if {[get_property $inst ref_name] ne "fakeram_256x128"} continue
    get_full_name $inst
}]]
if {[llength $rams] != 10} { fail "[llength $rams] SRAM instances, not 10" }
foreach ram $rams {
    set pin [get_pins $ram/clk]
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} { fail "$ram/clk has no clock arrival" }
    puts $channel [format "%-34s %10.1f %10.1f %10.1f" $ram/clk $early $late [get_property $pin slew_max]]
}

################################################################################
# Kernel-store paths
################################################################################

puts $channel "\n[format "%-28s %-8s %-6s %10s  %s" "Store" "Side" "Check" "Slack ps" "Worst path"]"
set found 0
foreach store {u_kernel.u_store_int.u_ram u_kernel.u_store_top.u_ram} {
    foreach {side option} {into -to "out of" -from} {
        foreach {check delay} {setup max hold min} {
            set ends [find_timing_paths $option [get_cells $store] -path_delay $delay -group_path_count 1]
            if {[llength $ends] == 0} { fail "no $check path $side $store" }
            set end  [lindex $ends 0]
            set pins [[$end path] pins]
            set finish [get_full_name [[$end vertex] pin]]
            set start [get_full_name [lindex $pins 0]]
            if {$start eq $finish} { set start [get_full_name [lindex $pins end]] }
            foreach pin $pins {
                if {[get_property $pin is_register_clock]} { set start [get_full_name $pin]; break }
            }
            puts $channel [format "%-28s %-8s %-6s %10.1f  %s to %s" $store $side $check \
                               [sta::time_sta_ui [$end slack]] $start $finish]
            incr found
        }
    }
}
close $channel
puts "store_paths: $corner $found kernel-store paths and [llength $rams] SRAM clock pins in $report"
