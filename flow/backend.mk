################################################################################
# backend.mk : clock tree, routing, finishing, views and sign-off
################################################################################

BACKEND_SDC  ?= constraints/func.sdc
VIEWS_DIR    ?= build/views
SIGNOFF_OUT  ?= build/signoff_full

BACKEND_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
               DESIGN_CONFIG=$(CURDIR)/flow/config_backend.mk \
               WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
               NUM_CORES=$(NUM_CORES) \
               VERILOG_FILES="$(abspath $(RTL_FILES))" \
               DONT_USE_CELLS="$(FLOW_DONT_USE)" \
               BACKEND_SDC=$(abspath $(BACKEND_SDC))

################################################################################
# Stage inputs
################################################################################

CTS_INPUTS    = $(FLOW_STAMPS)/place.sha256 flow/config_backend.mk flow/cts.tcl flow/cts_tree.tcl \
                flow/scan_reorder.tcl flow/backend_report.tcl $(BACKEND_SDC)
GRT_INPUTS    = $(FLOW_STAMPS)/cts.sha256 flow/route.tcl
ROUTE_INPUTS  = $(FLOW_STAMPS)/grt.sha256
ECO_INPUTS    = $(FLOW_STAMPS)/route.sha256 flow/eco.tcl flow/cts_balance.tcl flow/backend_report.tcl
FINISH_INPUTS = $(FLOW_STAMPS)/eco.sha256 flow/stream_tech.tcl

################################################################################
# Stages
################################################################################

.PHONY: cts grt route eco finish views

# The trees are the project's own (flow/cts_tree.tcl), so the stage runs
# its script in place of the flow's tree step.
cts: place
	@$(STAGE) $(FLOW_STAMPS)/cts.sha256 "$(CTS_INPUTS)" \
	  $(MAKE) --no-print-directory -f flow/flow.mk -f flow/backend.mk FLOW_RUN=$(FLOW_RUN) do-cts

.PHONY: do-cts
do-cts:
	rm -f $(FLOW_RESULTS)/4_*cts*
	$(BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/cts.tcl RUN_LOG_NAME_STEM=4_1_cts
	test -f $(FLOW_RESULTS)/4_1_cts.odb -a -f $(FLOW_RESULTS)/4_cts.sdc
	cp $(FLOW_RESULTS)/4_1_cts.odb $(FLOW_RESULTS)/4_cts.odb

grt: cts
	@$(STAGE) $(FLOW_STAMPS)/grt.sha256 "$(GRT_INPUTS)" \
	  $(BACKEND_ORFS) do-5_1_grt

# Filler cells go in here, so the ECO stage works on a filled database.
route: grt
	@$(STAGE) $(FLOW_STAMPS)/route.sha256 "$(ROUTE_INPUTS)" \
	  $(BACKEND_ORFS) do-5_2_route do-5_3_fillcell do-5_route.sdc

# The ECO stage writes 5_route.odb, which the finishing steps read.  Its
# extract step writes the parasitics of the routed block in a session of its
# own, since an extraction rewrites every wire of the session's database and
# the detailed router would then route every net again over them (R24).
# Its first round balances the port registers on those wires; repair rounds
# follow, each in a session of its own on the last round's database, until
# nothing is missed, a round does not improve the worst slack or ECO_ROUNDS
# have run.  The best round's database is kept.  ORFS's run target pipes its
# log through tee, so each round's written database is its verdict.
# The repair rounds are off by default.  They once stopped with RSZ-0074 or
# crashed in the global router (R13, R24), because the repair ran without
# the global router's incremental session; with it, one round on R27's
# database resized 90 cells, routed 115 nets again with no violation and
# took 31 minutes at 4 threads, but left the worst setup path (a gate copy's
# test enable, which sizing does not reach) 1.3 ps worse, so the loop below
# would have kept round 0 (R28).  ECO_ROUNDS=3 runs them.  Between the
# balance and the repair rounds, the vt
# step chooses threshold-voltage swaps on the extracted block, which change
# no wire, and the vt_apply step puts them into round 0's database in a
# session of its own (flow/eco.tcl).  The hold_pad step then buffers the
# hold paths that the swaps leave near the release target and routes only
# the nets that it changed.
ECO_ROUNDS ?= 0
ECO_RUN     = $(BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl
ECO_STATUS  = $(FLOW_RESULTS)/5_4_eco.status

eco: route
	@$(STAGE) $(FLOW_STAMPS)/eco.sha256 "$(ECO_INPUTS)" \
	  $(MAKE) --no-print-directory -f flow/flow.mk -f flow/backend.mk FLOW_RUN=$(FLOW_RUN) do-eco

.PHONY: do-eco
do-eco:
	rm -f $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_4_eco_*.odb $(ECO_STATUS) $(FLOW_RESULTS)/5_4_eco.spef*
	ECO_STEP=extract ECO_INPUT=5_3_fillcell.odb ECO_OUTPUT=5_4_eco_0.odb $(ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_extract
	test -f $(FLOW_RESULTS)/5_4_eco.spef.source
	rm -f $(ECO_STATUS)
	ECO_STEP=balance ECO_INPUT=5_3_fillcell.odb ECO_OUTPUT=5_4_eco_0.odb $(ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_0
	test -f $(FLOW_RESULTS)/5_4_eco_0.odb -a -f $(ECO_STATUS)
	rm -f $(FLOW_RESULTS)/5_4_eco_vt.swaps
	ECO_STEP=vt ECO_INPUT=5_4_eco_0.odb ECO_OUTPUT=5_4_eco_vt_scratch.odb $(ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_vt
	test -f $(FLOW_RESULTS)/5_4_eco_vt.swaps
	rm -f $(ECO_STATUS) $(FLOW_RESULTS)/5_4_eco_vt_scratch.odb
	ECO_STEP=vt_apply ECO_INPUT=5_4_eco_0.odb ECO_OUTPUT=5_4_eco_0.odb $(ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_vt_apply
	test -f $(FLOW_RESULTS)/5_4_eco_0.odb -a -f $(ECO_STATUS)
	rm -f $(ECO_STATUS)
	ECO_STEP=hold_pad ECO_INPUT=5_4_eco_0.odb ECO_OUTPUT=5_4_eco_0.odb $(ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_hold
	test -f $(FLOW_RESULTS)/5_4_eco_0.odb -a -f $(ECO_STATUS)
	@round=0; best=0; last=$$(sed -n 's/^worst //p' $(ECO_STATUS)); \
	while ! grep -q '^clean 1' $(ECO_STATUS) && [ $$round -lt $(ECO_ROUNDS) ]; do \
	  next=$$((round + 1)); rm -f $(ECO_STATUS); \
	  ECO_STEP=repair ECO_INPUT=5_4_eco_$$round.odb ECO_OUTPUT=5_4_eco_$$next.odb \
	    $(ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_$$next; \
	  test -f $(FLOW_RESULTS)/5_4_eco_$$next.odb -a -f $(ECO_STATUS) || exit 1; \
	  round=$$next; now=$$(sed -n 's/^worst //p' $(ECO_STATUS)); \
	  if ! grep -q '^clean 1' $(ECO_STATUS) && awk -v now=$$now -v last=$$last 'BEGIN { exit !(now <= last) }'; then \
	    echo "eco: round $$round did not improve the worst slack ($$last ps to $$now ps)"; break; \
	  fi; \
	  best=$$round; last=$$now; \
	done; \
	echo "eco: $$round repair rounds, database of round $$best kept"; \
	cp $(FLOW_RESULTS)/5_4_eco_$$best.odb $(FLOW_RESULTS)/5_route.odb

# The GDS is streamed with a KLayout technology file of its own, without the
# placement blockages that the DEF reader would draw on a layer outside the
# kit's layer table (flow/stream_tech.tcl).
STREAM_TECH = $(FLOW_WORK)/objects/asap7/montuno_gce/base/stream.lyt

finish: eco
	@$(STAGE) $(FLOW_STAMPS)/finish.sha256 "$(FINISH_INPUTS)" \
	  $(MAKE) --no-print-directory -f flow/flow.mk -f flow/backend.mk FLOW_RUN=$(FLOW_RUN) do-finish

.PHONY: do-finish
do-finish:
	tclsh flow/stream_tech.tcl $(PLATFORM_COPY)/KLayout/asap7.lyt $(STREAM_TECH)
	$(BACKEND_ORFS) KLAYOUT_TECH_FILE=$(CURDIR)/$(STREAM_TECH) do-finish do-gds

################################################################################
# Hand-off views
################################################################################

# Each corner is written in a session of its own, since with several loaded
# the fast view takes the slow corner's clock-to-output.  The GDS is the
# finished one, held to the seven-metal stack before it is handed off.
VIEW_CORNERS  = SS TT FF
VIEW_MODES    = func shift
VIEWS_PYTHON ?= python3
VIEWS_INPUTS  = $(FLOW_STAMPS)/finish.sha256 flow/views.tcl flow/handoff_sdc.tcl flow/regions.tcl scripts/check_stack.py \
                scripts/views_readback.tcl scripts/port_slacks.tcl constraints/func.sdc constraints/shift.sdc

views: finish
	@$(STAGE) $(FLOW_STAMPS)/views.sha256 "$(VIEWS_INPUTS)" \
	  $(MAKE) --no-print-directory -f flow/flow.mk -f flow/backend.mk FLOW_RUN=$(FLOW_RUN) do-views

.PHONY: do-views
do-views:
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS_DIR)/montuno_gce.gds
	$(VIEWS_PYTHON) scripts/check_stack.py $(VIEWS_DIR)/montuno_gce.gds --platform $(PLATFORM_COPY) \
	  --report $(VIEWS_DIR)/check_stack.txt
	for corner in $(VIEW_CORNERS); do \
	  VIEWS_ODB=$(FLOW_RESULTS)/6_final.odb VIEWS_PLATFORM=$(PLATFORM_COPY) VIEWS_DIR=$(VIEWS_DIR) \
	    VIEWS_CORNER=$$corner $(OPENROAD) flow/views.tcl > $(VIEWS_DIR)/views_$$corner.log 2>&1 || \
	    { tail -n 20 $(VIEWS_DIR)/views_$$corner.log; exit 1; }; \
	  grep -h 'FLW-100[159]' $(VIEWS_DIR)/views_$$corner.log; \
	  for mode in $(VIEW_MODES); do \
	    HANDOFF_ODB=$(FLOW_RESULTS)/6_final.odb HANDOFF_PLATFORM=$(PLATFORM_COPY) HANDOFF_DIR=$(VIEWS_DIR) \
	      HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode $(OPENROAD) flow/handoff_sdc.tcl \
	      > $(VIEWS_DIR)/handoff_sdc_$${mode}_$$corner.log 2>&1 || \
	      { tail -n 20 $(VIEWS_DIR)/handoff_sdc_$${mode}_$$corner.log; exit 1; }; \
	    grep -h 'FLW-1108' $(VIEWS_DIR)/handoff_sdc_$${mode}_$$corner.log; \
	  done; \
	done

# Reads the views back as an integrator would: the abstract with the
# platform's LEF in openroad, each Liberty model in sta with the block in a
# wrapper, held port by port against the routed database itself (flat) at
# every corner, data inputs ideal and driven, and each mode's SDC read in a
# session without the sign-off helper.  It fails on a missing view, a
# pin-count mismatch, a pin off its edge, an obstruction in the keep-out, a
# missing flat table, a model more than 2 ps optimistic at any port, and an
# SDC that sources a script or moves any port's slack by more than 0.05 ps.
# READBACK_LEF, READBACK_SDC and READBACK_DIR point it at other files, e.g.
# a LEF with a fault put in.
READBACK_LEF          ?= $(VIEWS_DIR)/montuno_gce.lef
READBACK_DIR          ?= $(VIEWS_DIR)/readback
READBACK_FLAT_CORNERS ?= $(VIEW_CORNERS)
READBACK_SDC_CORNERS  ?= $(VIEW_CORNERS)
READBACK_ODB          ?= $(FLOW_RESULTS)/6_final.odb
READBACK_ENV = READBACK_VIEWS=$(VIEWS_DIR) READBACK_PLATFORM=$(PLATFORM_COPY) READBACK_OUT=$(READBACK_DIR) \
               READBACK_CORNERS="$(VIEW_CORNERS)"

.PHONY: views-check
views-check:
	@mkdir -p $(READBACK_DIR)
	@rm -f $(READBACK_DIR)/*.log $(READBACK_DIR)/*.tsv
	@set -o pipefail; status=0; \
	  $(READBACK_ENV) READBACK_PART=lef READBACK_LEF=$(READBACK_LEF) \
	    $(OPENROAD) scripts/views_readback.tcl 2>&1 | tee $(READBACK_DIR)/lef.log || status=1; \
	  if [ $$status -eq 0 ]; then \
	    for corner in $(READBACK_FLAT_CORNERS); do \
	      $(READBACK_ENV) READBACK_PART=flat READBACK_CORNER=$$corner READBACK_ODB=$(READBACK_ODB) \
	        $(OPENROAD) scripts/views_readback.tcl > $(READBACK_DIR)/flat_$$corner.log 2>&1 || status=1; \
	      grep -E '^(PASS|FAIL)|^views_readback' $(READBACK_DIR)/flat_$$corner.log; \
	    done; \
	    for corner in $(READBACK_SDC_CORNERS); do \
	      for mode in $(VIEW_MODES); do \
	        $(READBACK_ENV) READBACK_PART=sdc READBACK_CORNER=$$corner READBACK_MODE=$$mode READBACK_ODB=$(READBACK_ODB) \
	          $(OPENROAD) scripts/views_readback.tcl > $(READBACK_DIR)/sdc_$${mode}_$$corner.log 2>&1 || status=1; \
	        grep -E '^(PASS|FAIL)|^views_readback' $(READBACK_DIR)/sdc_$${mode}_$$corner.log; \
	      done; \
	    done; \
	    for corner in $(VIEW_CORNERS); do \
	      $(READBACK_ENV) READBACK_PART=lib READBACK_CORNER=$$corner \
	        sta -no_splash -exit scripts/views_readback.tcl 2>&1 | tee $(READBACK_DIR)/lib_$$corner.log || status=1; \
	    done; \
	  fi; \
	  for log in $(READBACK_DIR)/lef.log $(READBACK_DIR)/lib_*.log; do \
	    [ -f $$log ] && echo "views_readback: $$(grep -ciE '^(\[WARNING|Warning)' $$log) warnings, $$(grep -ciE '^(\[ERROR|Error)' $$log) errors in $$log"; \
	  done; \
	  if [ $$status -ne 0 ]; then echo "views_readback: FAIL"; else echo "views_readback: PASS"; fi; \
	  exit $$status

################################################################################
# Sign-off
################################################################################

# The own checks and the hand-off views run on the finished database beside
# the sign-off run, whatever its verdict, and any of them failing fails the
# target.
SIGNOFF_JOBS  ?= 6
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-run own-checks
signoff-run: finish
	$(SIGNOFF) run $(CONFIG) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The ECO stage's output against the routed database it started from, by
# sign-off's frozen check in a configuration of its own.
ECO_FROZEN_OUT ?= build/signoff_eco_frozen

.PHONY: eco-frozen
eco-frozen: eco
	$(SIGNOFF) run signoff/eco_frozen.toml --only frozen --out $(ECO_FROZEN_OUT)

own-checks: finish
	$(MAKE) --no-print-directory -k xsim check-stack scan-shift clock-tree hold-buffers clock-structure eco-frozen \
	  ir-report vt-share check-floorplan router-markers views views-check store-paths spare-cells

signoff: finish
	@mkdir -p build/logs; status=0; \
	  $(MAKE) --no-print-directory signoff-run > build/logs/signoff.log 2>&1 & run=$$!; \
	  $(MAKE) --no-print-directory own-checks || status=1; \
	  wait $$run || status=1; \
	  echo "==== build/logs/signoff.log"; tail -n 40 build/logs/signoff.log; \
	  exit $$status

################################################################################
# Layout picture
################################################################################

.PHONY: final-image
final-image: finish
	SHAPES_ODB=$(FLOW_RESULTS)/6_final.odb SHAPES_OUT=$(FLOW_REPORTS)/final_shapes.txt \
	  $(OPENROAD) flow/layout_shapes.tcl
	klayout -zz -r flow/layout_image.py -rd shapes=$(FLOW_REPORTS)/final_shapes.txt \
	  -rd out=$(FLOW_REPORTS)/final.png

################################################################################
# Metal-only change
################################################################################

# A change script (METAL_ECO_CHANGE) on the finished block, routed on its
# own changed nets (flow/metal_eco.tcl, design specification section 12.4),
# then compared with its start by sign-off's frozen check.  Not a stage:
# it writes 7_metal_eco.odb beside the finished database.
METAL_ECO_CHANGE ?= eco/trial_spare_buffer.tcl
METAL_ECO_OUT    ?= build/signoff_metal_eco

.PHONY: metal-eco metal-eco-frozen
metal-eco: finish
	rm -f $(FLOW_RESULTS)/7_metal_eco.odb $(FLOW_RESULTS)/7_metal_eco.spef
	METAL_ECO_SCRIPT=$(abspath $(METAL_ECO_CHANGE)) METAL_ECO_INPUT=6_final.odb METAL_ECO_OUTPUT=7_metal_eco.odb \
	  $(BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/metal_eco.tcl RUN_LOG_NAME_STEM=7_metal_eco
	test -f $(FLOW_RESULTS)/7_metal_eco.odb -a -f $(FLOW_RESULTS)/7_metal_eco.spef

metal-eco-frozen:
	$(SIGNOFF) run signoff/metal_eco.toml --only frozen --out $(METAL_ECO_OUT)
