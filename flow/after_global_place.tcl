################################################################################
# after_global_place.tcl : spare islands, then scan stitching
################################################################################

# The islands go in after global placement, so that it stays release 1.1's
# and only the cells under an island move when the block is legalized.
source $::env(PROJECT_DIR)/flow/spares.tcl
source $::env(PROJECT_DIR)/flow/scan_stitch.tcl
