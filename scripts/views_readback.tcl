################################################################################
# views_readback.tcl : the hand-off views read back as an integrator would
################################################################################

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set design montuno_gce

set failures 0
proc check {name ok detail} {
    global failures
    puts [format "%s  %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr failures }
}
proc fail_input {message} {
    puts "FAIL  input                  $message"
    puts "views_readback: FAIL"
    exit 1
}
proc readback_finish {part} {
    global failures
    if {$failures > 0} {
        puts "views_readback $part: FAIL ($failures checks failed)"
        exit 1
    }
    puts "views_readback $part: PASS"
    exit 0
}

foreach name {READBACK_PART READBACK_VIEWS READBACK_PLATFORM READBACK_OUT} {
    if {![info exists ::env($name)]} { fail_input "$name is not set" }
}
set part     $::env(READBACK_PART)
set views    $::env(READBACK_VIEWS)
set platform $::env(READBACK_PLATFORM)
set out      $::env(READBACK_OUT)
file mkdir $out

proc need {path} {
    if {![file isfile $path] || [file size $path] == 0} { fail_input "$path not found or empty" }
    return $path
}

################################################################################
# Netlist ports
################################################################################

# {name direction msb lsb} for each port of the netlist's module, and the
# count of instances of physical-only cells in it.
proc netlist_ports {path module} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    if {![regexp "\\mmodule\\s+$module\\M" $text]} { fail_input "$path has no module $module" }
    set ports {}
    foreach {match direction range msb lsb names} [regexp -all -inline -line \
            {^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^;]+);} $text] {
        foreach name [split [string map {, " "} $names]] {
            if {$name ne ""} { lappend ports [list $name $direction $msb $lsb] }
        }
    }
    set physical [regexp -all -line {^\s*(FILLER|TAPCELL|DECAP)\S*\s+\S+\s*\(} $text]
    set instances [regexp -all -line {^\s*[A-Za-z_][A-Za-z0-9_]*\s+\S+\s*\(\.} $text]
    return [list $ports $physical $instances]
}

# The ports' bit names, as the abstract and the model name them.
proc port_bits {ports} {
    set bits {}
    foreach port $ports {
        lassign $port name direction msb lsb
        if {$msb eq ""} { lappend bits $name; continue }
        set step [expr {$msb >= $lsb ? -1 : 1}]
        for {set bit $msb} {1} {incr bit $step} {
            lappend bits "$name\[$bit\]"
            if {$bit == $lsb} break
        }
    }
    return $bits
}

set netlist [need $views/$design.v]
lassign [netlist_ports $netlist $design] ports physical instances
set bits [port_bits $ports]

################################################################################
# lef : files, abstract
################################################################################

if {$part eq "lef"} {
    set corners [expr {[info exists ::env(READBACK_CORNERS)] ? $::env(READBACK_CORNERS) : {SS TT FF}}]
    set lef [expr {[info exists ::env(READBACK_LEF)] ? $::env(READBACK_LEF) : "$views/$design.lef"}]

    # Every view is there and not empty.
    set files [list $views/$design.gds $lef $netlist]
    foreach corner $corners {
        lappend files $views/${design}_func_$corner.sdc $views/${design}_shift_$corner.sdc $views/${design}_$corner.lib $views/${design}_$corner.spef $views/${design}_${corner}_clocks.tcl
    }
    set missing {}
    foreach path $files {
        if {![file isfile $path] || [file size $path] == 0} { lappend missing [file tail $path] }
    }
    check "views" [expr {[llength $missing] == 0}] \
        [expr {[llength $missing] ? "missing or empty: $missing" : "[llength $files] files (GDS, LEF, netlist, [llength $corners] corners of SDC of both modes, Liberty, SPEF and clock arrival)"}]
    if {[llength $missing]} { puts "views_readback: FAIL"; exit 1 }

    check "netlist" [expr {$physical == 0}] \
        "[llength $ports] ports ([llength $bits] bits), $instances instances, $physical fill, tap or decap cells"

    # What an integrator reads: the technology, the cells and the block.
    read_lef [need $platform/lef/asap7_tech_1x_201209.lef]
    foreach flavour {R L SL} { read_lef [need $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef] }
    read_lef $lef

    set db     [ord::get_db]
    set master [$db findMaster $design]
    if {$master eq "NULL"} { fail_input "$lef has no macro $design" }
    set dbu [[$db getTech] getDbUnitsPerMicron]
    proc um {value} { format %.3f [expr {$value / double($::dbu)}] }
    set width  [$master getWidth]
    set height [$master getHeight]
    check "macro" [expr {[$master getType] eq "BLOCK"}] \
        "$design [$master getType], [um $width] x [um $height] um"

    # The keep-out: the floorplan's size, at the northeast corner of the outline.
    set channel [open [need $project_dir/flow/regions.tcl] r]
    set regions [read $channel]
    close $channel
    if {![regexp {set region\(keepout\)\s+([0-9.]+)} $regions -> keepout_um]} { fail_input "no keep-out size in flow/regions.tcl" }
    set keepout [list [expr {$width - round($keepout_um * $dbu)}] [expr {$height - round($keepout_um * $dbu)}] $width $height]
    proc overlaps_keepout {box} {
        lassign $::keepout x0 y0 x1 y1
        expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}
    }

    # Pins against the netlist's ports
    set signal {}
    set supply {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} { lappend supply $mterm } else { lappend signal $mterm }
    }
    set names [lmap mterm $signal { $mterm getName }]
    set extra   [lmap name $names { if {$name in $bits} continue; set name }]
    set absent  [lmap name $bits { if {$name in $names} continue; set name }]
    check "pin count" [expr {[llength $names] == [llength $bits] && ![llength $extra] && ![llength $absent]}] \
        "[llength $names] signal pins and [llength $supply] supply pins in the LEF, [llength $bits] ports in the netlist[expr {[llength $extra] ? ", not in the netlist: [lrange $extra 0 4]" : ""}][expr {[llength $absent] ? ", not in the LEF: [lrange $absent 0 4]" : ""}]"

    # Signal pins on their edges and layers (interface specification,
    # section 2): tile on the west edge and pot on the east edge on M4, the
    # rest on the south edge on M3.
    set wrong {}
    set placed {}
    foreach mterm $signal {
        set name [$mterm getName]
        switch -glob -- $name {
            tile_*  { set edge west;  set layer M4 }
            pot_*   { set edge east;  set layer M4 }
            default { set edge south; set layer M3 }
        }
        set shapes 0
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                incr shapes
                set on [[$box getTechLayer] getName]
                switch $edge {
                    west  { set ok [expr {[$box xMin] == 0}] }
                    east  { set ok [expr {[$box xMax] == $width}] }
                    south { set ok [expr {[$box yMin] == 0}] }
                }
                if {!$ok || $on ne $layer || [overlaps_keepout $box]} { lappend wrong "$name $on ($edge)" }
                dict incr placed "$edge $on"
            }
        }
        if {$shapes == 0} { lappend wrong "$name has no shape" }
    }
    check "pin edges" [expr {[llength $wrong] == 0}] \
        "[join [lmap {key count} $placed { format "%d %s" $count $key }] {, }][expr {[llength $wrong] ? "; off: [lrange $wrong 0 5]" : ""}]"

    # Supply pins: the M7 strap ends on the north and south edges only.
    set wrong {}
    set counts {}
    foreach mterm $supply {
        set name [$mterm getName]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set on [[$box getTechLayer] getName]
                if {[$box yMin] == 0} { set edge south } elseif {[$box yMax] == $height} { set edge north } else { set edge none }
                if {$on ne "M7" || $edge eq "none" || [overlaps_keepout $box]} { lappend wrong "$name $on at [um [$box xMin]] [um [$box yMin]]" }
                dict incr counts "$name $edge"
            }
        }
    }
    set supply_names [lsort [lmap mterm $supply { $mterm getName }]]
    check "supply pins" [expr {$supply_names eq {VDD VSS} && [llength $wrong] == 0}] \
        "[join [lmap {key count} $counts { format "%d %s" $count $key }] {, }] M7 shapes[expr {[llength $wrong] ? "; wrong: [lrange $wrong 0 3]" : ""}]"

    # Obstructions: none in the keep-out, and the rest of the outline covered
    # on every routing layer, so that the chip routes only around the block.
    set intruding {}
    set area {}
    foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        if {[overlaps_keepout $box]} { lappend intruding "$layer [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]" }
        dict set area $layer [expr {([dict exists $area $layer] ? [dict get $area $layer] : 0.0) +
                                    double([$box getDX]) * [$box getDY]}]
    }
    lassign $keepout x0 y0 x1 y1
    check "keep-out open" [expr {[llength $intruding] == 0}] \
        [expr {[llength $intruding] ? "[llength $intruding] obstructions in the keep-out [um $x0] [um $y0] to [um $x1] [um $y1]: [lrange $intruding 0 2]" : "no obstruction on any of [dict size $area] layers in [um $x0] [um $y0] to [um $x1] [um $y1]"}]
    set open_area [expr {double($width) * $height - double($x1 - $x0) * ($y1 - $y0)}]
    set short {}
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        set covered [expr {[dict exists $area $layer] ? [dict get $area $layer] : 0.0}]
        if {$covered < $open_area * (1 - 1e-9)} { lappend short [format "%s %.1f%%" $layer [expr {100.0 * $covered / $open_area}]] }
    }
    check "obstructions" [expr {[llength $short] == 0}] \
        [expr {[llength $short] ? "outline outside the keep-out not covered: $short" : "M1 to M7 covered outside the keep-out ([dict size $area] layers: [dict keys $area])"}]

    readback_finish lef
}

################################################################################
# flat : the block itself, port by port
################################################################################

source [need $project_dir/scripts/port_slacks.tcl]

# The signal ports: every bit but the clocks' own.
set signal_bits [lmap bit $bits { if {$bit in {core_clk fabric_clk}} continue; set bit }]

if {$part eq "flat"} {
    foreach name {READBACK_ODB READBACK_CORNER} {
        if {![info exists ::env($name)]} { fail_input "$name is not set" }
    }
    set corner $::env(READBACK_CORNER)
    # 1212: the kit's timing groups on output ports; 1010: no common period
    # of the two clocks, once for every path search.
    suppress_message STA 1212
    suppress_message STA 1010
    foreach lib [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_${corner}_nldm_*.lib*]] { read_liberty $lib }
    read_liberty [need $platform/lib/NLDM/fakeram_256x128.lib]
    read_db [need $::env(READBACK_ODB)]
    set spef [need $views/${design}_$corner.spef]
    read_spef $spef
    set ::clock_tree_built 1
    source [need $views/func_model.sdc]
    read_spef $spef
    set_propagated_clock [all_clocks]
    set_clock_latency -source 0 [all_clocks]

    # Data inputs ideal, then driven by the sign-off's driving cell; the
    # parasitics are read again so that the drivers reach the nets.
    foreach drive {ideal driven} {
        if {$drive eq "driven"} {
            if {[catch { data_input_drivers [need $project_dir/constraints/func.sdc] } drivers]} { fail_input $drivers }
            foreach command $drivers { uplevel #0 $command }
            read_spef $spef
        }
        set table $out/flat_$corner[expr {$drive eq "driven" ? "_driven" : ""}].tsv
        set channel [open $table w]
        set rows [port_slacks $signal_bits]
        foreach row $rows { puts $channel [join $row \t] }
        close $channel
        set timed [lmap row $rows { if {[lindex $row 2] eq "" && [lindex $row 3] eq ""} continue; lindex $row 0 }]
        check "flat $drive" [expr {[llength $rows] == [llength $signal_bits] && [llength $timed] > 0}] \
            "[llength $rows] of [llength $signal_bits] signal ports in $table, [llength $timed] with a constrained path"
    }
    readback_finish "flat $corner"
}

################################################################################
# sdc : one mode's hand-off constraints at one corner
################################################################################

# The written SDC is read in a session that never sources the sign-off
# helper, and every port must keep the slack that the sign-off SDC gave it
# in the session that wrote the file.
if {$part eq "sdc"} {
    foreach name {READBACK_ODB READBACK_CORNER READBACK_MODE} {
        if {![info exists ::env($name)]} { fail_input "$name is not set" }
    }
    set corner $::env(READBACK_CORNER)
    set mode   $::env(READBACK_MODE)
    set sdc [expr {[info exists ::env(READBACK_SDC)] ? $::env(READBACK_SDC) : "$views/${design}_${mode}_$corner.sdc"}]
    set channel [open [need $sdc] r]
    set text [read $channel]
    close $channel
    set helper [regexp -all -line -inline {^\s*(source\M.*|.*\m(at_mean_arrival|mean_clock_arrival|clock_arrival)\M.*)$} $text]
    check "sdc $mode text" [expr {[llength $helper] == 0}] \
        [expr {[llength $helper] ? "needs a script or the helper: [string trim [lindex $helper 0]]" : "[file tail $sdc] sources nothing"}]

    suppress_message STA 1212
    suppress_message STA 1010
    foreach lib [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_${corner}_nldm_*.lib*]] { read_liberty $lib }
    read_liberty [need $platform/lib/NLDM/fakeram_256x128.lib]
    read_db [need $::env(READBACK_ODB)]
    set spef [need $views/${design}_$corner.spef]
    read_spef $spef
    if {[catch { source $sdc } message]} {
        check "sdc $mode read" 0 "[file tail $sdc]: $message"
        readback_finish "sdc $mode $corner"
    }
    read_spef $spef
    set loaded [expr {[llength [info commands at_mean_arrival]] || [namespace exists ::clock_arrival]}]
    check "sdc $mode read" [expr {!$loaded}] \
        [expr {$loaded ? "the sign-off helper is loaded in the session" : "[file tail $sdc] read without the sign-off helper"}]

    if {[catch { read_port_slacks [need $views/sdc_${mode}_${corner}_signoff.tsv] } signoff]} { fail_input $signoff }
    set handoff {}
    foreach row [port_slacks $signal_bits] { dict set handoff [lindex $row 0] [lrange $row 1 end] }
    set tolerance 0.05
    set differ {}
    set compared 0
    foreach port [lsort -unique [concat [dict keys $signoff] [dict keys $handoff]]] {
        if {![dict exists $signoff $port] || ![dict exists $handoff $port]} {
            lappend differ "$port ([expr {[dict exists $handoff $port] ? "not in the sign-off table" : "not timed"}])"
            continue
        }
        foreach expected [dict get $signoff $port] found [dict get $handoff $port] kind {direction setup hold} {
            if {$kind eq "direction" || ($expected eq "" && $found eq "")} {
                if {$expected ne $found} { lappend differ "$port $kind $found, $expected at sign-off" }
                continue
            }
            if {$expected eq "" || $found eq "" || abs($found - $expected) > $tolerance} {
                lappend differ "$port $kind [expr {$found eq "" ? "none" : $found}], [expr {$expected eq "" ? "none" : $expected}] at sign-off"
            } else {
                incr compared
            }
        }
    }
    check "sdc $mode slacks" [expr {[llength $differ] == 0 && $compared > 0}] \
        [format "%d port figures within %.2f ps of the sign-off SDC's%s" $compared $tolerance \
             [expr {[llength $differ] ? ", [llength $differ] differ: [lrange $differ 0 3]" : ""}]]
    readback_finish "sdc $mode $corner"
}

################################################################################
# lib : one corner's model
################################################################################

if {$part ne "lib"} { fail_input "READBACK_PART is '$part', not lef, flat, sdc or lib" }
if {![info exists ::env(READBACK_CORNER)]} { fail_input "READBACK_CORNER is not set" }
set corner $::env(READBACK_CORNER)
set sample_ports [expr {[info exists ::env(READBACK_PORTS)] ? $::env(READBACK_PORTS) :
                        {tile_data[22] pot_valid ahb_hwdata[0] ahb_hrdata[23]}}]

set library ${design}_$corner
read_liberty [need $views/$library.lib]
source [need $views/${design}_${corner}_clocks.tcl]
set buffers [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_INVBUF_{RVT,LVT,SLVT}_${corner}_nldm_*.lib*]
if {![llength $buffers]} { fail_input "no buffer Liberty of $corner in $platform/lib/NLDM" }
foreach lib [lsort $buffers] { read_liberty $lib }

set cell [get_lib_cells -quiet $library/$design]
if {$cell eq ""} { fail_input "$library.lib has no cell $design" }

# Signal pins against the netlist's ports; VDD and VSS are supply pins.
set names {}
foreach pin [get_lib_pins $library/$design/*] {
    if {![$pin is_bus] && ![$pin is_bundle]} { lappend names [get_name $pin] }
}
set extra  [lmap name $names { if {$name in $bits} continue; set name }]
set absent [lmap name $bits { if {$name in $names} continue; set name }]
check "pin count" [expr {[llength $names] == [llength $bits] && ![llength $extra] && ![llength $absent]}] \
    "[llength $names] signal pins in $library, [llength $bits] ports in the netlist[expr {[llength $extra] ? ", not in the netlist: [lrange $extra 0 4]" : ""}][expr {[llength $absent] ? ", not in the model: [lrange $absent 0 4]" : ""}]"

# Arcs by clock and role, and the insertion of each clock.
set roles {}
foreach arcs [$cell timing_arc_sets] {
    set from [$arcs from]
    set to   [$arcs to]
    set role [$arcs role]
    if {$from eq "NULL"} {
        dict lappend roles [$to name] $role
    } elseif {[$from name] in {core_clk fabric_clk}} {
        dict lappend roles [$from name] $role
    }
}
foreach clock {core_clk fabric_clk} {
    set found [expr {[dict exists $roles $clock] ? [dict get $roles $clock] : {}}]
    set counts {}
    foreach role $found { dict incr counts $role }
    set ok [expr {[dict exists $counts setup] && [dict exists $counts hold] && [dict exists $counts {Reg Clk to Q}] &&
                  [dict exists $counts {min clock tree path}] && [dict exists $counts {max clock tree path}]}]
    check "arcs $clock" $ok [join [lmap {role count} $counts { format "%d %s" $count $role }] {, }]
}

################################################################################
# lib : the block in a wrapper
################################################################################

# A wrapper netlist with the block's ports as its own.
set wrapper $out/${design}_wrapper_$corner.v
set channel [open $wrapper w]
puts $channel "// $design in a wrapper, for the read-back of $library.lib"
puts $channel "module ${design}_wrapper ([join [lmap port $ports { lindex $port 0 }] {, }]);"
foreach port $ports {
    lassign $port name direction msb lsb
    puts $channel [expr {$msb eq "" ? "  $direction $name;" : "  $direction \[$msb:$lsb\] $name;"}]
}
puts $channel "  $design u_block ([join [lmap port $ports { set name [lindex $port 0]; format ".%s(%s)" $name $name }] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design ${design}_wrapper

# The port budgets of constraints/func.sdc, read as the wrapper allows.  A
# budget counts from the clock's arrival at the register that the model's
# SDC took as reference, late for -max and early for -min, so that arrival is
# added to input delays and taken off output delays.  The inputs get no
# driving cell and the block no derate, as in the session that wrote the
# model (its arcs hold the block's derates); commands about cells inside the
# block find nothing here.
proc at_mean_arrival {clock} { return [list -clock $clock] }
foreach command {set_input_delay set_output_delay} {
    rename $command readback_$command
    proc $command {args} [format {
        set at [lsearch -exact $args -clock]
        set clock [lindex $args [expr {$at + 1}]]
        set delay [lindex $args end-1]
        set offset [expr {"-min" in $args ? $::reference_early($clock) : $::reference_late($clock)}]
        lset args end-1 [expr {$delay %s $offset}]
        readback_%s {*}$args
    } [expr {$command eq "set_input_delay" ? "+" : "-"}] $command]
}
set channel [open [need $project_dir/constraints/func.sdc] r]
set lines [split [read $channel] \n]
close $channel
set pending ""
set applied 0
set skipped {}
foreach line $lines {
    append pending $line \n
    if {![info complete $pending]} continue
    set command [string trim $pending]
    set pending ""
    if {$command eq "" || [string index $command 0] eq "#"} continue
    if {[regexp {^(source|set_driving_cell|set_timing_derate)\M} $command]} { lappend skipped [lindex $command 0]; continue }
    if {[catch { uplevel #0 $command } message]} {
        lappend skipped [lindex $command 0]
    } else {
        incr applied
    }
}
set_propagated_clock [all_clocks]
set counts {}
foreach command $skipped { dict incr counts $command }
puts "views_readback: func.sdc in the wrapper: $applied commands applied, [llength $skipped] left out ([join [lmap {command count} $counts { format "%d %s" $count $command }] {, }])"

# Sample paths of each interface, setup and hold, in ps.
set report $out/paths_$corner.txt
file delete $report
foreach port $sample_ports {
    set object [get_ports -quiet $port]
    if {$object eq ""} { check "path $port" 0 "no port $port in the wrapper"; continue }
    set direction [get_property $object direction]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set slacks {}
    foreach delay {max min} {
        set ends [find_timing_paths $side $object -path_delay $delay -group_path_count 1]
        if {[llength $ends] == 0} { lappend slacks "$delay none"; continue }
        set end [lindex $ends 0]
        lappend slacks [format "%s %.1f" [expr {$delay eq "max" ? "setup" : "hold"}] [sta::time_sta_ui [$end slack]]]
        report_checks $side $object -path_delay $delay -format full_clock_expanded -digits 2 >> $report
    }
    check "path $port" [expr {[lsearch -glob $slacks "* none"] < 0}] "$direction, slack [join $slacks {, }] ps"
}

# Worst slack over the wrapper, as a figure for the record.
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set worst_hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "views_readback: %s wrapper worst slack setup %.1f ps, hold %.1f ps (paths in %s)" \
          $corner $worst_setup $worst_hold $report]
report_checks -path_delay min_max -format end -group_path_count 5 >> $report

# Port by port against the block itself, with the data inputs ideal and
# then driven as the flat part drove them: the model's slack less the
# block's, so that a positive figure is optimism.  A port on one side only,
# or a figure that the block has and the model lacks, fails; a figure of the
# model alone is pessimism and counted.
set tolerance 2.0
set lines [open $out/model_vs_flat_$corner.tsv w]
foreach drive {ideal driven} {
    set table [need $out/flat_$corner[expr {$drive eq "driven" ? "_driven" : ""}].tsv]
    if {[catch { read_port_slacks $table } flat]} { fail_input $flat }
    if {$drive eq "driven"} {
        if {[catch { data_input_drivers $project_dir/constraints/func.sdc } drivers]} { fail_input $drivers }
        foreach command $drivers { uplevel #0 $command }
    }
    set model {}
    foreach row [port_slacks $signal_bits] { dict set model [lindex $row 0] [lrange $row 1 end] }
    set compared {}
    set unmatched {}
    set model_only 0
    foreach port $signal_bits {
        if {![dict exists $flat $port] || ![dict exists $model $port]} {
            lappend unmatched "$port ([expr {[dict exists $flat $port] ? "not in the model" : "not in $table"}])"
            continue
        }
        lassign [dict get $flat $port] direction flat_setup flat_hold
        lassign [dict get $model $port] model_direction model_setup model_hold
        if {$direction ne $model_direction} { lappend unmatched "$port ($direction, $model_direction in the model)"; continue }
        foreach {kind figure block} [list setup $model_setup $flat_setup hold $model_hold $flat_hold] {
            if {$block eq ""} {
                if {$figure ne ""} { incr model_only }
            } elseif {$figure eq ""} {
                lappend unmatched "$port ($kind in the block only)"
            } else {
                dict lappend compared "$direction $kind" [list [expr {$figure - $block}] $port $figure $block]
            }
        }
    }
    foreach port [dict keys $flat] { if {$port ni $signal_bits} { lappend unmatched "$port (not in the netlist)" } }
    check "ports $drive" [expr {[llength $unmatched] == 0}] \
        "[llength $signal_bits] signal ports, $model_only figures of the model alone[expr {[llength $unmatched] ? ", unmatched: [lrange $unmatched 0 5]" : ""}]"

    foreach key {{input setup} {input hold} {output setup} {output hold}} {
        if {![dict exists $compared $key]} { check "$key $drive" 0 "no port compared"; continue }
        set rows [lsort -real -index 0 [dict get $compared $key]]
        foreach item $rows { puts $lines [join [concat $key $drive [format %.2f [lindex $item 0]] [lrange $item 1 end]] \t] }
        lassign [lindex $rows 0] low low_port
        lassign [lindex $rows end] high high_port
        set optimistic [lmap item $rows { if {[lindex $item 0] <= $tolerance} continue; lindex $item 1 }]
        check "$key $drive" [expr {[llength $optimistic] == 0}] \
            [format "%3d ports, model less flat %+7.2f (%s) to %+7.2f ps (%s)%s" [llength $rows] $low $low_port $high $high_port \
                 [expr {[llength $optimistic] ? ", [llength $optimistic] optimistic by more than $tolerance ps" : ""}]]
        puts [format "views_readback: %s %-19s worst optimism %s, worst pessimism %s" $corner "$key $drive" \
                  [expr {$high > 0 ? [format "%.2f ps (%s)" $high $high_port] : "none"}] \
                  [expr {$low < 0 ? [format "%.2f ps (%s)" [expr {-$low}] $low_port] : "none"}]]
    }
}
close $lines

readback_finish "lib $corner"
