################################################################################
# checks.mk : project checks beside sign-off
################################################################################

PYTHON_EXE    ?= python3
FLOW_RESULTS  ?= build/flow/base/results/asap7/montuno_gce/base
PLATFORM_COPY ?= build/platform
CHECK_DIR     ?= build/checks
CHECK_THREADS ?= 4

STACK_GDS              ?= $(FLOW_RESULTS)/6_final.gds
FINAL_ODB              ?= $(FLOW_RESULTS)/6_final.odb
SCAN_ODB               ?= $(FINAL_ODB)
CLOCK_TREE_ODB         ?= $(FINAL_ODB)
CLOCK_TREE_SPEF        ?= $(basename $(CLOCK_TREE_ODB)).spef
CLOCK_TREE_CORNERS     ?= SS TT FF
CLOCK_TREE_USEFUL_SKEW ?= flow/useful_skew.txt
HOLD_BUFFERS_ODB       ?= $(FINAL_ODB)
ROUTER_ODB             ?= $(FINAL_ODB)
ROUTER_TIMEOUT         ?= 3600
IR_ODB                 ?= $(FINAL_ODB)
IR_SPEF                ?= $(basename $(IR_ODB)).spef
IR_DIR                 ?= $(CHECK_DIR)/ir
VT_ODB                 ?= $(FINAL_ODB)
STORE_ODB              ?= $(FINAL_ODB)
STORE_CORNERS          ?= SS TT FF
SPARE_CELLS_ODB        ?= $(FINAL_ODB)
SPARE_CELLS_USED       ?=

.PHONY: clock-structure xsim check-stack scan-shift clock-tree hold-buffers router-markers ir-report vt-share \
        store-paths spare-cells

################################################################################
# RTL
################################################################################

xsim:
	@XSIM_DIR=$(CHECK_DIR)/xsim scripts/xsim_reset.sh

################################################################################
# Layout
################################################################################

check-stack:
	@$(PYTHON_EXE) scripts/check_stack.py $(STACK_GDS) --platform $(PLATFORM_COPY) \
	  --report $(CHECK_DIR)/stack/$(basename $(notdir $(STACK_GDS))).txt; status=$$?; \
	  [ $$status -le 1 ] || echo "check_stack: FAIL  exit $$status"; exit $$status

scan-shift:
	@SCAN_ODB=$(SCAN_ODB) SCAN_PLATFORM=$(PLATFORM_COPY) SCAN_DIR=$(CHECK_DIR)/scan \
	  SCAN_THREADS=$(CHECK_THREADS) scripts/scan_shift.sh

# openroad prints its own messages, so each corner's log keeps them and only
# the verdicts are shown.
clock-tree:
	@mkdir -p $(CHECK_DIR)/clock_tree
	@status=0; for corner in $(CLOCK_TREE_CORNERS); do \
	  log=$(CHECK_DIR)/clock_tree/openroad_$$corner.log; \
	  CLOCK_TREE_ODB=$(CLOCK_TREE_ODB) CLOCK_TREE_SPEF=$(CLOCK_TREE_SPEF) CLOCK_TREE_CORNER=$$corner \
	    CLOCK_TREE_PLATFORM=$(PLATFORM_COPY) CLOCK_TREE_USEFUL_SKEW=$(CLOCK_TREE_USEFUL_SKEW) \
	    CLOCK_TREE_REPORT=$(CHECK_DIR)/clock_tree/$(basename $(notdir $(CLOCK_TREE_ODB)))_$$corner.txt \
	    openroad -exit -no_init -threads $(CHECK_THREADS) scripts/clock_tree.tcl > $$log 2>&1; code=$$?; \
	  verdict=$$(grep '^clock_tree: ' $$log | tail -n 1); \
	  if [ -z "$$verdict" ]; then \
	    echo "clock_tree: FAIL  $$corner: openroad exit $$code without a verdict (see $$log)"; status=1; \
	  else \
	    echo "$$verdict"; \
	    case "$$verdict" in "clock_tree: PASS "*) [ $$code -eq 0 ] || status=1 ;; *) status=1 ;; esac; \
	  fi; \
	done; exit $$status

hold-buffers:
	@mkdir -p $(CHECK_DIR)/hold_buffers
	@HOLD_BUFFERS_ODB=$(HOLD_BUFFERS_ODB) \
	  HOLD_BUFFERS_REPORT=$(CHECK_DIR)/hold_buffers/$(basename $(notdir $(HOLD_BUFFERS_ODB))).txt \
	  openroad -exit -no_init -threads $(CHECK_THREADS) scripts/hold_buffers.tcl \
	  > $(CHECK_DIR)/hold_buffers/openroad.log 2>&1; status=$$?; \
	  verdict=$$(grep '^hold_buffers: ' $(CHECK_DIR)/hold_buffers/openroad.log | tail -n 1); \
	  if [ -z "$$verdict" ]; then \
	    echo "hold_buffers: FAIL  openroad exit $$status without a count (see $(CHECK_DIR)/hold_buffers/openroad.log)"; \
	    exit 1; \
	  fi; \
	  echo "$$verdict"; \
	  case "$$verdict" in "hold_buffers: PASS "*) exit $$status ;; *) exit 1 ;; esac

# The router's look at the finished wires takes about 15 minutes at four
# threads, and about 25 when the stored pin access is stale and is run again.
router-markers:
	@mkdir -p $(CHECK_DIR)/router_markers
	@log=$(CHECK_DIR)/router_markers/openroad.log; \
	  ROUTER_ODB=$(ROUTER_ODB) ROUTER_DIR=$(CHECK_DIR)/router_markers \
	  timeout $(ROUTER_TIMEOUT) openroad -exit -no_init -threads $(CHECK_THREADS) scripts/router_markers.tcl \
	  > $$log 2>&1; status=$$?; \
	  verdict=$$(grep '^router_markers: ' $$log | tail -n 1); \
	  if [ $$status -eq 124 ]; then \
	    echo "router_markers: FAIL  timed out after $(ROUTER_TIMEOUT) s (see $$log)"; exit 1; \
	  elif [ -z "$$verdict" ]; then \
	    echo "router_markers: FAIL  openroad exit $$status without a verdict (see $$log)"; exit 1; \
	  fi; \
	  echo "$$verdict"; \
	  case "$$verdict" in "router_markers: PASS "*) exit $$status ;; *) exit 1 ;; esac

# Levels, buffer sizes, delay buffers, dummy loads and gates of each tree
clock-structure:
	@mkdir -p $(CHECK_DIR)/clock_structure
	@STRUCTURE_ODB=$(FINAL_ODB) STRUCTURE_REPORT=$(CHECK_DIR)/clock_structure/$(basename $(notdir $(FINAL_ODB))).txt \
	  openroad -exit -no_init scripts/clock_structure.tcl > $(CHECK_DIR)/clock_structure/openroad.log 2>&1; \
	  status=$$?; grep '^clock_structure: ' $(CHECK_DIR)/clock_structure/openroad.log || \
	  { echo "clock_structure: FAIL  openroad exit $$status without a report"; exit 1; }; \
	  [ $$status -eq 0 ] && cat $(CHECK_DIR)/clock_structure/$(basename $(notdir $(FINAL_ODB))).txt

# SRAM clock pins and the kernel stores' worst paths, for the run record
store-paths:
	@mkdir -p $(CHECK_DIR)/store_paths
	@for corner in $(STORE_CORNERS); do \
	  log=$(CHECK_DIR)/store_paths/openroad_$$corner.log; \
	  STORE_ODB=$(STORE_ODB) STORE_SPEF=$(basename $(STORE_ODB)).spef STORE_CORNER=$$corner \
	    STORE_PLATFORM=$(PLATFORM_COPY) \
	    STORE_REPORT=$(CHECK_DIR)/store_paths/$(basename $(notdir $(STORE_ODB)))_$$corner.txt \
	    openroad -exit -no_init -threads $(CHECK_THREADS) scripts/store_paths.tcl > $$log 2>&1; code=$$?; \
	  grep '^store_paths: ' $$log || { echo "store_paths: FAIL  $$corner: openroad exit $$code without a report (see $$log)"; exit 1; }; \
	  [ $$code -eq 0 ] || exit 1; \
	done

# Spare islands and their reach
spare-cells:
	@mkdir -p $(CHECK_DIR)/spare_cells
	@log=$(CHECK_DIR)/spare_cells/openroad.log; \
	  SPARE_CELLS_ODB=$(SPARE_CELLS_ODB) SPARE_CELLS_USED="$(SPARE_CELLS_USED)" \
	  SPARE_CELLS_REPORT=$(CHECK_DIR)/spare_cells/$(basename $(notdir $(SPARE_CELLS_ODB))).txt \
	  openroad -exit -no_init -threads $(CHECK_THREADS) scripts/spare_cells.tcl > $$log 2>&1; status=$$?; \
	  verdict=$$(grep '^spare_cells: ' $$log | tail -n 1); \
	  if [ -z "$$verdict" ]; then \
	    echo "spare_cells: FAIL  openroad exit $$status without a verdict (see $$log)"; exit 1; \
	  fi; \
	  grep '^spare_cells  ' $$log; \
	  echo "$$verdict"; \
	  case "$$verdict" in "spare_cells: PASS "*) exit $$status ;; *) exit 1 ;; esac

vt-share:
	@mkdir -p $(CHECK_DIR)/vt_share
	@VT_ODB=$(VT_ODB) openroad -exit -no_init -threads $(CHECK_THREADS) scripts/vt_share.tcl \
	  > $(CHECK_DIR)/vt_share/openroad.log 2>&1; status=$$?; \
	  grep '^vt_share' $(CHECK_DIR)/vt_share/openroad.log || \
	    { echo "vt_share: FAIL  openroad exit $$status without a share (see $(CHECK_DIR)/vt_share/openroad.log)"; exit 1; }; \
	  exit $$status

################################################################################
# Static IR drop
################################################################################

# The workload runs on the netlist and cell models that scan-shift writes
# from the same database, with a module bound into the testbench that
# counts every net's toggles from the first tile on.
IR_COUNTER = $(IR_DIR)/workload_activity.sv

ir-report: scan-shift
	@[ "$(abspath $(IR_ODB))" = "$(abspath $(SCAN_ODB))" ] || \
	  { echo "ir_report: FAIL  IR_ODB $(IR_ODB) is not the scan-shift database $(SCAN_ODB)"; exit 1; }
	@rm -rf $(IR_DIR) && mkdir -p $(IR_DIR)
	@IR_ODB=$(IR_ODB) IR_COUNTER=$(IR_COUNTER) openroad -exit -no_init scripts/ir_report.tcl \
	  > $(IR_DIR)/counter.log 2>&1 && [ -s $(IR_COUNTER) ] || \
	  { echo "ir_report: FAIL  no toggle counter written (see $(IR_DIR)/counter.log)"; exit 1; }
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTIDRIVEN --x-initial unique --x-assign unique \
	  --top-module montuno_gce_tb --Mdir $(IR_DIR)/obj -o Vworkload -j $(CHECK_THREADS) \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" $(CHECK_DIR)/scan/models/*.v build/sim/fakeram_256x128.v \
	  $(CHECK_DIR)/scan/montuno_gce_scan.v tb/montuno_gce_tb.sv $(IR_COUNTER) > $(IR_DIR)/build.log 2>&1 || \
	  { grep -m 10 '%Error' $(IR_DIR)/build.log; echo "ir_report: FAIL  workload bench not built (see $(IR_DIR)/build.log)"; exit 1; }
	@$(IR_DIR)/obj/Vworkload +verilator+seed+1 +test=workload +seed=1 +period_ns=0.909 \
	  +counts=$(IR_DIR)/toggles.txt > $(IR_DIR)/workload.log 2>&1; \
	  grep -q '^BENCH PASS' $(IR_DIR)/workload.log && ! grep -q 'BENCH FAIL' $(IR_DIR)/workload.log || \
	    { echo "ir_report: FAIL  workload run on the netlist did not pass (see $(IR_DIR)/workload.log)"; exit 1; }
	@IR_ODB=$(IR_ODB) IR_SPEF=$(IR_SPEF) IR_ACTIVITY=$(IR_DIR)/toggles.txt IR_NETS=$(basename $(IR_COUNTER)).nets \
	  IR_PLATFORM=$(PLATFORM_COPY) IR_REPORTS=$(IR_DIR) openroad -exit -no_init -threads $(CHECK_THREADS) \
	  scripts/ir_report.tcl > $(IR_DIR)/openroad.log 2>&1; status=$$?; \
	  grep '^ir_report: ' $(IR_DIR)/openroad.log || \
	    { echo "ir_report: FAIL  openroad exit $$status without a figure (see $(IR_DIR)/openroad.log)"; exit 1; }; \
	  exit $$status
