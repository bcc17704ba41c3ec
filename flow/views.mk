# Hand-off views and reports

HANDOFF := $(patsubst %/,%,$(dir $(B)))/handoff
HANDOFF_WORK := $(B)/handoff_work
# Keep the chain description of the scan-chains check out of the hand-off, which has its own with a header
VIEWS := $(HANDOFF_WORK)

# Corners and modes
VIEW_CORNERS := slow typ fast
VIEW_MODES := func mbist scan_shift scan_capture
TYP_LIB := $(STDCELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib
MACRO_TYP_LIB := $(SRAM_DIR)/lib/$(MACRO_NAME)_typ_1p20V_25C.lib
CORNER_LIBS_slow := $(SLOW_LIB) $(MACRO_SLOW_LIB)
CORNER_LIBS_typ := $(TYP_LIB) $(MACRO_TYP_LIB)
CORNER_LIBS_fast := $(FAST_LIB) $(MACRO_FAST_LIB)
VIEW_LIBS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/lib/$(DESIGN_NAME)_$(mode)_$(corner).lib))

# Clock that each mode's dynamic power is charged to in its models
POWER_CLOCK_func := core_clk
POWER_CLOCK_mbist := core_clk
POWER_CLOCK_scan_shift := scan_clk
POWER_CLOCK_scan_capture := scan_clk
# Sign-off run whose activity gives the models' functional power and whose IR check gives the functional IR report
SIGNOFF_DIR ?= build/signoff/$(DESIGN_NAME)
# Workload activity for the models' power: sign-off's, once a sign-off run has written it, else the timer's default
VIEW_ACTIVITY ?= $(wildcard $(SIGNOFF_DIR)/activity/activity.tcl)
VIEW_ACTIVITY_MODES := func
# Set VIEW_PARASITICS to placement and VIEW_DATABASE to a placed database to try the views before routing
VIEW_PARASITICS ?= extracted
VIEW_DATABASE ?= $(B)/final.odb

# Abstract pin cut-outs
ABSTRACT_PIN_LAYER := Metal3
# Metal3's spacing to metal wider than 10 um, which the obstruction is
ABSTRACT_CUTOUT_UM := 0.6
# Test top around the abstract, with its pins this far outside the block's edges
ABSTRACT_TOP_MARGIN_UM := 40

# Largest difference of a port's timing between the models and the flat extracted design
MODEL_TOLERANCE_PCT := 2
MODEL_FLOOR_PS := 5
# Leave the reset ports out of the comparison, because the block bounds them with set_max_delay
# -ignore_clock_latency, while a model carries the clock latency inside its arc
MODEL_UNCOMPARED_PORTS := core_rst_n result_rst_n

export VIEW_CORNERS VIEW_MODES VIEW_PARASITICS VIEW_DATABASE VIEW_ACTIVITY VIEW_ACTIVITY_MODES
export HANDOFF_DIR := $(HANDOFF)
export HANDOFF_WORK

.PHONY: views handoff

# 10 hand-off views and their checks
VIEW_CHECKS := $(HANDOFF)/checks/views_check.txt $(HANDOFF)/checks/abstract_route.txt $(HANDOFF)/checks/model_timing.txt
views: $(HANDOFF)/$(DESIGN_NAME).gds $(VIEW_CHECKS)
	@cat $(VIEW_CHECKS) | grep -E "PASS|FAIL"

$(STAMPS)/views: $(VIEW_DATABASE) FORCE
	$(call stamp,$(VIEW_DATABASE) flow/views.tcl flow/abstract_lef.py $(CONSTRAINT_FILES) $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) $(foreach corner,$(VIEW_CORNERS),$(CORNER_LIBS_$(corner))) $(RCX_RULES) $(SET_RC_FILES) $(VIEW_ACTIVITY),"$(FILL_CELLS)" "$(VIEW_CORNERS)" "$(VIEW_MODES)" $(VIEW_PARASITICS) $(ABSTRACT_PIN_LAYER) $(ABSTRACT_CUTOUT_UM) "$(VIEW_ACTIVITY_MODES)")

# Layout with fill, as streamed by the gds target
$(HANDOFF)/$(DESIGN_NAME).gds: $(B)/final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

# Abstract, netlists and parasitics
$(HANDOFF)/$(DESIGN_NAME).lef: $(STAMPS)/views
	@mkdir -p $(LOGS) $(HANDOFF)
	VIEW=physical /usr/bin/time -f "views physical: %e s elapsed, %M kB" $(OPENROAD) flow/views.tcl 2>&1 \
	  | tee $(LOGS)/10_views_physical.log
	$(OPENROAD_PY) flow/abstract_lef.py --input $(HANDOFF_WORK)/$(DESIGN_NAME).raw.lef --output $@ \
	  --layer $(ABSTRACT_PIN_LAYER) --margin $(ABSTRACT_CUTOUT_UM) --database $(VIEW_DATABASE) 2>&1 \
	  | tee $(LOGS)/10_views_abstract.log

# Netlist that the scan simulation reads, with any net named like an instance renamed
$(HANDOFF)/netlist/$(DESIGN_NAME)_scan.v: $(HANDOFF)/$(DESIGN_NAME).lef
	$(PYTHON) scripts/scan_probes.py --netlist $(HANDOFF)/netlist/$(DESIGN_NAME).v --out $(HANDOFF_WORK)/scan_probes.svh \
	  --renamed $@ 2>&1 | tee $(LOGS)/10_views_scan_netlist.log

# Copy the constraints of every mode as sign-off reads them
# They are copied rather than written by write_sdc, which would drop the written reason of each exception
$(HANDOFF)/sdc/func.sdc: $(STAMPS)/views
	rm -rf $(HANDOFF)/sdc
	mkdir -p $(HANDOFF)/sdc
	cp $(CONSTRAINT_FILES) $(HANDOFF)/sdc/

# Copy them again for the timing models and their check, without driving cells
# write_timing_model adds a port's driving cell into its arcs, and the top then adds its own driver again
$(HANDOFF_WORK)/sdc/func.sdc: $(STAMPS)/views
	rm -rf $(HANDOFF_WORK)/sdc
	mkdir -p $(HANDOFF_WORK)/sdc
	cp $(CONSTRAINT_FILES) $(HANDOFF_WORK)/sdc/
	sed -i '/^set_driving_cell/d' $(HANDOFF_WORK)/sdc/*

# Timing model of one mode and corner with its early copy, each in a session of its own
$(HANDOFF)/lib/$(DESIGN_NAME)_%.lib: $(HANDOFF)/$(DESIGN_NAME).lef $(HANDOFF_WORK)/sdc/func.sdc
	VIEW=timing MODE=$(patsubst %_$(lastword $(subst _, ,$*)),%,$*) CORNER=$(lastword $(subst _, ,$*)) \
	  CORNER_LIBS="$(CORNER_LIBS_$(lastword $(subst _, ,$*)))" \
	  POWER_CLOCK=$(POWER_CLOCK_$(patsubst %_$(lastword $(subst _, ,$*)),%,$*)) \
	  /usr/bin/time -f "views $*: %e s elapsed, %M kB" $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/10_views_$*.log

# Read every view back, once for each netlist
$(HANDOFF)/checks/views_check.txt: $(VIEW_LIBS) $(HANDOFF)/sdc/func.sdc $(HANDOFF)/netlist/$(DESIGN_NAME)_scan.v
	@mkdir -p $(HANDOFF)/checks
	rm -f $(LOGS)/10_views_check.log
	failed=0; \
	for netlist in $(DESIGN_NAME).v $(DESIGN_NAME)_power.v; do \
	  VIEW=check NETLIST=$$netlist CORNER_LIBS="$(CORNER_LIBS_slow)" $(OPENROAD) flow/views.tcl 2>&1 \
	    | tee -a $(LOGS)/10_views_check.log || failed=1; \
	done; \
	grep -h "^views:" $(LOGS)/10_views_check.log > $@.new; \
	mv $@.new $@; \
	test $$failed -eq 0

# Route a test top to every pin of the abstract
$(HANDOFF)/checks/abstract_route.txt: $(HANDOFF)/$(DESIGN_NAME).lef flow/abstract_route.tcl
	@mkdir -p $(HANDOFF)/checks
	ABSTRACT_LEF=$< ABSTRACT_WORK=$(HANDOFF_WORK)/abstract_route ABSTRACT_TOP_MARGIN_UM=$(ABSTRACT_TOP_MARGIN_UM) \
	  ABSTRACT_PIN_LAYER=$(ABSTRACT_PIN_LAYER) /usr/bin/time -f "abstract route: %e s elapsed, %M kB" \
	  $(OPENROAD) flow/abstract_route.tcl 2>&1 | tee $(LOGS)/10_abstract_route.log
	grep "^abstract_route:" $(LOGS)/10_abstract_route.log > $@

# Time every model in a wrapper against the flat extracted design, mode by mode and corner by corner
MODEL_FIGURES := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_WORK)/model_ports/$(mode)_$(corner).model.txt))
$(HANDOFF_WORK)/model_ports/%.model.txt: $(HANDOFF)/lib/$(DESIGN_NAME)_%.lib $(HANDOFF_WORK)/sdc/func.sdc flow/model_ports.tcl
	@mkdir -p $(HANDOFF_WORK)/model_ports
	for role in flat model; do \
	  MODE=$(patsubst %_$(lastword $(subst _, ,$*)),%,$*) CORNER=$(lastword $(subst _, ,$*)) ROLE=$$role \
	    CORNER_LIBS="$(CORNER_LIBS_$(lastword $(subst _, ,$*)))" sta -no_splash -exit flow/model_ports.tcl 2>&1 \
	    | tee $(LOGS)/10_model_$*_$$role.log; \
	done

$(HANDOFF)/checks/model_timing.txt: $(MODEL_FIGURES) flow/model_compare.py
	@mkdir -p $(HANDOFF)/checks
	$(PYTHON) flow/model_compare.py --folder $(HANDOFF_WORK)/model_ports --modes "$(VIEW_MODES)" \
	  --corners "$(VIEW_CORNERS)" --tolerance-pct $(MODEL_TOLERANCE_PCT) --floor-ps $(MODEL_FLOOR_PS) \
	  --leave-out "$(MODEL_UNCOMPARED_PORTS)" --report $@.new 2>&1 | tee $(LOGS)/10_model_compare.log
	mv $@.new $@

# 11 test and power hand-off
HANDOFF_REPORTS := $(HANDOFF)/test/scan_chains.rst $(HANDOFF)/test/scan_sim.txt $(HANDOFF)/test/bist_sim.txt \
  $(HANDOFF)/power/ir_func.txt $(HANDOFF)/power/ir_shift.txt
handoff: $(HANDOFF_REPORTS)
	@grep -hE "^(scan_chains|scan_sim|bist|ir_func|ir_shift): (PASS|FAIL)" $(HANDOFF_REPORTS) $(LOGS)/11_handoff_scan_chains.log

# Chain and stagger-group description of the final database
$(HANDOFF)/test/scan_chains.rst: $(B)/final.odb scripts/scan_chains.py
	@mkdir -p $(HANDOFF)/test $(LOGS)
	$(OPENROAD_PY) scripts/scan_chains.py $< --header --tsv $(HANDOFF)/test/scan_chains.tsv --rst $@ 2>&1 \
	  | tee $(LOGS)/11_handoff_scan_chains.log

# Gate-level scan simulation of the netlist handed off
$(HANDOFF)/test/scan_sim.txt: $(HANDOFF)/netlist/$(DESIGN_NAME)_scan.v $(HANDOFF)/test/scan_chains.rst scripts/scan_sim.sh
	bash scripts/scan_sim.sh --out $(HANDOFF_WORK)/scan_sim $< 2>&1 | tee $(LOGS)/11_handoff_scan_sim.log
	{ echo "Gate-level scan simulation of $(abspath $<)"; \
	  echo "Generated by scripts/scan_sim.sh, which traces the chains of that netlist itself"; echo; \
	  grep -E "^(icarus|verilator): (PASS|FAIL|INFO)|^INFO " $(LOGS)/11_handoff_scan_sim.log; echo; \
	  sed -n '/^scan_sim: summary/,$$p' $(LOGS)/11_handoff_scan_sim.log; } > $@

# Memory BIST simulation, which is sign-off's gatesim run on the final netlist
# The report judges the run, so that a failed run still leaves its items in the report
$(HANDOFF)/test/bist_sim.txt: $(B)/final.odb $(DESIGN_JSON) $(wildcard tb/*.sv) scripts/handoff_reports.py
	@mkdir -p $(HANDOFF)/test
	signoff run signoff/$(DESIGN_NAME).toml -j $(NUM_THREADS) --only gatesim --out $(HANDOFF_WORK)/gatesim 2>&1 \
	  | tee $(LOGS)/11_handoff_gatesim.log || true
	$(PYTHON) scripts/handoff_reports.py bist --signoff $(HANDOFF_WORK)/gatesim --database $< --output $@

# Functional IR, read from the sign-off run's ir check each time, because that run is not a file that make tracks
$(HANDOFF)/power/ir_func.txt: $(B)/final.odb scripts/handoff_reports.py FORCE
	@mkdir -p $(HANDOFF)/power
	$(PYTHON) scripts/handoff_reports.py ir-func --signoff $(SIGNOFF_DIR) --database $< --output $@ 2>&1 \
	  | tee $(LOGS)/11_handoff_ir_func.log

# Shift IR at the worst quarter of the shift frame with random fill
# The report judges the run from its figures and its SHIFT IR line
$(HANDOFF)/power/ir_shift.txt: $(B)/final.odb $(HANDOFF)/$(DESIGN_NAME).lef scripts/shift_ir.py scripts/shift_ir.tcl \
  scripts/handoff_reports.py
	@mkdir -p $(HANDOFF)/power
	$(PYTHON) scripts/shift_ir.py --database $< --out $(HANDOFF_WORK)/shift_ir --threads $(NUM_THREADS) 2>&1 \
	  | tee $(LOGS)/11_handoff_shift_ir.log || true
	$(PYTHON) scripts/handoff_reports.py ir-shift --shift $(HANDOFF_WORK)/shift_ir --lef $(HANDOFF)/$(DESIGN_NAME).lef \
	  --database $< --output $@ 2>&1 | tee $(LOGS)/11_handoff_ir_shift.log
