# Clock tree, routing and stream-out stages

# Fast corner views
# The kit's only fast view of the macro is characterized at -55 C
FAST_LIB := $(STDCELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib
MACRO_FAST_LIB := $(SRAM_DIR)/lib/$(MACRO_NAME)_fast_1p32V_m55C.lib
SHIFT_SDC := constraints/scan_shift.sdc
CHECK_MODES := func mbist scan_shift scan_capture
REPAIR_MODES := func mbist scan_capture scan_shift
SETUP_MODES := func scan_capture scan_shift
HOLD_MODES := func mbist scan_capture scan_shift
# Repair every mode one corner at a time, as sign-off times it. With both corners loaded the shift clocks take the
# slow corner's latency up to their stagger gates at the fast corner too, and in func the port budgets follow the
# slow arrival, which hid fast-corner hold misses at the timestamp inputs.
SINGLE_CORNER_MODES := func mbist scan_capture scan_shift
# Mode of a last setup pass at the slow corner after every mode's hold repair, sizing only, empty for none
FINAL_SETUP_MODE := func

# Clock tree
# Keep leaves and the root within the Liberty fanout limit of 8
CTS_BUF_LIST := sg13g2_buf_4 sg13g2_buf_8
CTS_ROOT_BUF := sg13g2_buf_16
CTS_CLUSTER_SIZE := 8
CTS_CLUSTER_DIAMETER := 60
CTS_BUF_DISTANCE := 150
MACRO_ADVANCE_NS := 0.9
MACRO_ADVANCE_FAST_NS := 0.35
# Useful skew after the trees, before the repairs (flow/skew_cts.tcl), 0 to leave out
# Tried as run Y on run X's placement (runs/skew_y.rst): after the tree func setup -0.265 ns (TNS -48.8 ns)
# against -0.675 ns (TNS -129.8 ns), but at global route after its repair -0.972 ns (TNS -252.9 ns) against
# -0.925 ns (TNS -318.7 ns), because the worst paths run round the read-word and sweep-slot loop, which skew
# cannot shorten. Off until a detailed route shows it; the ECO's slow_fast session applies skew on the routed
# database instead.
CTS_USEFUL_SKEW := 0
CTS_REPAIR_TNS_PCT := 0
CTS_REPAIR_MAX_PASSES := 100
HOLD_MARGIN_NS := 0.03
HOLD_MAX_BUFFER_PCT := 10

# Routing
MIN_ROUTING_LAYER := Metal2
MAX_ROUTING_LAYER := Metal5
# Metal4 and Metal5 keep their whole capacity: over the turned macros Metal5 is blocked along the supply pin rows,
# and the rest of the overflow of runs L and A lay there and in the channels beside them. Vertical tracks bind in
# the lane channels (Metal2 and Metal4 demand about 30 of 42 tracks in every 20 um across them on run R), and with
# Metal2 at 0.35 global routing took long nets out through the west strip and back, 2.8 mm of guide for an
# 880 um net: run R's clock-tree database read -3.378 ns at global route with 0.35 on Metal2, -2.193 ns with
# 0.2 and -1.807 ns with 0.1, and with 0.65 on Metal2, 0.5 on Metal3 and 0.15 above it overflowed 10,438 edges.
# With the lane cores (run T) 0.1 on Metal2 overloads the detailed router instead: its first pass ended at 97,116
# markers, 49,258 of them Metal2 shorts, in 77 minutes on 12 threads, where 0.35 on Metal2 and 0.25 on Metal3
# gave no overflow and a first pass of 53,599 markers (18,938 Metal2 shorts), run N's count at its start, for
# 0.7 to 0.9 ns of setup at global route (runs/run_t_b973588.rst).
ROUTING_ADJUSTMENTS := Metal2 0.35 Metal3 0.25 Metal4 0.1 Metal5 0
# Passes of detailed routing, bounded: run M's route took 20 to 40 markers off a pass after its fourth, so markers
# left after this many are a listed miss rather than hours more of routing
DETAILED_ROUTE_ITERATIONS := 24
# Passes of each detailed route that follows an ECO or antenna repair on the routed database, and detailed routes
# in all (flow/route_clean.tcl): where markers are left after the passes, the nets they name are stripped and
# routed again, and markers left after the last route stop the stage. The router stops early once no marker is
# left. With 6 passes and no stop, run AD's finish stage went on with 4 Metal5 shorts between two leaf clock nets;
# run AB's main route took its last markers off in its seventh to twelfth passes.
ECO_ROUTE_ITERATIONS := 12
ECO_ROUTE_ATTEMPTS := 3
# Congested edges that global routing may leave to detailed routing, 0 for none, and its extra iterations
# Fifty extra iterations of run A took the overflow only from 369 to 154 cells, all beside or over the macros
GLOBAL_ROUTE_OVERFLOW_LIMIT := 600
# Congested edges up to which the repair at global route and the diodes ahead of detailed routing still run
GLOBAL_ROUTE_REPAIR_OVERFLOW := 20
GLOBAL_ROUTE_ITERATIONS := 12
# Repair design rules with global-route parasitics before detailed routing, 0 to leave out
GLOBAL_ROUTE_REPAIR := 1
# Maximum transition for that repair, a tenth of the 7.5 ns period. On run U's tree (with the rail stacks under
# every strap) it made 1,199 slew fixes, 897 resized cells and 1,010 buffers, and setup at global route went from
# -1.718 to -1.100 ns; with the rail stacks under every fourth strap from -1.283 to -1.104 ns (TNS -791 to -714 ns)
GLOBAL_ROUTE_MAX_TRANSITION_NS := 0.75
# Setup sizing at global route after that repair: the share of failing endpoints it works on (0 to leave it out)
# and its passes. 20% and 30 passes took -1.104 to -0.741 ns in 2,728 s on 3 threads on run U's tree.
GLOBAL_ROUTE_SETUP_TNS_PCT := 20
GLOBAL_ROUTE_SETUP_PASSES := 30

# Timing ECO, as MODE:CORNER sessions: clock fanout and spread, design rules, setup and hold at slow, hold at fast
# All eight sessions ran through on run N's routed database (runs/eco_n_92d2534.rst). It starts with func at both
# corners, which clocks registers later where their inputs fail and their outputs have room (flow/useful_skew.tcl)
# and repairs hold at both corners: on run X's routed database it took func setup from -0.909 to -0.783 ns and TNS
# from -145.2 to -82.3 ns, touching 684 nets (runs/run_x_e609c08.rst). Then comes func at the slow corner, whose
# setup sizing keeps every resized cell in place (ECO_SIZE_IN_PLACE, flow/size_in_place.tcl): with the legalizer
# free to move them, that session took run U from -2.618 to -4.969 ns and run V from -1.961 to -3.963 ns
# (runs/run_x_e609c08.rst); kept in place on run Z's ECO database it took -0.598 to -0.383 ns after the reroute
# (runs/run_aa.rst). The scan_capture slow session comes ahead of it: on run AA it came after and moved 8 leaf
# clock buffers of the shared register trees, which cost func setup 0.033 ns that no later session timed, and the
# func slow session's clock buffer copies had no parasitics while it sized (it kept 0.115 of the 0.446 ns it
# estimated). Ahead of it, that session's clock moves are routed and extracted before func is sized. A second
# func slow session sizes from the first one's routed result (on run Z's ECO database -0.383 to -0.344 ns). Then
# come the fast hold sessions of scan_capture, shift and func. On run AB the two func slow sessions' sizing left
# scan setup 16 ps short at one endpoint, which no later slow session timed, so scan_capture slow runs once more
# after them.
ECO_SESSIONS := func:slow_fast scan_capture:slow func:slow func:slow scan_capture:slow scan_capture:fast \
  scan_shift:fast func:fast
ECO_SETUP_TNS_PCT := 100
# Setup sizing of a slow session keeps each resized cell in its place, or gives it its former master back and
# sizes again without it, up to this many rounds (flow/size_in_place.tcl); 0 lets the legalizer move them
ECO_SIZE_IN_PLACE := 1
ECO_SIZE_ROUNDS := 4
# Pin swaps in the ECO's setup sizing. A swapped pin has no extracted wire until the next extraction, so the
# sizing's estimate overstates them: on a copy of run AA's ECO database a func slow session with them estimated
# -0.575 ns and routed to -0.779 ns, without them -0.812 ns and -0.786 ns. On run AB's database the session with
# them gained far more after the reroute than the one without estimated (runs/run_ab.rst), so they stay in.
ECO_PIN_SWAP := 1
# Modes whose slow ECO session repairs slew, capacitance and fanout. Not scan_capture: on run X its repair put a
# sg13g2_buf_1 fanout buffer on a lane net that rerouted to 0.357 pF and cost func setup 1.3 ns
# (runs/run_x_e609c08.rst), since that mode's timing cannot see the functional paths it slows. Not func either:
# on run Z's ECO database its repair put 21 buffers on 17 nets over the resizer's fanout limit (sign-off's
# electrical check had passed them), whose new nets routed to as much as 1,931 um, and the session ended at
# -1.421 ns against -0.383 ns without that repair (runs/run_aa.rst).
ECO_DESIGN_RULE_MODES := mbist scan_shift
# Useful skew in a session of both corners (MODE:slow_fast, flow/useful_skew.tcl): the setup slack each later
# clocked register's input aims at, the fast corner's delay over the slow corner's for its hold budget, the least
# delay worth a group of registers, and the rounds
USEFUL_SKEW_MARGIN_NS := 0.05
USEFUL_SKEW_FAST_RATIO := 0.45
USEFUL_SKEW_MIN_NS := 0.08
USEFUL_SKEW_ROUNDS := 3
# Test-mode hold that bounds the skew, timed on the routed database before the sessions (flow/hold_slack.tcl).
# On run X the func-only bound let a later clock take a sweep register's hold in scan_capture at the slow corner,
# and that session's hold repair put a 0.687 ns delay cell on config_merge[1], which then started the worst func
# path (-0.783 to -1.268 ns).
SKEW_HOLD_PROBES := scan_capture:slow scan_capture:fast scan_shift:slow scan_shift:fast mbist:fast
SKEW_HOLD_FILES = $(foreach probe,$(SKEW_HOLD_PROBES),$(REPORTS)/skew_hold_$(subst :,_,$(probe)).tsv)
# The buffer that the ECO stage puts at a port that meets logic directly (scan ports under case analysis)
PORT_BUFFER_CELL := sg13g2_buf_4
# The buffer that the first ECO session puts at each macro pin within the margin of the macro's capacitance or
# slew limit (64 fF, 0.595 ns): 129 pins of run X's routed database at 10%
MACRO_PIN_BUFFER_CELL := sg13g2_buf_4
MACRO_PIN_MARGIN := 0.1
CLOCK_MAX_FANOUT := 8
# Widest spread (width plus height) of a clock buffer's loads before the far ones get a copy of the buffer
CLOCK_MAX_SPAN_UM := 300
# A leaf clock buffer farther than this from its loads' centre moves there (flow/clock_leaves.tcl)
# At 100 um, a trial on run T's tree moved 209 leaf buffers and left no clock pin over 150 ps at the typical
# corner in a placement estimate
CLOCK_MAX_DRIVER_DISTANCE_UM := 100

# Finish
ANTENNA_CELL := sg13g2_antennanp
ANTENNA_ITERATIONS := 5
ANTENNA_MARGIN_PCT := 30
# Repair antennas after detailed routing, with another detailed route; 0 leaves them as a listed miss
# On since the repair and its route ran through on run N's database after the ECO
FINISH_ANTENNA_REPAIR := 1
# Rounds of repair and detailed route at most while nets break the antenna rule
FINISH_ANTENNA_ROUNDS := 3
# Macro inputs whose estimated ratio with the SRAM's own metal (flow/macro_antenna.py) reaches the flag get a
# diode at the pin, for up to this many rounds of routing; the limit is the technology LEF's cumulative area
# ratio for the metals. On run AC's routed database without the ECO the estimate put 3 pins at 150 or more
# (214.6, 184.8 and 156.4), and the deck reported the first alone, at 215.9.
MACRO_ANTENNA_LIMIT := 200
MACRO_ANTENNA_FLAG := 150
MACRO_ANTENNA_ROUNDS := 2
# Hold-only ECO sessions (flow/eco.tcl, ECO_HOLD_ONLY) after each finish round's reroutes, every mode at both
# corners: a session repairs hold only where it fails, and the stage repeats the antenna round and the sessions
# until no session changes anything, for up to FINISH_HOLD_ROUNDS rounds, or stops. On run AD the finish stage's
# antenna repair put two diodes on lane 2's 2.3 mm group 2 test-clock net and rerouted it; that group's shift
# clock then arrived 0.127 ns later, and scan_capture fast hold read -0.095 ns where the ECO's database met it.
FINISH_HOLD_SESSIONS := func:fast mbist:fast scan_capture:fast scan_shift:fast func:slow mbist:slow \
  scan_capture:slow scan_shift:slow
FINISH_HOLD_ROUNDS := 3
FILL_CELLS := sg13g2_fill_2 sg13g2_fill_1
RCX_RULES := $(PLATFORM_DIR)/IHP_rcx_patterns.rules
STDCELL_GDS := $(STDCELL_DIR)/gds/sg13g2_stdcell.gds
MACRO_GDS := $(SRAM_DIR)/gds/$(MACRO_NAME).gds
LAYER_MAP := $(PLATFORM_DIR)/sg13g2.map
# Allow the empty bit-cell frames that the SRAM's own GDS contains
GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_.*
HOLD_BUFFER_LIMIT_PCT := 10

export FAST_LIB MACRO_FAST_LIB SHIFT_SDC HOLD_MODES CTS_BUF_LIST CTS_ROOT_BUF CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER
export CTS_USEFUL_SKEW CTS_BUF_DISTANCE MACRO_ADVANCE_NS MACRO_ADVANCE_FAST_NS SETUP_MODES CTS_REPAIR_TNS_PCT CTS_REPAIR_MAX_PASSES HOLD_MARGIN_NS HOLD_MAX_BUFFER_PCT
export GLOBAL_ROUTE_REPAIR GLOBAL_ROUTE_MAX_TRANSITION_NS GLOBAL_ROUTE_SETUP_TNS_PCT GLOBAL_ROUTE_SETUP_PASSES MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTING_ADJUSTMENTS DETAILED_ROUTE_ITERATIONS ECO_ROUTE_ITERATIONS ECO_ROUTE_ATTEMPTS GLOBAL_ROUTE_OVERFLOW_LIMIT GLOBAL_ROUTE_REPAIR_OVERFLOW GLOBAL_ROUTE_ITERATIONS
export ECO_DESIGN_RULE_MODES USEFUL_SKEW_MARGIN_NS USEFUL_SKEW_FAST_RATIO USEFUL_SKEW_MIN_NS USEFUL_SKEW_ROUNDS
export PORT_BUFFER_CELL MACRO_PIN_BUFFER_CELL MACRO_PIN_MARGIN ECO_SETUP_TNS_PCT ECO_SIZE_IN_PLACE ECO_SIZE_ROUNDS ECO_PIN_SWAP CLOCK_MAX_FANOUT CLOCK_MAX_SPAN_UM CLOCK_MAX_DRIVER_DISTANCE_UM FINISH_ANTENNA_REPAIR FINISH_ANTENNA_ROUNDS FINISH_HOLD_SESSIONS FINISH_HOLD_ROUNDS MACRO_ANTENNA_LIMIT MACRO_ANTENNA_FLAG MACRO_ANTENNA_ROUNDS ANTENNA_CELL ANTENNA_ITERATIONS ANTENNA_MARGIN_PCT FILL_CELLS RCX_RULES STDCELL_GDS MACRO_GDS LAYER_MAP REPORTS

CONSTRAINT_FILES = $(wildcard constraints/*.sdc constraints/*.tcl)

.PHONY: cts route eco finish gds

# Report a stage's timing in every mode at both corners
define report_stage
	rm -f $(B)/$(1).spef
	for mode in $(CHECK_MODES); do \
	  for corner in slow fast; do \
	    MODE=$$mode CORNER=$$corner STAGE=$(1) DATABASE=$(2) $(OPENROAD) flow/report_final.tcl 2>&1 \
	      | tee $(LOGS)/report_$(1)_$${mode}_$$corner.log; \
	  done; \
	done
	cat $(foreach mode,$(CHECK_MODES),$(REPORTS)/timing_$(1)_$(mode)_slow.txt $(REPORTS)/timing_$(1)_$(mode)_fast.txt) \
	  > $(REPORTS)/timing_$(1).txt
endef

# 6 clock tree, with hold repaired in every mode
cts: $(B)/6_cts.odb

$(STAMPS)/cts: $(B)/5_place.odb FORCE
	$(call stamp,$(B)/5_place.odb flow/cts_shift.tcl flow/whole.tcl flow/cts.tcl flow/clock_leaves.tcl flow/skew_cts.tcl flow/useful_skew.tcl flow/repair_mode.tcl flow/buffer_chains.tcl flow/common.tcl $(CONSTRAINT_FILES) $(FAST_LIB) $(MACRO_FAST_LIB) $(SET_RC_FILES),"$(CTS_BUF_LIST)" $(CTS_ROOT_BUF) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) $(CTS_BUF_DISTANCE) $(MACRO_ADVANCE_NS) $(MACRO_ADVANCE_FAST_NS) $(CTS_REPAIR_TNS_PCT) $(CTS_REPAIR_MAX_PASSES) $(HOLD_MARGIN_NS) $(HOLD_MAX_BUFFER_PCT) $(CLOCK_MAX_DRIVER_DISTANCE_UM) "$(REPAIR_MODES)" "$(SETUP_MODES)" "$(HOLD_MODES)" "$(SINGLE_CORNER_MODES)" "$(FINAL_SETUP_MODE)" $(CTS_USEFUL_SKEW) $(USEFUL_SKEW_MARGIN_NS) $(USEFUL_SKEW_FAST_RATIO) $(USEFUL_SKEW_MIN_NS) $(USEFUL_SKEW_ROUNDS))

$(B)/6_cts.odb: $(STAMPS)/cts
	@mkdir -p $(LOGS) $(REPORTS)
	STAGE_SCRIPT=flow/cts.tcl /usr/bin/time -f "cts: %e s elapsed, %M kB" $(OPENROAD) flow/whole.tcl 2>&1 | tee $(LOGS)/6_0_cts.log
	STAGE_SCRIPT=flow/cts_shift.tcl /usr/bin/time -f "cts_shift: %e s elapsed, %M kB" $(OPENROAD) flow/whole.tcl 2>&1 | tee $(LOGS)/6_1_shift_tree.log
	cp $(B)/6_1_cts.odb $(B)/6_2_modes.odb
	if [[ "$(CTS_USEFUL_SKEW)" == 1 ]]; then \
	  STAGE_SCRIPT=flow/skew_cts.tcl /usr/bin/time -f "skew_cts: %e s elapsed, %M kB" $(OPENROAD) flow/whole.tcl 2>&1 \
	    | tee $(LOGS)/6_2_skew.log; \
	fi
	for mode in $(REPAIR_MODES); do \
	  sessions="slow_fast"; \
	  if [[ " $(SINGLE_CORNER_MODES) " == *" $$mode "* ]]; then sessions="fast slow"; fi; \
	  for corners in $$sessions; do \
	    MODE=$$mode CORNERS="$${corners/_/ }" /usr/bin/time -f "repair_mode $$mode $$corners: %e s elapsed, %M kB" \
	      $(OPENROAD) flow/repair_mode.tcl 2>&1 | tee $(LOGS)/6_2_$${mode}_$$corners.log; \
	  done; \
	done
	if [[ -n "$(FINAL_SETUP_MODE)" ]]; then \
	  MODE=$(FINAL_SETUP_MODE) CORNERS=slow FINAL_SETUP_PASS=1 \
	    /usr/bin/time -f "repair_mode $(FINAL_SETUP_MODE) final setup: %e s elapsed, %M kB" \
	    $(OPENROAD) flow/repair_mode.tcl 2>&1 | tee $(LOGS)/6_3_$(FINAL_SETUP_MODE)_final.log; \
	fi
	mv $(B)/6_2_modes.odb $@
	$(call report_stage,cts,$@)

# 7 global and detailed routing
route: $(B)/7_route.odb

$(STAMPS)/route: $(B)/6_cts.odb FORCE
	$(call stamp,$(B)/6_cts.odb flow/route.tcl flow/whole.tcl flow/common.tcl $(CONSTRAINT_FILES) $(SET_RC_FILES),"$(PLACE_DONT_USE)" $(GLOBAL_ROUTE_REPAIR) $(GLOBAL_ROUTE_MAX_TRANSITION_NS) $(GLOBAL_ROUTE_SETUP_TNS_PCT) $(GLOBAL_ROUTE_SETUP_PASSES) $(PLACE_MAX_UTILIZATION) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) "$(ROUTING_ADJUSTMENTS)" $(DETAILED_ROUTE_ITERATIONS) $(GLOBAL_ROUTE_OVERFLOW_LIMIT) $(GLOBAL_ROUTE_REPAIR_OVERFLOW) $(GLOBAL_ROUTE_ITERATIONS) $(ANTENNA_CELL) $(ANTENNA_ITERATIONS) $(ANTENNA_MARGIN_PCT) $(ROUTE_THREADS))

$(B)/7_route.odb: $(STAMPS)/route
	@mkdir -p $(LOGS) $(REPORTS)
	NUM_THREADS=$(ROUTE_THREADS) STAGE_SCRIPT=flow/route.tcl /usr/bin/time -f "route: %e s elapsed, %M kB" $(OPENROAD_ROUTE) flow/whole.tcl 2>&1 | tee $(LOGS)/7_route.log
	$(call report_stage,global_route,$(B)/7_1_global_route.odb)
	$(call report_stage,route,$@)

# 7 timing ECO on the routed database, one session for each mode and corner listed
eco: $(B)/7_eco.odb

$(STAMPS)/eco: $(B)/7_route.odb FORCE
	$(call stamp,$(B)/7_route.odb flow/eco.tcl flow/route_clean.tcl flow/size_in_place.tcl flow/whole.tcl flow/clock_leaves.tcl flow/useful_skew.tcl flow/hold_slack.tcl flow/extract.tcl flow/corner_rc.tcl flow/common.tcl $(CONSTRAINT_FILES) $(SET_RC_FILES),"$(ECO_SESSIONS)" "$(ECO_DESIGN_RULE_MODES)" "$(SKEW_HOLD_PROBES)" $(USEFUL_SKEW_MARGIN_NS) $(USEFUL_SKEW_FAST_RATIO) $(USEFUL_SKEW_MIN_NS) $(USEFUL_SKEW_ROUNDS) $(ECO_SETUP_TNS_PCT) $(ECO_SIZE_IN_PLACE) $(ECO_SIZE_ROUNDS) $(ECO_PIN_SWAP) $(PORT_BUFFER_CELL) $(MACRO_PIN_BUFFER_CELL) $(MACRO_PIN_MARGIN) $(CLOCK_MAX_FANOUT) $(CLOCK_MAX_SPAN_UM) $(CLOCK_MAX_DRIVER_DISTANCE_UM) $(PLACE_MAX_UTILIZATION) $(CTS_REPAIR_MAX_PASSES) $(HOLD_MARGIN_NS) $(HOLD_MAX_BUFFER_PCT) $(ECO_ROUTE_ITERATIONS) $(ECO_ROUTE_ATTEMPTS) "$(ROUTING_ADJUSTMENTS)" $(GLOBAL_ROUTE_ITERATIONS) $(ROUTE_THREADS))

$(B)/7_eco.odb: $(STAMPS)/eco
	rm -f $(SKEW_HOLD_FILES)
	for probe in $(SKEW_HOLD_PROBES); do \
	  NUM_THREADS=2 MODE=$${probe%:*} CORNER=$${probe#*:} DATABASE=$(B)/7_route.odb SPEF=$(B)/route.spef \
	    OUTPUT=$(REPORTS)/skew_hold_$${probe/:/_}.tsv $(OPENROAD) flow/hold_slack.tcl \
	    > $(LOGS)/7_skew_hold_$${probe/:/_}.log 2>&1 & \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	tail -n 3 $(LOGS)/7_skew_hold_*.log; test $$status -eq 0
	cp $(B)/7_route.odb $(B)/7_eco_work.odb
	index=0; for session in $(ECO_SESSIONS); do \
	  index=$$((index + 1)); name=$${index}_$${session/:/_}; \
	  NUM_THREADS=$(ROUTE_THREADS) MODE=$${session%:*} CORNER=$${session#*:} ECO_SESSION=$$name ECO_INPUT=$(B)/7_eco_work.odb ECO_OUTPUT=$(B)/7_eco_work.odb \
	    USEFUL_SKEW_HOLD_FILES="$(SKEW_HOLD_FILES)" \
	    STAGE_SCRIPT=flow/eco.tcl /usr/bin/time -f "eco $$session: %e s elapsed, %M kB" $(OPENROAD_ROUTE) flow/whole.tcl 2>&1 | tee $(LOGS)/7_eco_$$name.log; \
	done
	mv $(B)/7_eco_work.odb $@

# 8 antennas, fill and final views
finish: $(B)/final.odb

$(STAMPS)/finish: $(B)/7_eco.odb FORCE
	$(call stamp,$(B)/7_eco.odb flow/finish.tcl flow/fill.tcl flow/route_clean.tcl flow/macro_antenna.py flow/whole.tcl flow/common.tcl flow/macro_diodes.tcl flow/eco.tcl flow/size_in_place.tcl flow/clock_leaves.tcl flow/useful_skew.tcl flow/extract.tcl flow/corner_rc.tcl $(CONSTRAINT_FILES) $(SET_RC_FILES),$(MACRO_DIODES) $(MACRO_DIODE_DISTANCE_UM) $(MACRO_ANTENNA_LIMIT) $(MACRO_ANTENNA_FLAG) $(MACRO_ANTENNA_ROUNDS) $(ANTENNA_CELL) $(ANTENNA_ITERATIONS) "$(FILL_CELLS)" "$(ROUTING_ADJUSTMENTS)" $(GLOBAL_ROUTE_ITERATIONS) $(ECO_ROUTE_ITERATIONS) $(ECO_ROUTE_ATTEMPTS) $(FINISH_ANTENNA_REPAIR) $(FINISH_ANTENNA_ROUNDS) "$(FINISH_HOLD_SESSIONS)" $(FINISH_HOLD_ROUNDS) $(HOLD_MARGIN_NS) $(HOLD_MAX_BUFFER_PCT) $(PLACE_MAX_UTILIZATION) $(ROUTE_THREADS))

# Rounds of antennas (flow/finish.tcl) and hold-only ECO sessions until no session changes anything, then fill
$(B)/final.odb: $(STAMPS)/finish
	@mkdir -p $(LOGS) $(REPORTS)
	cp $(B)/7_eco.odb $(B)/8_work.odb
	for round in $$(seq 1 $(FINISH_HOLD_ROUNDS)); do \
	  FINISH_ROUND=$$round FINISH_INPUT=$(B)/8_work.odb FINISH_OUTPUT=$(B)/8_work.odb NUM_THREADS=$(ROUTE_THREADS) \
	    STAGE_SCRIPT=flow/finish.tcl /usr/bin/time -f "finish round $$round: %e s elapsed, %M kB" \
	    $(OPENROAD_ROUTE) flow/whole.tcl 2>&1 | tee $(LOGS)/8_finish_$$round.log; \
	  touched=0; index=0; \
	  for session in $(FINISH_HOLD_SESSIONS); do \
	    index=$$((index + 1)); name=finish$${round}_$${index}_$${session/:/_}; \
	    rm -f $(B)/8_eco_status; \
	    NUM_THREADS=$(ROUTE_THREADS) MODE=$${session%:*} CORNER=$${session#*:} ECO_SESSION=$$name ECO_HOLD_ONLY=1 \
	      ECO_STATUS=$(B)/8_eco_status ECO_INPUT=$(B)/8_work.odb ECO_OUTPUT=$(B)/8_work.odb \
	      STAGE_SCRIPT=flow/eco.tcl /usr/bin/time -f "hold $$name: %e s elapsed, %M kB" \
	      $(OPENROAD_ROUTE) flow/whole.tcl 2>&1 | tee $(LOGS)/8_hold_$$name.log; \
	    count=$$(awk '$$1 == "touched" { print $$2 }' $(B)/8_eco_status); \
	    if [[ -z "$$count" ]]; then echo "finish: ERROR session $$name wrote no status"; exit 1; fi; \
	    touched=$$((touched + count)); \
	  done; \
	  echo "finish: round $$round, hold-only sessions touched $$touched nets" | tee -a $(LOGS)/8_finish_rounds.log; \
	  if [[ $$touched -eq 0 ]]; then break; fi; \
	  if [[ $$round -eq $(FINISH_HOLD_ROUNDS) ]]; then \
	    echo "finish: ERROR hold repair still changed the layout in round $$round of $(FINISH_HOLD_ROUNDS)"; exit 1; \
	  fi; \
	done
	NUM_THREADS=$(ROUTE_THREADS) STAGE_SCRIPT=flow/fill.tcl /usr/bin/time -f "fill: %e s elapsed, %M kB" \
	  $(OPENROAD_ROUTE) flow/whole.tcl 2>&1 | tee $(LOGS)/8_fill.log
	$(call report_stage,final,$@)
	$(PYTHON) scripts/hold_buffer_area.py $(REPORTS)/final_cells.tsv --limit-pct $(HOLD_BUFFER_LIMIT_PCT) \
	  2>&1 | tee $(REPORTS)/hold_buffer_area.txt

# 9 stream-out
gds: $(B)/final.gds

$(B)/final.gds: $(B)/final.odb flow/stream_gds.py
	/usr/bin/time -f "gds: %e s elapsed, %M kB" $(PYTHON_EXE) flow/stream_gds.py --def $(B)/final.def \
	  --lef $(TECH_LEF) --lef $(SC_LEF) --lef $(MACRO_LEF) --gds $(STDCELL_GDS) --gds $(MACRO_GDS) \
	  --map $(LAYER_MAP) --top $(DESIGN_NAME) --allow-empty '$(GDS_ALLOW_EMPTY)' --output $@ 2>&1 | tee $(LOGS)/9_gds.log

# 11 the project's own checks on the final database
SCAN_SIM_DIR := $(B)/scan_sim
SHIFT_IR_DIR := $(B)/shift_ir
OWN_CHECKS := scan-chains scan-sim shift-ir hold-buffers floorplan-targets reset-xcheck antenna-strict
.PHONY: $(OWN_CHECKS) own-checks signoff

# Chain and stagger-group description for hand-off
scan-chains: $(B)/final.odb
	@mkdir -p $(VIEWS)
	$(OPENROAD_PY) scripts/scan_chains.py $< --tsv $(VIEWS)/scan_chains.tsv --rst $(VIEWS)/scan_chains.rst \
	  2>&1 | tee $(LOGS)/11_scan_chains.log

# Shift and capture through every chain of the final netlist
scan-sim: $(B)/final.odb
	bash scripts/scan_sim.sh --out $(SCAN_SIM_DIR) $< 2>&1 | tee $(LOGS)/11_scan_sim.log

# Static IR at the worst quarter of the shift load
shift-ir: $(B)/final.odb
	$(PYTHON) scripts/shift_ir.py --database $< --out $(SHIFT_IR_DIR) --threads $(NUM_THREADS) \
	  2>&1 | tee $(LOGS)/11_shift_ir.log

# Hold buffers in every mode against the cell area
hold-buffers: $(B)/final.odb
	$(PYTHON) scripts/hold_buffer_area.py $(REPORTS)/final_cells.tsv --limit-pct $(HOLD_BUFFER_LIMIT_PCT) \
	  2>&1 | tee $(REPORTS)/hold_buffer_area.txt

# Utilization, outline, keep-outs, pin sides, side strips, layers and chains
floorplan-targets: $(B)/final.odb
	$(OPENROAD_PY) scripts/check_floorplan.py --legal $(B)/final.odb 2>&1 | tee $(LOGS)/11_floorplan.log

# Antenna ratios on the final layout with the gates and metal inside the macros, by the kit's antenna deck with
# a driver or diode counted only from the metal that joins it: the deck as installed counts a diode that only a
# higher metal joins, and check_antennas sees nothing inside a macro. The three edits are checked, since an
# edit that no longer matches the deck would leave its plain rules running.
ANTENNA_DECK_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_STRICT_DIR := $(B)/antenna_strict
# The deck writes a report path that is not absolute into the folder of its input, so every path it gets is
# made absolute. Its own thread count, since the deck may run beside other work.
ANTENNA_STRICT_THREADS ?= $(NUM_THREADS)

$(ANTENNA_STRICT_DIR)/antenna.lyrdb: $(B)/final.gds
	@mkdir -p $(ANTENNA_STRICT_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECK_DIR)'|" $(ANTENNA_DECK_DIR)/antenna.drc \
	  > $(ANTENNA_STRICT_DIR)/strict.drc
	grep -q "put('has_diode', 0)" $(ANTENNA_STRICT_DIR)/strict.drc
	grep -q '{ "d" => diode, var =>' $(ANTENNA_STRICT_DIR)/strict.drc
	grep -q 'area(d) > 0.16 ? 0 : area(#{var})' $(ANTENNA_STRICT_DIR)/strict.drc
	/usr/bin/time -f "antenna_strict: %e s elapsed, %M kB" klayout -b -r $(ANTENNA_STRICT_DIR)/strict.drc \
	  -rd input=$(abspath $<) -rd topcell=$(DESIGN_NAME) -rd report=$(abspath $@.part) \
	  -rd threads=$(ANTENNA_STRICT_THREADS) -rd log=$(abspath $(LOGS)/11_antenna_strict_deck.log) 2>&1 \
	  | tee $(LOGS)/11_antenna_strict.log
	mv $@.part $@

antenna-strict: $(ANTENNA_STRICT_DIR)/antenna.lyrdb
	$(OPENROAD_PY) scripts/antenna_strict.py $< --database $(B)/final.odb --output $(REPORTS)/antenna_strict.txt \
	  2>&1 | tee $(LOGS)/11_antenna_strict_summary.log

# No control output unknown after reset
reset-xcheck:
	RESET_XCHECK_DIR=$(B)/xcheck bash scripts/reset_xcheck.sh 2>&1 | tee $(LOGS)/11_reset_xcheck.log

own-checks:
	$(call run_checks,own-checks,$(OWN_CHECKS))

# 12 sign-off of the whole block from a clean checkout
# Both halves run even when the first fails, so that one run lists every miss
# The views and hand-off reports follow the sign-off run, whose workload activity and IR check they read
signoff:
	@mkdir -p $(LOGS)
	$(MAKE) --no-print-directory gds
	status=0; \
	signoff run signoff/$(DESIGN_NAME).toml -j $(NUM_THREADS) --record 2>&1 | tee $(LOGS)/12_signoff.log || status=1; \
	$(MAKE) --no-print-directory views handoff || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status
