# Global and detailed routing
set start [clock seconds]
set_thread_count $::env(NUM_THREADS)
set build $::env(BUILD_DIR)
set reports $::env(REPORTS)

# Read the clock-tree database and the functional constraints
read_db $build/6_cts.odb
define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner slow $::env(MACRO_SLOW_LIB)
read_liberty -corner fast $::env(FAST_LIB)
read_liberty -corner fast $::env(MACRO_FAST_LIB)
source $::env(SET_RC_TCL)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Route signals and clocks from Metal2 to Metal5
# TopMetal1 carries the block grid and TopMetal2 belongs to the chip, so neither takes signals.
source [file join [file dirname [info script]] common.tcl]
set max_level [set_global_routing_layers]
set supply_rows [block_macro_supply_rows route]

# Route globally, stopping on any overflow unless a limit is given
# With GLOBAL_ROUTE_OVERFLOW_LIMIT above zero the global router hands up to that many congested edges to the
# detailed router, after GLOBAL_ROUTE_ITERATIONS extra iterations, and stops on more.
set overflow_limit $::env(GLOBAL_ROUTE_OVERFLOW_LIMIT)
set congestion_report $reports/global_route_congestion.rpt
file delete -force $congestion_report
if {$overflow_limit > 0} {
  global_route -congestion_report_file $congestion_report -verbose -allow_congestion \
    -congestion_iterations $::env(GLOBAL_ROUTE_ITERATIONS)
} else {
  global_route -congestion_report_file $congestion_report -verbose
}
set overflowed [count_report_violations $congestion_report]
puts "route: $overflowed congested edges left to detailed routing, limit $overflow_limit"
if {$overflowed > $overflow_limit} {
  puts "route: ERROR $overflowed congested edges exceed the limit of $overflow_limit"
  exit 1
}
puts "route: global route done at [expr {[clock seconds] - $start}] s"

# Stop if any guide lies above the signal layers
set guides_above 0
foreach net [[ord::get_db_block] getNets] {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] > $max_level} {
      incr guides_above
    }
  }
}
if {$guides_above > 0} {
  puts "route: ERROR $guides_above global-route guides lie above $::env(MAX_ROUTING_LAYER)"
  exit 1
}
puts "route: no guide above $::env(MAX_ROUTING_LAYER)"

# Repair design rules with global-route parasitics
# Placement estimates miss the detours that global routing takes where a lane channel's vertical tracks run
# short, and so the load and slew of a long net on a weak gate. repair_design buffers those nets, followed by
# legalization and an incremental global route of the nets that changed. A sizing pass for setup follows, bounded
# to a share of the failing endpoints and a number of passes, since each move reroutes its nets globally.
estimate_parasitics -global_routing
puts "route: at global route before repair"
report_worst_slack -max -digits 3
report_tns -digits 3
set repair_report $reports/global_route_repair.rpt
file delete -force $repair_report

# Legalize the cells that a repair changed, route their nets again and stop on more overflow than the limit
proc legalize_and_reroute {done what} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::repair_report
  connect_supplies route
  check_placement
  set overflowed [count_report_violations $::repair_report]
  puts "route: $done at [expr {[clock seconds] - $::start}] s, $overflowed congested edges after $what"
  if {$overflowed > $::overflow_limit} {
    puts "route: ERROR $overflowed congested edges after $what exceed the limit of $::overflow_limit"
    exit 1
  }
  return $overflowed
}

# Up to GLOBAL_ROUTE_REPAIR_OVERFLOW congested edges leave the repair and the diodes below in: on the tree of
# 8884e18 global routing left 4 edges, each one net over a capacity of 0 where lane 1's logic nets cross into the
# top edge of lane 1 memory 3, and without the repair setup read -4.210 ns going into detailed routing
set repair_overflow $::env(GLOBAL_ROUTE_REPAIR_OVERFLOW)
if {$::env(GLOBAL_ROUTE_REPAIR) && $overflowed <= $repair_overflow} {
  set_dont_use $::env(PLACE_DONT_USE)
  # repair_design leaves constant nets alone, and test_mode reaches every clock mux
  unset_case_analysis [get_ports {test_mode bist_mode}]
  # Bound transitions well below the kit's 2.51 ns, whose limit leaves weak gates on detoured nets with 1 to 2 ns
  # slews on the worst lane paths: on run U's tree this repair took setup at global route from -1.718 to -1.100 ns
  set_max_transition $::env(GLOBAL_ROUTE_MAX_TRANSITION_NS) [current_design]
  repair_design
  set_case_analysis 0 [get_ports {test_mode bist_mode}]
  set overflowed [legalize_and_reroute "design rules repaired" "repair"]

  # Size for setup with global-route parasitics, on the worst share of the failing endpoints
  # Sizing and pin swaps only, under the same transition limit. On run U's tree with the rail stacks under every
  # fourth strap, after the design-rule repair, 20% of the endpoints over 30 passes took setup at global route
  # from -1.104 to -0.741 ns and TNS from -714 to -148 ns (1,363 cells resized, 377 pin swaps, 2,728 s on
  # 3 threads), with hold at +0.002 ns and no overflow after the incremental route.
  if {$::env(GLOBAL_ROUTE_SETUP_TNS_PCT) > 0} {
    estimate_parasitics -global_routing
    repair_timing -setup -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_last_gasp \
      -repair_tns $::env(GLOBAL_ROUTE_SETUP_TNS_PCT) -max_passes $::env(GLOBAL_ROUTE_SETUP_PASSES) \
      -max_utilization $::env(PLACE_MAX_UTILIZATION)
    set overflowed [legalize_and_reroute "setup sized" "sizing"]
  }
} elseif {$::env(GLOBAL_ROUTE_REPAIR)} {
  puts "route: repair at global route left out, because global routing left $overflowed congested edges, over\
    $repair_overflow"
} else {
  puts "route: repair at global route left out, GLOBAL_ROUTE_REPAIR is 0"
}

# Protect long nets with diodes ahead of detailed routing
# Every later round of repair costs another detailed route, so the rule gets a margin here. With congestion
# left, each round's incremental global route reroutes for the whole overflow again, for about a minute a
# pass over many passes, so the diodes then wait for the finish stage, after detailed routing.
if {$overflowed > $repair_overflow} {
  puts "route: antenna repair left to the finish stage, because global routing left $overflowed congested edges,\
    over $repair_overflow"
} else {
  repair_antennas $::env(ANTENNA_CELL) -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_MARGIN_PCT)
  connect_supplies route
  check_placement
  puts "route: antennas repaired at [expr {[clock seconds] - $start}] s"
}

# Judge timing at global route, after repair and diodes
estimate_parasitics -global_routing
puts "route: at global route after repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
write_db $build/7_1_global_route.odb

# Route in detail from Metal1 to Metal5
set layers Metal1-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $layers
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1
puts "route: detailed route done at [expr {[clock seconds] - $start}] s"

lift_macro_supply_rows $supply_rows

# Count the router's markers
set markers [count_report_violations $reports/route_drc.rpt]
puts "route: $markers router markers"
set figures [open $reports/route_figures.txt w]
puts $figures "router_markers $markers"
puts $figures "route_seconds [expr {[clock seconds] - $start}]"
close $figures

write_db $build/7_route.odb
puts "route: done in [expr {[clock seconds] - $start}] s"
