################################################################################
# flow.mk : implementation targets for montuno_gce
################################################################################

FLOW_HOME    ?= /opt/orfs/flow
NUM_CORES    ?= 4
FLOW_RUN     ?= base
RTL_DIR      ?= rtl

FLOW_WORK     = build/flow/$(FLOW_RUN)
FLOW_STAMPS   = $(FLOW_WORK)/stamps
FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/montuno_gce/base
FLOW_REPORTS  = $(FLOW_WORK)/reports/asap7/montuno_gce/base
FLOW_LOGS     = $(FLOW_WORK)/logs/asap7/montuno_gce/base
PLATFORM_COPY = build/platform
KIT_PLATFORM  = $(FLOW_HOME)/platforms/asap7

RTL_FILES     = $(sort $(wildcard $(RTL_DIR)/*.sv))
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
       NUM_CORES=$(NUM_CORES) \
       VERILOG_FILES="$(abspath $(RTL_FILES))" \
       DONT_USE_CELLS="$(FLOW_DONT_USE)" \
       PRE_DETAIL_PLACE_TCL=$(CURDIR)/flow/supply_connect.tcl

# Settings that reach the flow on make's command line count as stage inputs.
STAGE = STAGE_SETTINGS='$(FLOW_DONT_USE)' flow/stage.sh

OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)

################################################################################
# Stage inputs
################################################################################

PLATFORM_INPUTS  = flow/trim_stack.tcl flow/derate.tcl \
                   $(addprefix $(KIT_PLATFORM)/,lef/asap7_tech_1x_201209.lef openRoad/make_tracks.tcl \
                     setRC.tcl fastroute.tcl KLayout/asap7.lyt KLayout/asap7.lyp config.mk)
SYNTH_INPUTS     = $(FLOW_STAMPS)/platform.sha256 flow/config.mk constraints/func.sdc $(RTL_FILES)
SCAN_INPUTS      = $(FLOW_STAMPS)/synth.sha256 flow/scan_swap.tcl
FLOORPLAN_INPUTS = $(FLOW_STAMPS)/scan.sha256 flow/floorplan.tcl flow/regions.tcl flow/pins.tcl \
                   flow/macro_place.tcl flow/pdn.tcl flow/supply_pins.tcl flow/fastroute.tcl
PLACE_INPUTS     = $(FLOW_STAMPS)/floorplan.sha256 flow/after_global_place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/scan_enable_tree.tcl flow/supply_connect.tcl

################################################################################
# Stages
################################################################################

.PHONY: platform synth scan-swap floorplan place

platform:
	@$(STAGE) $(FLOW_STAMPS)/platform.sha256 "$(PLATFORM_INPUTS)" \
	  sh -c 'tclsh flow/trim_stack.tcl $(KIT_PLATFORM) $(PLATFORM_COPY) && \
	         ln -s $(CURDIR)/flow/derate.tcl $(PLATFORM_COPY)/derate.tcl'

synth: platform
	@test -n "$(RTL_FILES)" || { echo "flow.mk: no RTL in $(RTL_DIR)"; exit 1; }
	@$(STAGE) $(FLOW_STAMPS)/synth.sha256 "$(SYNTH_INPUTS)" \
	  $(MAKE) --no-print-directory -f flow/flow.mk do-synth

# The floorplan reads 1_synth.odb, so synthesis keeps a copy without scan for
# the swap to start from.
.PHONY: do-synth
do-synth:
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth_noscan.odb

scan-swap: synth
	@$(STAGE) $(FLOW_STAMPS)/scan.sha256 "$(SCAN_INPUTS)" \
	  env SCAN_SWAP_INPUT=$(FLOW_RESULTS)/1_synth_noscan.odb SCAN_SWAP_OUTPUT=$(FLOW_RESULTS)/1_synth.odb \
	  $(OPENROAD) flow/scan_swap.tcl

floorplan: scan-swap
	@$(STAGE) $(FLOW_STAMPS)/floorplan.sha256 "$(FLOORPLAN_INPUTS)" \
	  $(ORFS) do-floorplan

place: floorplan
	@$(STAGE) $(FLOW_STAMPS)/place.sha256 "$(PLACE_INPUTS)" \
	  $(ORFS) do-place

################################################################################
# Checks and reports
################################################################################

.PHONY: check-floorplan early ir-floorplan place-timing place-image

check-floorplan: place
	CHECK_ODB=$(FLOW_RESULTS)/3_place.odb CHECK_FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb \
	  CHECK_PLATFORM=$(PLATFORM_COPY) \
	  $(OPENROAD) scripts/check_floorplan.tcl

early: place
	signoff run signoff/montuno_gce.toml --early $(FLOW_RESULTS)/3_place.odb

# The floorplan has only the SRAMs placed, so this drop is theirs alone.
ir-floorplan: floorplan
	mkdir -p $(FLOW_REPORTS)/ir_floorplan
	IR_ODB=$(FLOW_RESULTS)/2_floorplan.odb IR_SPEF=none IR_ACTIVITY=none IR_PLATFORM=$(PLATFORM_COPY) \
	  IR_REPORTS=$(FLOW_REPORTS)/ir_floorplan $(OPENROAD) scripts/ir_report.tcl

place-timing: place
	for mode in func shift; do \
	  TIMING_MODE=$$mode TIMING_ODB=$(FLOW_RESULTS)/3_place.odb TIMING_PLATFORM=$(PLATFORM_COPY) \
	    TIMING_REPORTS=$(FLOW_REPORTS) $(OPENROAD) flow/report_timing.tcl || exit 1; \
	done

place-image: place
	SHAPES_ODB=$(FLOW_RESULTS)/3_place.odb SHAPES_OUT=$(FLOW_REPORTS)/place_shapes.txt \
	  $(OPENROAD) flow/layout_shapes.tcl
	klayout -zz -r flow/layout_image.py -rd shapes=$(FLOW_REPORTS)/place_shapes.txt \
	  -rd out=$(FLOW_REPORTS)/place.png

.PHONY: flow-clean
flow-clean:
	rm -rf $(FLOW_WORK)
