################################################################################
# config_backend.mk : clock tree, routing and finishing settings
################################################################################

include $(dir $(DESIGN_CONFIG))config.mk

################################################################################
# Clock tree
################################################################################

export BACKEND_SDC         ?= $(PROJECT_DIR)/constraints/func.sdc
export BACKEND_CLOCK_LAYER  = M5

################################################################################
# Global route
################################################################################

export PRE_GLOBAL_ROUTE_TCL        = $(PROJECT_DIR)/flow/route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

################################################################################
# Repair margins
################################################################################

# Release 1.1 asks for +45.5 ps of setup at SS.  In R18, with no margin,
# the tree stage's repair stopped at -4.5 ps on estimated wires and sign-off
# read +25.0 ps between registers.  With a margin of 30 ps the tree stage of
# R20 (one fabric_clk trunk node) stopped at +30.0 ps, the margin itself,
# and global route read +29.7 ps; R19 gained 5.4 ps from global route to the
# first extraction after routing.  The tree and global route stages' repairs
# therefore aim 50 ps above zero, the target with 4.5 ps to spare.
export SETUP_SLACK_MARGIN = 50
