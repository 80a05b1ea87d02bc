################################################################################
# metal_eco_resize.tcl : a bad metal-only change, which resizes a cell
################################################################################

# flow/metal_eco.tcl must stop on it with FLW-1402 before any routing:
#   make metal-eco METAL_ECO_CHANGE=tests/cases/metal_eco_resize.tcl
set block [ord::get_db_block]
set inst [$block findInst spare_18_buf_1]
if {$inst eq "NULL"} { utl::error FLW 1420 "bad change: no spare_18_buf_1" }
$inst setDoNotTouch 0
$inst swapMaster [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
utl::info FLW 1421 "bad change: spare_18_buf_1 resized to BUFx4"
