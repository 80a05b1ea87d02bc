################################################################################
# router_markers.tcl : detailed router's markers on the finished wires
################################################################################

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set results     $project_dir/build/flow/base/results/asap7/montuno_gce/base

proc fail {message} {
    puts "router_markers: FAIL  $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

################################################################################
# Inputs
################################################################################

set odb [setting ROUTER_ODB $results/6_final.odb]
set out [setting ROUTER_DIR $project_dir/build/checks/router_markers]
if {![file exists $odb]} { fail "$odb not found" }
if {[auto_execok sha256sum] eq ""} { fail "no sha256sum on the PATH" }

set name       [file rootname [file tail $odb]]
set drc_report $out/${name}_drc.rpt
set report     $out/$name.txt
file mkdir $out
file delete -force $drc_report $report

set start  [clock seconds]
set digest [lindex [exec sha256sum $odb] 0]
if {[catch {read_db $odb} message]} { fail "$odb not readable ($message)" }
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

################################################################################
# Guides
################################################################################

# The router reroutes only the nets that carry a guide and checks every wire
# in each iteration, so its first iteration over a database with the guides
# cleared marks the wires as they were written.  It stops (DRT-0626) when no
# net has a guide at all, so the shortest two-pin signal net keeps one, built
# from its pins' gcells, and is rerouted in memory.  Nothing is written back.
# drt::check_drc runs faster but judges the same wires otherwise (125 markers
# on releases 1.0 and 1.0.1 alike, none of them the router's), so the router
# itself is run.
set anchor ""
set anchor_size 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} continue
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0 || [$net getWire] eq "NULL"} continue
    set boxes [lmap iterm [$net getITerms] { $iterm getBBox }]
    set x_low  [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
    set y_low  [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
    set x_high [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
    set y_high [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
    set size [expr {$x_high - $x_low + $y_high - $y_low}]
    if {$anchor eq "" || $size < $anchor_size} {
        set anchor $net
        set anchor_size $size
        set anchor_box [list $x_low $y_low $x_high $y_high]
    }
}
if {$anchor eq ""} { fail "no routed two-pin signal net in $odb to carry the router's guide" }

set cleared 0
foreach net [$block getNets] {
    if {[llength [$net getGuides]]} { $net clearGuides; incr cleared }
}

# One gcell of margin around the pins, on the three lowest routing layers
set grid    [$block getGCellGrid]
set grid_x  [$grid getGridX]
set grid_y  [$grid getGridY]
proc grid_below {lines value} {
    set found [lindex $lines 0]
    foreach line $lines { if {$line <= $value} { set found $line } }
    return $found
}
proc grid_above {lines value} {
    foreach line $lines { if {$line >= $value} { return $line } }
    return [lindex $lines end]
}
lassign $anchor_box x_low y_low x_high y_high
set step [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set guide [odb::Rect x [grid_below $grid_x [expr {$x_low - $step}]] [grid_below $grid_y [expr {$y_low - $step}]] \
               [grid_above $grid_x [expr {$x_high + $step + 1}]] [grid_above $grid_y [expr {$y_high + $step + 1}]]]
foreach layer_name {M1 M2 M3} {
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} { fail "no layer $layer_name in the technology" }
    odb::dbGuide_create $anchor $layer $layer $guide 0
}

################################################################################
# Router run
################################################################################

# Pin access runs afresh.  With the access points stored with the finished
# route (-no_pin_access), a cell swapped after the last pin access (the ECO
# stage's threshold swaps) keeps its old master's access points: the router
# stopped at the first of them with DRT-1231 on release 1.0.1, and with
# signal 6 in FlexDRWorker::initNet_term, which no catch survives, on R18.
set route_args [list -droute_end_iter 0 -output_drc $drc_report -verbose 1]
set pin_access "pin access run afresh"
if {[catch {detailed_route {*}$route_args} message]} { fail "detailed_route stopped ($message)" }
set router_count [detailed_route_num_drvs]
set seconds [expr {[clock seconds] - $start}]

if {[lindex [exec sha256sum $odb] 0] ne $digest} { fail "$odb changed during the run" }

################################################################################
# Markers
################################################################################

# Each marker is three lines: its type, its sources and its box and layer.
if {![file exists $drc_report]} { fail "router wrote no $drc_report (it counted $router_count markers)" }
set markers {}
set channel [open $drc_report r]
set line_number 0
while {[gets $channel line] >= 0} {
    incr line_number
    if {[regexp {^violation type: (.+)$} $line -> type]} {
        set sources ""
    } elseif {[regexp {^\s+srcs:\s*(.*)$} $line -> sources]} {
        continue
    } elseif {[regexp {^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $line \
                   -> x0 y0 x1 y1 layer_name]} {
        if {![info exists type]} { fail "$drc_report line $line_number: box before a type" }
        lappend markers [list [string trim $type] $layer_name [list $x0 $y0 $x1 $y1] $sources]
        unset type
    } elseif {[string trim $line] ne ""} {
        fail "$drc_report line $line_number not parsed: $line"
    }
}
close $channel
if {[llength $markers] != $router_count} {
    fail "$drc_report lists [llength $markers] markers, the router counted $router_count"
}

# Non-default rule of a source net on the marker's layer
proc net_rule {net layer} {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} { return "" }
    set layer_rule [expr {$layer eq "NULL" ? "NULL" : [$rule getLayerRule $layer]}]
    if {$layer_rule eq "NULL"} { return [list [$rule getName] - -] }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [$rule getName] [format %.3f [expr {[$layer_rule getWidth] / double($dbu)}]] \
                [format %.3f [expr {[$layer_rule getSpacing] / double($dbu)}]]]
}

set by_type    [dict create]
set ruled_type [dict create]
set by_rule    [dict create]
set ruled_nets [dict create]
set with_rule  0
set on_anchor  0
set lines      {}
foreach marker $markers {
    lassign $marker type layer_name box sources
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} { fail "marker on unknown layer $layer_name" }
    set named {}
    set ruled 0
    foreach source [split [string trim $sources]] {
        if {$source eq ""} continue
        if {![regexp {^net:(.+)$} $source -> net_name]} { lappend named $source; continue }
        set net [$block findNet $net_name]
        if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $net_name]] }
        if {$net eq "NULL"} { fail "marker source $source is no net of $odb" }
        if {$net eq $anchor} { incr on_anchor }
        set rule [net_rule $net $layer]
        if {$rule eq ""} {
            lappend named "$net_name (default rule)"
        } else {
            lassign $rule rule_name width spacing
            lappend named "$net_name ($rule_name, width $width um, spacing $spacing um on $layer_name)"
            dict incr by_rule [list $rule_name $layer_name $width $spacing]
            dict set ruled_nets $net_name 1
            set ruled 1
        }
    }
    dict incr by_type [list $type $layer_name]
    if {$ruled} {
        incr with_rule
        dict incr ruled_type [list $type $layer_name]
    }
    lappend lines [format "%-24s %-4s (%s, %s) - (%s, %s)  %s" $type $layer_name {*}$box [join $named {, }]]
}

################################################################################
# Report
################################################################################

set channel [open $report w]
puts $channel "Database    $odb, unchanged by the run (sha256)"
puts $channel "Router      detailed_route -droute_end_iter 0, one iteration over the stored wires, $pin_access"
puts $channel "Guides      cleared on $cleared nets, one kept on [$anchor getName], which is rerouted in memory"
puts $channel "Markers     $router_count, $with_rule with a net under a non-default rule ([dict size $ruled_nets] such nets),\
            $on_anchor naming [$anchor getName]"
puts $channel "Run         $seconds s, router report $drc_report\n"

puts $channel [format "%-24s %-6s %8s %10s" Type Layer Markers "With rule"]
set summary {}
foreach key [lsort [dict keys $by_type]] {
    lassign $key type layer_name
    set count [dict get $by_type $key]
    set ruled [expr {[dict exists $ruled_type $key] ? [dict get $ruled_type $key] : 0}]
    puts $channel [format "%-24s %-6s %8d %10d" $type $layer_name $count $ruled]
    lappend summary "$type on $layer_name $count"
}
puts $channel ""

puts $channel [format "%-28s %-6s %10s %12s %8s" "Non-default rule" Layer "Width um" "Spacing um" Markers]
foreach key [lsort [dict keys $by_rule]] {
    lassign $key rule_name layer_name width spacing
    puts $channel [format "%-28s %-6s %10s %12s %8d" $rule_name $layer_name $width $spacing [dict get $by_rule $key]]
}
puts $channel ""

puts $channel "Markers, box in um, sources with their rule"
foreach line $lines { puts $channel $line }
close $channel

set context "[file tail $odb], $pin_access, anchor [$anchor getName], report $report, $seconds s"
if {$router_count > 0} {
    fail "$router_count router markers, $with_rule with a net under a non-default rule: [join $summary {, }] ($context)"
}
puts "router_markers: PASS  no router marker ($context)"
