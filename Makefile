# Yaupon-PKT build

include flow/settings.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

B := $(BUILD_DIR)
LOGS := $(B)/logs
STAMPS := $(B)/stamps
REPORTS := $(B)/reports

OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_THREADS)
OPENROAD_ROUTE := openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS)
OPENROAD_PY := openroad -python -no_splash -exit -threads $(NUM_THREADS)
PYTHON ?= python3

# The functional constraints and the file they source, which placement reads
SDC_FILES = $(FUNC_SDC) $(dir $(FUNC_SDC))functional.tcl
RTL_FILES = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

# Tool environment
export DESIGN_NAME BUILD_DIR NUM_THREADS ROUTE_THREADS FLOW_HOME PDK_ROOT PLATFORM_DIR
export TECH_LEF SC_LEF MACRO_LEF MACRO_NAME SLOW_LIB MACRO_SLOW_LIB SET_RC_TCL
export ABC_DRIVER_CELL ABC_LOAD_FF ABC_SCRIPT ADDER_MAP TIEHI_CELL TIELO_CELL LATCH_MAP
export SYNTH_DONT_USE WRAPPER_MODULES
export SCAN_CELL SCAN_GROUPS SCAN_CHAINS_PER_GROUP SCAN_LENGTH_SPREAD_PCT CLOCK_MUX_MODULE STAGGER_MODULE SYNC_MODULES
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER
export REGION_MAX_UTILIZATION PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN GPL_ROUTABILITY_MAX_DENSITY PLACE_DONT_USE CELL_PAD_SITES
export PLACE_REPAIR_TIMING PLACE_REPAIR_TNS_PCT PLACE_MAX_UTILIZATION MACRO_DIODES MACRO_DIODE_DISTANCE_UM
export SETUP_DERATE_LATE SETUP_DERATE_EARLY WNS_TARGET_NS MACRO_CLOCK_ADVANCE_NS FUNC_SDC

# Draw images without a display, and keep Python's caches out of the source tree
export QT_QPA_PLATFORM := offscreen
export PYTHONDONTWRITEBYTECODE := 1

# Stage commands owned with the floorplan and power grid
FLOORPLAN_CMD ?= $(OPENROAD_PY) flow/floorplan.py && $(OPENROAD_PY) flow/pins.py
PDN_CMD ?= $(OPENROAD) flow/pdn.tcl

.PHONY: all synth floorplan scan pdn global-place place report ir-estimate ci lane-equiv clean-flow FORCE
all: report

# Rewrite a stamp only when the content of its inputs or its settings changed
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(1) | cut -d' ' -f1; printf '%s\n' $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp $(notdir $@): inputs changed"; fi
endef

# 1 synthesis
synth: $(B)/1_synth.v $(REPORTS)/cells.rst

$(STAMPS)/synth: $(DESIGN_JSON) FORCE
	$(call stamp,$(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl $(SLOW_LIB) $(MACRO_SLOW_LIB) $(ADDER_MAP) $(LATCH_MAP),"$(ABC_SCRIPT)" "$(SYNTH_DONT_USE)" $(ABC_LOAD_FF) $(ABC_DRIVER_CELL) "$(WRAPPER_MODULES)")

$(B)/1_synth.v: $(STAMPS)/synth
	@mkdir -p $(LOGS)
	@echo "synth: $(words $(RTL_FILES)) source files"
	VERILOG_FILES="$(RTL_FILES)" yosys -q -l $(LOGS)/1_synth.log -c flow/synth.tcl
	@grep -E "Chip area|cells$$" $(REPORTS)/synth_stat.txt | tail -3

$(REPORTS)/cells.rst: $(B)/1_synth.v flow/count_cells.py
	$(PYTHON) flow/count_cells.py --netlist $< --liberty $(SLOW_LIB) --liberty $(MACRO_SLOW_LIB) \
	  --top $(DESIGN_NAME) --json $(REPORTS)/cells.json --rst $@

# 2 netlist database and floorplan
floorplan: $(B)/2_floorplan.odb

$(STAMPS)/netlist: $(B)/1_synth.v $(REPORTS)/cells.rst FORCE
	$(call stamp,$(B)/1_synth.v flow/read_netlist.tcl $(TECH_LEF) $(SC_LEF) $(MACRO_LEF),)

$(B)/2_1_floorplan.odb: $(STAMPS)/netlist
	$(OPENROAD) flow/read_netlist.tcl 2>&1 | tee $(LOGS)/2_1_netlist.log

$(STAMPS)/floorplan: $(B)/2_1_floorplan.odb FORCE
	$(call stamp,$(B)/2_1_floorplan.odb $(wildcard flow/floorplan.py flow/pins.py),"$(FLOORPLAN_CMD)")

$(B)/2_floorplan.odb: $(STAMPS)/floorplan
	($(FLOORPLAN_CMD)) 2>&1 | tee $(LOGS)/2_floorplan.log
	@test -s $@ || { echo "floorplan: $@ was not written"; exit 1; }

# 3 scan replacement, ahead of the grid
scan: $(B)/3_scan.odb

$(STAMPS)/scan: $(B)/2_floorplan.odb FORCE
	$(call stamp,$(B)/2_floorplan.odb $(B)/1_synth_scopes.tsv flow/scan_replace.py flow/scan_stitch.py,$(SCAN_CELL) "$(CLOCK_MUX_MODULE) $(STAGGER_MODULE) $(SYNC_MODULES)")

$(B)/3_scan.odb: $(STAMPS)/scan
	$(OPENROAD_PY) flow/scan_replace.py --input $(B)/2_floorplan.odb --scopes $(B)/1_synth_scopes.tsv \
	  --output $@ --report $(REPORTS)/scan_replace.txt 2>&1 | tee $(LOGS)/3_scan.log

# 4 power grid
pdn: $(B)/4_pdn.odb

$(STAMPS)/pdn: $(B)/3_scan.odb FORCE
	$(call stamp,$(B)/3_scan.odb $(wildcard flow/pdn.tcl flow/common.tcl),"$(PDN_CMD)")

$(B)/4_pdn.odb: $(STAMPS)/pdn
	($(PDN_CMD)) 2>&1 | tee $(LOGS)/4_pdn.log
	@test -s $@ || { echo "pdn: $@ was not written"; exit 1; }

# 5 placement and scan stitching
global-place: $(B)/5_2_stitch.odb

$(STAMPS)/regions: $(B)/4_pdn.odb FORCE
	$(call stamp,$(B)/4_pdn.odb flow/regions.py,$(REGION_MAX_UTILIZATION))

$(B)/4_1_regions.odb: $(STAMPS)/regions
	$(OPENROAD_PY) flow/regions.py create $(B)/4_pdn.odb $@ $(B)/4_1_blockages.tsv $(B)/4_1_modules.tsv \
	  2>&1 | tee $(LOGS)/4_1_regions.log
	@test -s $@ || { echo "regions: $@ was not written"; exit 1; }

$(STAMPS)/global_place: $(B)/4_1_regions.odb FORCE
	$(call stamp,$(B)/4_1_regions.odb $(B)/4_1_blockages.tsv $(B)/4_1_modules.tsv flow/global_place.tcl $(SDC_FILES) $(SET_RC_FILES),$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(PLACE_DENSITY) $(GPL_TIMING_DRIVEN) $(GPL_ROUTABILITY_DRIVEN) $(GPL_ROUTABILITY_MAX_DENSITY) $(GPL_RETRY_OVERFLOW) "$(PLACE_DONT_USE)" $(CELL_PAD_SITES))

$(B)/5_1_global.odb: $(STAMPS)/global_place
	if ! $(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOGS)/5_1_global.log; then \
	  echo "global_place: placement stopped, placing again with an overflow target of $(GPL_RETRY_OVERFLOW)"; \
	  GPL_OVERFLOW=$(GPL_RETRY_OVERFLOW) $(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOGS)/5_1_global_retry.log; \
	fi

$(STAMPS)/stitch: $(B)/5_1_global.odb FORCE
	$(call stamp,$(B)/5_1_global.odb $(B)/1_synth_scopes.tsv flow/scan_stitch.py,$(SCAN_GROUPS) $(SCAN_CHAINS_PER_GROUP) $(SCAN_LENGTH_SPREAD_PCT))

$(B)/5_2_stitch.odb: $(STAMPS)/stitch
	$(OPENROAD_PY) flow/scan_stitch.py --input $(B)/5_1_global.odb --scopes $(B)/1_synth_scopes.tsv \
	  --output $@ --chains $(B)/chains.txt 2>&1 | tee $(LOGS)/5_2_stitch.log

place: $(B)/5_place.odb

$(STAMPS)/place: $(B)/5_2_stitch.odb FORCE
	$(call stamp,$(B)/5_2_stitch.odb flow/place.tcl flow/common.tcl flow/buffer_chains.tcl flow/macro_diodes.tcl $(SDC_FILES) $(SET_RC_FILES),"$(PLACE_DONT_USE)" $(CELL_PAD_SITES) $(MACRO_DIODES) $(MACRO_DIODE_DISTANCE_UM) $(ANTENNA_CELL) $(PLACE_REPAIR_TIMING) $(PLACE_REPAIR_TNS_PCT) $(PLACE_MAX_UTILIZATION) $(MACRO_CLOCK_ADVANCE_NS))

$(B)/5_place.odb: $(STAMPS)/place
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/5_3_place.log
	$(OPENROAD_PY) flow/scan_stitch.py --check-only --input $@ --scopes $(B)/1_synth_scopes.tsv \
	  --chains $(B)/chains_placed.txt 2>&1 | tee $(LOGS)/5_4_chains.log

# 6 placed report
report: $(REPORTS)/place_timing.rpt

$(STAMPS)/report: $(B)/5_place.odb FORCE
	$(call stamp,$(B)/5_place.odb flow/report_place.tcl flow/common.tcl $(SDC_FILES) $(SET_RC_FILES),$(SETUP_DERATE_EARLY) $(SETUP_DERATE_LATE) $(WNS_TARGET_NS) $(MACRO_CLOCK_ADVANCE_NS))

$(REPORTS)/place_timing.rpt: $(STAMPS)/report
	$(OPENROAD) flow/report_place.tcl 2>&1 | tee $(LOGS)/6_report.log

# 6 early static IR estimate
ir-estimate: $(REPORTS)/ir_estimate.txt

$(STAMPS)/ir_estimate: $(B)/5_place.odb FORCE
	$(call stamp,$(B)/5_place.odb flow/ir_estimate.tcl flow/ir_common.tcl $(SDC_FILES),)

$(REPORTS)/ir_estimate.txt: $(STAMPS)/ir_estimate
	$(OPENROAD) flow/ir_estimate.tcl 2>&1 | tee $(LOGS)/6_ir_estimate.log

# Continuous integration: the bench with its mutants and coverage, the model, the reset check, the lane's
# equivalence with the frozen RTL, then the flow through global placement and its checks
CI_CHECKS := ci-function ci-model ci-xcheck ci-lane-equiv ci-antenna-script ci-macro-antenna ci-route-clean ci-flow ci-floorplan ci-early
.PHONY: $(CI_CHECKS)

# Run every check of a list, count the failures and fail at the end
define run_checks
	@passed=0; failed=0; \
	for check in $(2); do \
	  echo "$(1): running $$check"; \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else echo "$(1): $$check FAILED"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$(1): $$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

ci:
	$(call run_checks,ci,$(CI_CHECKS))

ci-function:
	@mkdir -p $(LOGS)
	signoff run signoff/$(DESIGN_NAME).toml -j $(NUM_THREADS) --only lock,design,bench,mutants,coverage \
	  --out build/ci/function 2>&1 | tee $(LOGS)/ci_function.log

ci-model:
	@mkdir -p $(LOGS)
	$(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py 2>&1 | tee $(LOGS)/ci_model.log

ci-xcheck:
	@mkdir -p $(LOGS)
	RESET_XCHECK_DIR=build/ci/xcheck bash scripts/reset_xcheck.sh 2>&1 | tee $(LOGS)/ci_xcheck.log

ci-lane-equiv lane-equiv:
	@mkdir -p $(LOGS)
	LANE_EQUIV_DIR=build/ci/lane_equiv bash scripts/lane_equiv.sh 2>&1 | tee $(LOGS)/lane_equiv.log

# The strict antenna summary on its cases: a clean run passes, a marker fails and a stopped run cannot pass
ci-antenna-script:
	@for entry in clean:0 one_gate_fault:1 stopped:2; do \
	  status=0; $(PYTHON) scripts/antenna_strict.py tests/cases/antenna/$${entry%:*}.lyrdb || status=$$?; \
	  if [[ $$status != $${entry#*:} ]]; then echo "ci-antenna-script: $${entry%:*} gave $$status"; exit 1; fi; \
	done; echo "ci-antenna-script: 3 cases as expected"

# The finish stage's antenna estimate for macro inputs (flow/macro_antenna.py) on three one-net databases that
# tests/cases/macro_antenna/make_case.py writes: its worst estimate and misses, and exit 2 for a missing database
ci-macro-antenna:
	@mkdir -p $(B)/ci/macro_antenna
	$(OPENROAD_PY) tests/cases/macro_antenna/make_case.py $(B)/ci/macro_antenna 2>&1 | tail -n 1
	@for entry in bare:213.6:1 diode_metal1:0.0:0 diode_metal3:213.6:1; do \
	  IFS=: read -r name worst misses <<< "$$entry"; \
	  $(OPENROAD_PY) flow/macro_antenna.py $(B)/ci/macro_antenna/$$name.odb --lef $(MACRO_LEF) --limit 200 \
	    > $(B)/ci/macro_antenna/$$name.txt 2>&1; \
	  grep -q "worst estimate $$worst at u_macro/B_BIST_ADDR\[0\]" $(B)/ci/macro_antenna/$$name.txt \
	    || { echo "ci-macro-antenna: $$name did not give $$worst"; cat $(B)/ci/macro_antenna/$$name.txt; exit 1; }; \
	  found=$$(grep -c "^macro_antenna: MISS" $(B)/ci/macro_antenna/$$name.txt || true); \
	  if [[ $$found != $$misses ]]; then echo "ci-macro-antenna: $$name gave $$found misses"; exit 1; fi; \
	done; \
	status=0; $(OPENROAD_PY) flow/macro_antenna.py $(B)/ci/macro_antenna/missing.odb --lef $(MACRO_LEF) --limit 200 \
	  || status=$$?; \
	if [[ $$status != 2 ]]; then echo "ci-macro-antenna: a missing database gave $$status"; exit 1; fi; \
	echo "ci-macro-antenna: 4 cases as expected"

# The stop of the detailed routes after the main route (flow/route_clean.tcl), with the router replaced by a
# stand-in that reports given marker counts (tests/cases/route_clean)
ROUTE_CASES := clean:0::0:"clean after 1 routes; wires stripped: $$" \
  cleared:4_0:two_shorts.rpt:0:"clean after 2 routes; wires stripped: n_a n_b n_c n_d$$" \
  stopped:4_4_4:two_shorts.rpt:1:"ERROR 4 router markers left after 3 detailed routes" \
  no_net:1_1_1:no_net.rpt:1:"name no signal net to route again" \
  unwritten:4_4_4::1:"cannot be read" \
  uncounted:::1:"is not a count"

ci-route-clean:
	@mkdir -p $(B)/ci/route_clean
	@for entry in $(ROUTE_CASES); do \
	  IFS=: read -r name counts report want text <<< "$$entry"; \
	  out=$(B)/ci/route_clean/$$name; rm -rf $$out; mkdir -p $$out; \
	  status=0; ROUTE_CASE_COUNTS="$${counts//_/ }" ROUTE_CASE_OUT=$$out \
	    ROUTE_CASE_REPORT=$${report:+$(CURDIR)/tests/cases/route_clean/$$report} \
	    $(OPENROAD) tests/cases/route_clean/run_case.tcl > $$out/log.txt 2>&1 || status=$$?; \
	  if [[ $$status != $$want ]] || ! grep -Eq "$${text//\"/}" $$out/log.txt; then \
	    echo "ci-route-clean: case $$name gave status $$status, want $$want and '$$text'"; cat $$out/log.txt; exit 1; \
	  fi; \
	done; \
	echo "ci-route-clean: 6 cases as expected"

ci-flow: $(B)/5_2_stitch.odb
	$(OPENROAD) flow/check_global.tcl 2>&1 | tee $(LOGS)/ci_flow.log

ci-floorplan: $(B)/5_2_stitch.odb
	$(OPENROAD_PY) scripts/check_floorplan.py 2>&1 | tee $(LOGS)/ci_floorplan.log

ci-early: $(B)/5_2_stitch.odb
	signoff run signoff/$(DESIGN_NAME).toml -j $(NUM_THREADS) --early $< --out $(B)/signoff_early 2>&1 | tee $(LOGS)/ci_early.log

clean-flow:
	rm -rf $(B)/*.odb $(B)/*.v $(STAMPS) $(REPORTS) $(LOGS)

# 6 to 9 clock tree, routing, finish and stream-out
include flow/stages_late.mk

# 10 hand-off views
include flow/views.mk
