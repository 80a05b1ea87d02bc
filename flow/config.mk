################################################################################
# config.mk : OpenROAD-flow-scripts settings for montuno_gce
################################################################################

export PROJECT_DIR     := $(abspath $(dir $(DESIGN_CONFIG))/..)
export DESIGN_NAME      = montuno_gce
export DESIGN_NICKNAME  = montuno_gce
export PLATFORM         = asap7

# Run-time copy of the kit without M8, M9, V7 and V8 (flow/trim_stack.tcl)
export PLATFORM_DIR     = $(PROJECT_DIR)/build/platform

################################################################################
# Synthesis
################################################################################

export VERILOG_FILES      ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE            = $(PROJECT_DIR)/constraints/func.sdc
export SYNTH_HDL_FRONTEND  = slang
export ADDITIONAL_LEFS     = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS     = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# LVT comes first, so flip-flops and clock buffers are LVT
export ASAP7_USE_VT        = LVT SLVT
export CORNER              = WC

# Arithmetic goes to ABC's delay script, not to the kit's full-adder cells
export ADDER_MAP_FILE      =
export SYNTH_ARGS          = -noabc

################################################################################
# Corners for repair
################################################################################

export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SETUP_SLACK_MARGIN  = 0
export HOLD_SLACK_MARGIN   = 10

################################################################################
# Floorplan
################################################################################

export PRE_FLOORPLAN_TCL   = $(PROJECT_DIR)/flow/floorplan.tcl
export FOOTPRINT_TCL       = $(PROJECT_DIR)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macro_place.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL        = $(PROJECT_DIR)/flow/supply_pins.tcl

################################################################################
# Routing layers
################################################################################

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
export FASTROUTE_TCL         = $(PROJECT_DIR)/flow/fastroute.tcl

################################################################################
# Placement
################################################################################

export PLACE_DENSITY         = 0.45
export SKIP_REPORT_METRICS   = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/after_global_place.tcl
export POST_RESIZE_TCL       = $(PROJECT_DIR)/flow/scan_enable_tree.tcl
