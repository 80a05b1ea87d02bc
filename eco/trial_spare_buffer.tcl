################################################################################
# trial_spare_buffer.tcl : trial metal-only change, one spare buffer in series
################################################################################

# A change that leaves the function as it is, to try the metal-only route
# of section 12.4 of the design specification on a finished block: the
# island buffer nearest the core's centre, spare_18_buf_1, goes in series
# on the net from u_engine.e10_tag[1] to the hold buffer hold8390, 12 um
# from the island, which had 664 ps of setup slack and 80.9 ps of hold at
# SS on R27's finished block.  The names are R27's; on another build the
# step stops if one is missing.  Sourced by flow/metal_eco.tcl.
set block [ord::get_db_block]
set spare [$block findInst spare_18_buf_1]
set net   [$block findNet _02867_]
set load  [$block findInst hold8390]
foreach {what object} [list "spare_18_buf_1" $spare "net _02867_" $net "hold8390" $load] {
    if {$object eq "NULL"} { utl::error FLW 1410 "trial change: no $what in this database" }
}
set input [$spare findITerm A]
set tie [$input getNet]
if {$tie eq "NULL" || [$tie getName] ni {spare_18_low spare_18_high}} {
    utl::error FLW 1411 "trial change: spare_18_buf_1/A is not on a tie net of its island"
}
if {[[$spare findITerm Y] getNet] ne "NULL"} { utl::error FLW 1412 "trial change: spare_18_buf_1/Y is not open" }
set load_pin [$load findITerm A]
if {[$load_pin getNet] ne $net} { utl::error FLW 1413 "trial change: hold8390/A is not on _02867_" }

# The spare leaves the don't-touch set once it is used.
# The tie net keeps its mark, which is lifted only while the pin leaves it.
$spare setDoNotTouch 0
set tie_kept [$tie isDoNotTouch]
$tie setDoNotTouch 0
$input disconnect
$tie setDoNotTouch $tie_kept
$input connect $net
$load_pin disconnect
set new_net [odb::dbNet_create $block eco_trial_net_1]
[$spare findITerm Y] connect $new_net
$load_pin connect $new_net
utl::info FLW 1414 "trial change: spare_18_buf_1 in series on _02867_ to hold8390/A (eco_trial_net_1)"
