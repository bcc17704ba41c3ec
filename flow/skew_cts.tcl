# Useful skew after the clock trees, before the repair of each mode
# The functional constraints at both corners with placement parasitics: setup at the slow corner decides which
# registers take a later clock and hold at the fast corner bounds the delay (flow/useful_skew.tcl). The repair
# sessions that follow size and buffer against the skewed trees.
set start [clock seconds]
set_thread_count $::env(NUM_THREADS)
set build $::env(BUILD_DIR)
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] useful_skew.tcl]

read_db $build/6_2_modes.odb
define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner slow $::env(MACRO_SLOW_LIB)
read_liberty -corner fast $::env(FAST_LIB)
read_liberty -corner fast $::env(MACRO_FAST_LIB)
source $::env(SET_RC_TCL)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_dont_use $::env(PLACE_DONT_USE)
estimate_parasitics -placement
puts "skew_cts: before"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

proc estimate_parasitics_for_skew {} { estimate_parasitics -placement }
apply_useful_skew skew_cts $::env(USEFUL_SKEW_MARGIN_NS) $::env(HOLD_MARGIN_NS) $::env(USEFUL_SKEW_FAST_RATIO) \
  $::env(USEFUL_SKEW_MIN_NS) $::env(USEFUL_SKEW_ROUNDS)

detailed_placement
check_placement
global_connect
estimate_parasitics -placement
puts "skew_cts: after"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
write_db $build/6_2_modes.odb
puts "skew_cts: done in [expr {[clock seconds] - $start}] s"
