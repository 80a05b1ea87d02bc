################################################################################
# floorplan.tcl : the block's outline
################################################################################

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set utilization  0.52
set die_margin   2.16

################################################################################
# Measured area
################################################################################

# A flip-flop not yet swapped for scan counts at its scan twin's area.
set cell_area  0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
        set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
        if {$twin ne "NULL"} { set master $twin }
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macro_count
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {$macro_count != 10} {
    utl::error FLW 901 "expected 10 SRAM macros, found $macro_count"
}

################################################################################
# Outline
################################################################################

# The outline is fixed at RTL freeze.  It is computed from the frozen RTL's
# synthesized area (cells 6,330.5 um2 with each flip-flop at its scan twin's
# area, ten macros 14,044.8 um2; runs R07 and R08) at 52% utilization and a
# 1.1:1 aspect ratio, with the width rounded up to the site and M5 pitches
# (0.432 um) and the height to the row and M4 pitches (2.16 um):
#   sqrt(20,375.3 / 0.52 / 1.1) = 188.7 um high, 207.6 um wide,
#   rounded up to 190.080 um (88 x 2.16) and 207.792 um (481 x 0.432).
set core_width  207.792
set core_height 190.080

# A netlist whose area no longer fits the outline at about 52% means that
# the logic has changed since the freeze.
set measured [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {abs($measured - $utilization) > 0.03} {
    utl::error FLW 903 [format "synthesized area fills %.1f%% of the fixed core, not about %.0f%%" \
                            [expr {100.0 * $measured}] [expr {100.0 * $utilization}]]
}

set die_width  [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $die_margin $die_margin \
                          [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]

utl::info FLW 902 [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%.1f%%)" \
                 $cell_area $macro_area $core_width $core_height \
                 [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
