# Flow settings by stage

# Design
DESIGN_JSON ?= design.json
DESIGN_NAME := yaupon_pkt
BUILD_DIR ?= build/flow
NUM_THREADS ?= 8
# Threads of the stages that route in detail (route, eco, finish); the router's result is the same for a given
# count, so a run record names it
ROUTE_THREADS ?= $(NUM_THREADS)

# Kit views, read where they lie
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
STDCELL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACRO_NAME := RM_IHPSG13_2P_256x32_c2_bm_bist
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
MACRO_LEF := $(SRAM_DIR)/lef/$(MACRO_NAME).lef
# Standard-cell timing views: the flow platform's copies (revision 0.1.3), the views that sign-off times with. The
# library's own folder holds revision 0.1.4, whose pin capacitance ranges are wider: timed with them, run U's final
# database read func setup -3.359 ns at the slow corner where sign-off read -3.185 ns on the same SPEF, and with the
# platform's views -3.185 ns (runs/f6_correlation.rst).
STDCELL_LIB_DIR := $(PLATFORM_DIR)/lib
SLOW_LIB := $(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_SLOW_LIB := $(SRAM_DIR)/lib/$(MACRO_NAME)_slow_1p08V_125C.lib
# Wire RC for the estimates of placement, the clock trees and global routing: the platform's values with each
# layer's capacitance fitted to run U's routed extraction (flow/rc_correlate.py). With the platform's values run
# U's global route read -1.706 ns against -2.618 ns extracted after routing; with the fitted ones -2.898 ns.
# flow/wire_rc.tcl applies those nominal values at each corner's capacitance scale (flow/corner_rc.tcl: the slow
# corner at the maximum wire capacitance and the fast one at the minimum, as sign-off times them).
SET_RC_TCL := flow/wire_rc.tcl
SET_RC_FILES := $(SET_RC_TCL) flow/corner_rc.tcl flow/set_rc.tcl

# Synthesis
ABC_DRIVER_CELL := sg13g2_buf_4
ABC_LOAD_FF := 6.0
# Map for the least delay, then buffer and size; the stock speed script gives slow logic on this kit.
# The script takes no delay target, because a target lets ABC give up delay for area.
ABC_SCRIPT := +strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c
ADDER_MAP := $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
TIEHI_CELL := sg13g2_tiehi L_HI
TIELO_CELL := sg13g2_tielo L_LO
LATCH_MAP := $(PLATFORM_DIR)/cells_latch.v
# Keep every flop a plain sg13g2_dfrbpq_1, so that one scan twin serves them all
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_1 sg13g2_dfrbp_2 \
  sg13g2_dfrbpq_2 sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 \
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_ebufn_2 sg13g2_ebufn_4 \
  sg13g2_ebufn_8 sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8 sg13g2_antennanp
WRAPPER_MODULES := pkt_clock_mux pkt_clock_gate pkt_sync pkt_reset_sync pkt_scan_stagger pkt_sram

# Scan
SCAN_CELL := sg13g2_sdfrbpq_1
SCAN_GROUPS := 4
SCAN_CHAINS_PER_GROUP := 4
SCAN_LENGTH_SPREAD_PCT := 5
CLOCK_MUX_MODULE := pkt_clock_mux
STAGGER_MODULE := pkt_scan_stagger
SYNC_MODULES := pkt_sync pkt_reset_sync

# Signal layers, which global placement's congestion estimate uses as well
MIN_ROUTING_LAYER := Metal2
MAX_ROUTING_LAYER := Metal5

# Module fences for global placement
# A fence may hold cells up to this share of its area before placement adds buffers, below PLACE_DENSITY with
# room for the buffers of repair (about 15% of cell area); the east strip holds 50.7% since it takes the cone
# from the last chain stage into the readout
REGION_MAX_UTILIZATION := 0.55

# Global placement
PLACE_DENSITY := 0.62
# Timing-driven placement inside the fences runs once the nets between modules are held from the resizer, but in
# run Q it spread the lanes so that global routing overflowed on 10,043 edges (14.5 m of wire against run P's 9.3 m
# and no overflow), so the fences are placed for wire length and placement repair meets timing
GPL_TIMING_DRIVEN := 0
GPL_ROUTABILITY_DRIVEN := 1
# Highest density that routability-driven placement inflates a bin to. With the default of 0.99 the netlist of
# 1c29a5a stopped in the lane 2 fence (GPL-0305, below), and the retry at an overflow of 0.15 left cells so
# bunched that global routing had 641 congested edges (7.67 m of wire for run Z, 9.90 m). With 0.9 the first
# placement converges at 0.1 overflow, and a global route straight after it left 0 congested edges at 7.75 m
# (run Z's placement, same probe: 10 edges, 7.60 m; runs/run_aa.rst)
GPL_ROUTABILITY_MAX_DENSITY := 0.9
# Overflow target of a second global placement when the first stops. With the netlist of 1c29a5a the lane 2 fence,
# its cells inflated by 20% for routability, stayed at 0.12 to 0.14 overflow against the default 0.1 for 2,000
# iterations until the step length ran to infinity (GPL-0305)
GPL_RETRY_OVERFLOW := 0.15
PLACE_DONT_USE := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp \
  sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8

# Repair and detailed placement
CELL_PAD_SITES := 1
PLACE_REPAIR_TIMING := 1
PLACE_REPAIR_TNS_PCT := 100
PLACE_MAX_UTILIZATION := 75

# Diodes at the macros (flow/macro_diodes.tcl): with MACRO_DIODES 1, a macro input or a gate that a macro output
# drives keeps a diode on its net within MACRO_DIODE_DISTANCE_UM of it, measured from the halo's edge at a macro
# pin, put in by placement and topped up by the finish stage. Off: with them (run AC, 728ef60) the route stage took
# 11,475 s against run AB's 4,800 s and setup after the global route's repair read -1.704 ns against -1.446 ns,
# from a placement and clock tree equal to run AB's to the ps; after the ECO and the finish stage's 1,462 more
# diodes, 1,173 of them over 15 um from their pins, setup read -1.312 ns against -0.649 ns (runs/run_ad.rst). The
# finish stage's estimate (flow/macro_antenna.py) gives a diode at the pin to each macro input that needs one.
MACRO_DIODES := 0
MACRO_DIODE_DISTANCE_UM := 15

# Placed timing report
SETUP_DERATE_LATE := 1.05
SETUP_DERATE_EARLY := 0.95
WNS_TARGET_NS := -0.375
MACRO_CLOCK_ADVANCE_NS := 0.85
FUNC_SDC ?= constraints/func.sdc
