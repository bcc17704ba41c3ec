# Hand-off views

VIEWS := $(B)/views
VIEWS_WORK := $(B)/views_work
VIEW_CORNERS := slow fast
CORNER_LIBS_slow := $(SLOW_LIB) $(MACRO_SLOW_LIB)
CORNER_LIBS_fast := $(FAST_LIB) $(MACRO_FAST_LIB)
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN_NAME)_$(corner).lib)
# Functional mode holds these ports by case analysis or leaves them to the scan clock, so the models give them no arc
VIEW_UNTIMED_PORTS := bist_mode test_mode scan_en scan_in* scan_out* scan_phase*
# Set VIEW_PARASITICS to placement to try the views on a database that is not routed, which writes no SPEF
VIEW_PARASITICS ?= extracted

export VIEW_CORNERS VIEW_UNTIMED_PORTS VIEW_PARASITICS

.PHONY: views

# 10 hand-off views
views: $(REPORTS)/views_check.txt

$(STAMPS)/views: $(B)/final.odb FORCE
	$(call stamp,$(B)/final.odb flow/views.tcl $(CONSTRAINT_FILES) $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) $(CORNER_LIBS_slow) $(CORNER_LIBS_fast) $(RCX_RULES),"$(FILL_CELLS)" "$(VIEW_CORNERS)" "$(VIEW_UNTIMED_PORTS)" $(VIEW_PARASITICS))

# Abstract, netlists and parasitics
$(VIEWS)/$(DESIGN_NAME).lef: $(STAMPS)/views
	@mkdir -p $(LOGS) $(VIEWS)
	VIEW=physical /usr/bin/time -f "views physical: %e s elapsed, %M kB" $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/10_views_physical.log

# Copy the constraints of every mode as sign-off reads them
# They are copied rather than written by write_sdc, which would drop the written reason of each exception
$(VIEWS)/sdc/$(notdir $(FUNC_SDC)): $(STAMPS)/views
	rm -rf $(VIEWS)/sdc
	mkdir -p $(VIEWS)/sdc
	cp $(CONSTRAINT_FILES) $(VIEWS)/sdc/

# Copy them again for the timing models, with no driving cell on the clock ports
$(VIEWS_WORK)/sdc/$(notdir $(FUNC_SDC)): $(STAMPS)/views
	rm -rf $(VIEWS_WORK)/sdc
	mkdir -p $(VIEWS_WORK)/sdc
	cp $(CONSTRAINT_FILES) $(VIEWS_WORK)/sdc/
	sed -i '/^set_driving_cell/s/\[all_inputs\]/[all_inputs -no_clocks]/' $(VIEWS_WORK)/sdc/*

# Timing model of one corner
$(VIEWS)/$(DESIGN_NAME)_%.lib: $(VIEWS)/$(DESIGN_NAME).lef $(VIEWS_WORK)/sdc/$(notdir $(FUNC_SDC))
	VIEW=timing CORNER=$* CORNER_LIBS="$(CORNER_LIBS_$*)" MODEL_SDC=$(VIEWS_WORK)/sdc/$(notdir $(FUNC_SDC)) \
	  /usr/bin/time -f "views $*: %e s elapsed, %M kB" $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/10_views_$*.log

# Read every view back, once for each netlist
$(REPORTS)/views_check.txt: $(VIEW_LIBS) $(VIEWS)/sdc/$(notdir $(FUNC_SDC))
	@mkdir -p $(REPORTS)
	rm -f $(LOGS)/10_views_check.log
	failed=0; \
	for netlist in $(DESIGN_NAME).v $(DESIGN_NAME)_power.v; do \
	  VIEW=check NETLIST=$$netlist CORNER_LIBS="$(CORNER_LIBS_slow)" $(OPENROAD) flow/views.tcl 2>&1 \
	    | tee -a $(LOGS)/10_views_check.log || failed=1; \
	done; \
	test $$failed -eq 0
	grep -h "^views:" $(LOGS)/10_views_check.log > $@
