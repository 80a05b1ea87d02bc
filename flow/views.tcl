################################################################################
# views.tcl : hand-off views of the routed block, one corner
################################################################################

foreach name {VIEWS_ODB VIEWS_PLATFORM VIEWS_DIR VIEWS_CORNER} {
    if {![info exists ::env($name)]} { puts stderr "views: $name is not set"; exit 1 }
}
set project_dir [file normalize [file join [file dirname [info script]] ..]]
set corner   $::env(VIEWS_CORNER)
set platform $::env(VIEWS_PLATFORM)
set out      $::env(VIEWS_DIR)

# One corner per session, because with several corners loaded the fast
# model takes the slow corner's clock-to-output.
if {$corner ni {SS TT FF}} { puts stderr "views: unknown corner $corner (SS, TT or FF)"; exit 1 }
foreach path [list $::env(VIEWS_ODB) $platform/rcx_patterns.rules $platform/lib/NLDM/fakeram_256x128.lib \
                  $project_dir/constraints/func.sdc \
                  $project_dir/scripts/port_slacks.tcl $project_dir/scripts/views_readback.tcl] {
    if {![file exists $path]} { puts stderr "views: $path not found"; exit 1 }
}
if {[auto_execok sta] eq ""} { puts stderr "views: no sta on the PATH, which times the model"; exit 1 }

################################################################################
# Design
################################################################################

# The same cell views as sign-off: every threshold flavour of the corner.
set libs [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_${corner}_nldm_*.lib*]]
if {[llength $libs] == 0} { puts stderr "views: no Liberty for $corner"; exit 1 }
suppress_message STA 1212
foreach lib $libs { read_liberty $lib }
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

################################################################################
# Parasitics
################################################################################

# Extracted in this session from the routed database with the platform's
# rules, as sign-off extracts them.  ASAP7 has one rules set, so the three
# corners' SPEF files differ only in their date.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $out/montuno_gce_$corner.spef
write_spef $spef
read_spef $spef

################################################################################
# Constraints for the model
################################################################################

# write_timing_model counts an input's driving cell (the clock ports' too)
# into every arc, so the model is written from a copy of the SDC without
# set_driving_cell.
set channel [open $project_dir/constraints/func.sdc r]
set lines [split [read $channel] \n]
close $channel
set model_sdc $out/func_model.sdc
set channel [open $model_sdc w]
puts $channel "# constraints/func.sdc without set_driving_cell, for write_timing_model"
foreach line $lines {
    if {![regexp {^\s*set_driving_cell\M} $line]} { puts $channel $line }
}
close $channel

set ::clock_tree_built 1
source $model_sdc
# Once the SDC has asked for an arrival, the timer keeps each net's reduced
# model, which set_load does not reach until the parasitics are read again.
read_spef $spef

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

################################################################################
# Clock arrival
################################################################################

# The port budgets count from the mean arrival at the block's registers; the
# SDC ties them to the register nearest the mean, and the timer then takes
# that register's late arrival for -max delays and its early one for -min
# delays.  All of them are written out for the integrator, in ps.
set channel [open $out/montuno_gce_${corner}_clocks.tcl w]
puts $channel "# montuno_gce $corner: clock arrival at the block's registers (ps, from the clock port)"
foreach clock {core_clk fabric_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    set mean [expr {[lindex $means 1] * 1e12}]
    set reference ""
    set early $mean
    set late  $mean
    foreach key [array names ::clock_arrival::chosen $clock,*] {
        set pin $::clock_arrival::chosen($key)
        set reference [sta::get_full_name $pin]
        set vertex [lindex [$pin vertices] 0]
        dict for {path time} [::clock_arrival::edges $vertex rise min] {
            if {[lindex $path 0] eq $clock && [lindex $path 2] eq "rise"} { set early [expr {$time * 1e12}] }
        }
        dict for {path time} [::clock_arrival::edges $vertex rise max] {
            if {[lindex $path 0] eq $clock && [lindex $path 2] eq "rise"} { set late [expr {$time * 1e12}] }
        }
    }
    puts $channel [format "set mean_arrival(%s) %.1f" $clock $mean]
    puts $channel [format "set reference_register(%s) {%s}" $clock $reference]
    puts $channel [format "set reference_early(%s) %.1f" $clock $early]
    puts $channel [format "set reference_late(%s) %.1f" $clock $late]
    utl::info FLW 1001 [format "Views %s: %s mean arrival %.1f ps, reference register %.1f to %.1f ps (%s)" \
                            $corner $clock $mean $early $late $reference]
}
close $channel

################################################################################
# Netlist
################################################################################

# Written in each session's model folder, for the read-back that the model's
# arcs are fitted by; the SS session hands its copy off.
set fit $out/model_$corner
file mkdir $fit
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]] ||
            [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $fit/montuno_gce.v
file copy -force $out/montuno_gce_${corner}_clocks.tcl $fit

################################################################################
# Port timing of the block
################################################################################

# Each signal port's worst setup and hold slack with the derates in force,
# taken before write_timing_model sets the derates and loads aside and back.
source $project_dir/scripts/port_slacks.tcl
set signal_ports [lmap bterm [$block getBTerms] { if {[$bterm getSigType] in {POWER GROUND}} continue; $bterm getName }]
set channel [open $fit/flat_$corner.tsv w]
foreach row [port_slacks $signal_ports] { puts $channel [join $row \t] }
close $channel
report_checks -path_delay min_max -format end -group_path_count 3 > $out/timing_$corner.txt

################################################################################
# Timing model as written
################################################################################

write_timing_model -library_name montuno_gce_$corner $fit/montuno_gce_$corner.lib

# The model gives VDD and VSS as plain inputs; they become supply pins with
# the corner's voltage, so that no signal pin stands for a supply.
set channel [open $fit/montuno_gce_$corner.lib r]
set text [read $channel]
close $channel
if {![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]} {
    utl::error FLW 1002 "no nom_voltage in the written model"
}
regsub {(\n[ \t]*nom_voltage\s*:[^\n]*\n)} $text \
    "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n" text
set supplies 0
foreach {net type} {VDD primary_power VSS primary_ground} {
    incr supplies [regsub "\n(\[ \t\]*)pin\\(\"$net\"\\) \{\[^\}\]*\}" $text \
                       "\n\\1pg_pin(\"$net\") {\n\\1  voltage_name : $net;\n\\1  pg_type : $type;\n\\1}" text]
}
if {$supplies != 2} { utl::error FLW 1003 "model: $supplies of VDD and VSS turned into supply pins" }
set channel [open $fit/montuno_gce_$corner.lib w]
puts -nonewline $channel $text
close $channel

# The same with the data inputs driven by the sign-off's driving cell, now
# that the model is written without it.  The parasitics are read again so
# that the drivers reach the nets.
foreach command [data_input_drivers $project_dir/constraints/func.sdc] { eval $command }
read_spef $spef
set channel [open $fit/flat_${corner}_driven.tsv w]
foreach row [port_slacks $signal_ports] { puts $channel [join $row \t] }
close $channel

################################################################################
# Model against the block
################################################################################

# write_timing_model sets the derates aside and gives each output one
# clock-to-output arc, the latest, so the model is held against the block
# in the read-back's wrapper under the same budgets, with the data inputs
# ideal and driven.  The read-back fails on the model as written; only its
# table of model less flat is used.
foreach {name value} [list PART lib VIEWS $fit PLATFORM $platform OUT $fit CORNER $corner] {
    set ::env(READBACK_$name) $value
}
set table $fit/model_vs_flat_$corner.tsv
file delete $table
catch { exec sta -no_splash -exit $project_dir/scripts/views_readback.tcl > $fit/readback.log 2>@1 }
if {![file exists $table]} { utl::error FLW 1006 "no $table: see $fit/readback.log" }

################################################################################
# Arcs fitted to the block
################################################################################

# Each port's arcs move by its optimism, the greater of ideal and driven
# inputs, plus 1 ps: setup and hold checks up, the latest clock-to-output up,
# and a second clock-to-output arc, the earliest, down from the latest as
# written.  OpenSTA keeps only one of two arcs alike in all but their
# tables, so the earliest carries an sdf_cond of its own; the timer then
# takes the later arc for setup and the earlier one for hold.
set guard 1.0
set channel [open $table r]
set shift {}
set seen {}
foreach line [split [string trim [read $channel]] \n] {
    lassign [split $line \t] direction kind drive optimism port
    set amount [expr {max(0.0, $optimism + $guard)}]
    if {[dict exists $shift $port $kind]} { set amount [expr {max($amount, [dict get $shift $port $kind])}] }
    dict set shift $port $kind $amount
    dict set seen $port $kind $drive 1
}
close $channel
foreach drive {ideal driven} {
    dict for {port row} [read_port_slacks $fit/flat_$corner[expr {$drive eq "driven" ? "_driven" : ""}].tsv] {
        lassign $row direction setup hold
        foreach {kind figure} [list setup $setup hold $hold] {
            if {$figure ne "" && ![dict exists $seen $port $kind $drive]} { utl::error FLW 1011 "model: no $kind figure of $port ($drive) in $table" }
        }
    }
}

proc group_end {text open} {
    set depth 0
    set length [string length $text]
    for {set at $open} {$at < $length} {incr at} {
        switch -- [string index $text $at] {
            "\{" { incr depth }
            "\}" { if {[incr depth -1] == 0} { return $at } }
        }
    }
    utl::error FLW 1007 "model: unbalanced group at character $open"
}

# The group's delay and constraint tables, each value moved by amount.
proc shift_tables {group amount} {
    set result ""
    set at 0
    foreach range [regexp -all -indices -inline {(?:cell_rise|cell_fall|rise_constraint|fall_constraint)\([^)]*\)\s*\{[^\}]*\}} $group] {
        lassign $range start end
        set table [string range $group $start $end]
        if {![regexp -indices {values\(([^)]*)\)} $table -> inner]} { utl::error FLW 1008 "model: table without values: $table" }
        set pieces [split [string range $table {*}$inner] \"]
        set moved {}
        foreach {between row} $pieces {
            lappend moved $between
            if {$row ne ""} { lappend moved [join [lmap value [split $row ,] { format %.5f [expr {[string trim $value] + $amount}] }] ,] }
        }
        set table [string replace $table {*}$inner [join $moved \"]]
        append result [string range $group $at [expr {$start - 1}]] $table
        set at [expr {$end + 1}]
    }
    append result [string range $group $at end]
}

proc fit_pin {port body} {
    global shift
    set result ""
    set at 0
    while {[regexp -indices -start $at {timing\(\)\s*\{} $body range]} {
        lassign $range start open
        set close [group_end $body $open]
        set group [string range $body $start $close]
        append result [string range $body $at [expr {$start - 1}]]
        set at [expr {$close + 1}]
        regexp {timing_type\s*:\s*(\w+)} $group -> type
        set setup [expr {[dict exists $shift $port setup] ? [dict get $shift $port setup] : 0.0}]
        set hold  [expr {[dict exists $shift $port hold]  ? [dict get $shift $port hold]  : 0.0}]
        switch -glob -- $type {
            setup_* { append result [shift_tables $group $setup] }
            hold_*  { append result [shift_tables $group $hold] }
            *_edge {
                regexp {\n([ \t]*)timing\(\)} "\n$body" -> indent
                regexp -indices {\n([ \t]*)timing_type\s*:[^\n]*(\n)} $group -> inner break
                set earliest [string replace $group {*}$break "\n[string range $group {*}$inner]sdf_cond : \"early\";\n"]
                append result [shift_tables $group $setup] "\n$indent" [shift_tables $earliest [expr {-$hold}]]
            }
            default { append result $group }
        }
    }
    append result [string range $body $at end]
}

set channel [open $fit/montuno_gce_$corner.lib r]
set text [read $channel]
close $channel
set fitted ""
set at 0
while {[regexp -indices -start $at {\mpin\("([^"]+)"\)\s*\{} $text range name]} {
    lassign $range start open
    set close [group_end $text $open]
    append fitted [string range $text $at [expr {$start - 1}]] \
        [fit_pin [string range $text {*}$name] [string range $text $start $close]]
    set at [expr {$close + 1}]
}
append fitted [string range $text $at end]
set channel [open $out/montuno_gce_$corner.lib w]
puts -nonewline $channel $fitted
close $channel

foreach kind {setup hold} {
    set moved [lsort -real [lmap port [dict keys $shift] { if {![dict exists $shift $port $kind]} continue; dict get $shift $port $kind }]]
    if {![llength $moved]} { utl::error FLW 1010 "model: no $kind figure in $table" }
    utl::info FLW 1009 [format "Views %s: %s arcs of %d ports moved by %.1f to %.1f ps" \
                            $corner $kind [llength $moved] [lindex $moved 0] [lindex $moved end]]
}

if {$corner ne "SS"} { exit 0 }

file copy -force $fit/montuno_gce.v $out/montuno_gce.v

################################################################################
# Abstract
################################################################################

# The chip places its process monitor in the northeast keep-out and routes
# to it there, so the abstract leaves the keep-out open on every layer.  The
# tool's whole-block obstructions are replaced, layer by layer, by the
# outline minus the keep-out: the strip south of it and the part west of it.
source $project_dir/flow/regions.tcl
set die [$block getDieArea]
proc lef_um {value} { string trimright [string trimright [format %.3f $value] 0] . }
set x1 [expr {[$die xMax] / double($dbu)}]
set y1 [expr {[$die yMax] / double($dbu)}]
set kx [lef_um $region(keepout_x0)]
set ky [lef_um $region(keepout_y0)]

set abstract $out/montuno_gce_abstract.lef
write_abstract_lef -bloat_occupied_layers $abstract
set channel [open $abstract r]
set text [read $channel]
close $channel
file delete $abstract

if {![regexp -indices {\n  OBS\n(.*?)\n  END\n} $text range body]} {
    utl::error FLW 1004 "no OBS section in the abstract"
}
set layers [regexp -all -inline {LAYER\s+(\S+)\s*;} [string range $text {*}$body]]
set obstruction "\n  OBS\n"
foreach {match layer} $layers {
    append obstruction "    LAYER $layer ;\n"
    append obstruction "     RECT  0 0 [lef_um $x1] $ky ;\n"
    append obstruction "     RECT  0 $ky $kx [lef_um $y1] ;\n"
}
append obstruction "  END\n"
set text [string replace $text {*}$range $obstruction]
set channel [open $out/montuno_gce.lef w]
puts -nonewline $channel $text
close $channel
utl::info FLW 1005 [format "Abstract: obstructions on %d layers leave the keep-out %s %s to %s %s open" \
                        [expr {[llength $layers] / 2}] $kx $ky [lef_um $x1] [lef_um $y1]]
