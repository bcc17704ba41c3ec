# Functional clock trees
set start [clock seconds]
set_thread_count $::env(NUM_THREADS)
set build $::env(BUILD_DIR)

# Read the placed database at both corners with the functional constraints
read_db $build/5_place.odb
define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner slow $::env(MACRO_SLOW_LIB)
read_liberty -corner fast $::env(FAST_LIB)
read_liberty -corner fast $::env(MACRO_FAST_LIB)
source $::env(SET_RC_TCL)
source [file join [file dirname [info script]] common.tcl]
read_sdc $::env(FUNC_SDC)
set_dont_use $::env(PLACE_DONT_USE)
estimate_parasitics -placement

# Build the core and result clock trees
# Keep the tree off non-default rules, because repair_timing on such a tree stops with ODB-0445.
# Leave out the builder's latency balancing across the clock muxes, because it delays every branch to the
# slowest one with buffers above the muxes, which no launch and capture pair shares.
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -macro_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -apply_ndr none -dont_use_dummy_load -no_insertion_delay
puts "cts: trees built at [expr {[clock seconds] - $start}] s"

# Move leaf buffers that the builder left far from their registers to the registers' centre
source [file join [file dirname [info script]] clock_leaves.tcl]
move_far_clock_buffers cts $::env(CLOCK_MAX_DRIVER_DISTANCE_UM)

# Drive each clock port's wire to its tree root with buffers
# The builder puts the root at the centre of the sinks and leaves the wire from the pin to it unbuffered, which
# the port's driving cell then has to charge.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
foreach port {core_clk result_clk} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set pin_box [$bterm getBBox]
  set pin_x [expr {[$pin_box xCenter] / double($units)}]
  set pin_y [expr {[$pin_box yCenter] / double($units)}]
  set root_x $pin_x
  set root_y $pin_y
  foreach iterm [$net getITerms] {
    set location [[$iterm getInst] getLocation]
    set root_x [expr {[lindex $location 0] / double($units)}]
    set root_y [expr {[lindex $location 1] / double($units)}]
  }
  set length [expr {abs($root_x - $pin_x) + abs($root_y - $pin_y)}]
  set stages [expr {max(1, int($length / $::env(CTS_BUF_DISTANCE)))}]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set x [expr {$pin_x + ($root_x - $pin_x) * $stage / $stages}]
    set y [expr {$pin_y + ($root_y - $pin_y) * $stage / $stages}]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $::env(CTS_ROOT_BUF) -location [list $x $y] \
      -buffer_name ${port}_trunk -net_name ${port}_trunk_net
    set net [$bterm getNet]
    set next $net
    while {$next ne ""} {
      set net $next
      set next ""
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match ${port}_trunk* [[$iterm getInst] getName]]} {
          set next [[[$iterm getInst] findITerm X] getNet]
        }
      }
    }
  }
  puts [format "cts: %s drives %.0f um to its tree root through %d buffers" $port $length $stages]
}

# Time the trees
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Trace a clock net back through the tree's buffers to its port
proc clock_source {net} {
  foreach bterm [$net getBTerms] { return [$bterm getName] }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [clock_source [[[$iterm getInst] findITerm A] getNet]]
    }
  }
  return ""
}

# Delay one input pin by a cell placed at its instance
proc delay_input {inst pin cell name} {
  set location [$inst getLocation]
  insert_buffer -buffer_cell $cell -load_pins [get_pins "[$inst getName]/$pin"] \
    -location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]] \
    -buffer_name $name -net_name ${name}_net
}

# Sort the core clock muxes into register and macro branches, and the lanes' registers
set register_muxes {}
set memory_muxes {}
set register_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_mux2_2" || ![string match *clock_mux.u_mux [$inst getName]]} continue
  if {[clock_source [[$inst findITerm A0] getNet]] ne "core_clk"} continue
  set sinks [clock_sinks [[$inst findITerm X] getNet]]
  if {![llength $sinks]} {
    puts "cts: ERROR [$inst getName] clocks nothing"
    exit 1
  }
  set lane ""
  regexp {^g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane
  if {[[[$block findInst [file dirname [lindex $sinks 0]]] getMaster] isBlock]} {
    dict set memory_muxes $lane [list $inst $sinks]
  } else {
    lappend register_muxes [list $inst $sinks]
    if {$lane ne ""} { dict lappend register_pins $lane {*}$sinks }
  }
}
set lanes [lsort [dict keys $memory_muxes]]
puts "cts: [llength $register_muxes] register muxes and [llength $lanes] macro muxes on core_clk"
if {$lanes ne {0 1 2 3} || [lsort [dict keys $register_pins]] ne {0 1 2 3}} {
  puts "cts: ERROR expected a macro mux and register muxes in each of lanes 0 to 3"
  exit 1
}

# Bring the small register branches up to the mean register arrival
# The shared units' branches are a few levels shallower than the lanes'. Their registers would otherwise be
# clocked up to 0.6 ns early, against the lanes on every path between them and against the port budgets.
set all_registers {}
foreach entry $register_muxes { lappend all_registers {*}[lindex $entry 1] }
set target [mean_arrival $all_registers max]
set balance_cells 0
for {set round 1} {$round <= 8} {incr round} {
  set inserted 0
  foreach entry $register_muxes {
    lassign $entry inst sinks
    set need [expr {$target - [mean_arrival $sinks max]}]
    if {$need >= 0.65} {
      set cell sg13g2_dlygate4sd3_1
    } elseif {$need >= 0.3} {
      set cell sg13g2_dlygate4sd1_1
    } elseif {$need >= 0.12} {
      set cell sg13g2_buf_2
    } elseif {$need >= 0.05} {
      # Groups of one lane differ by up to 0.22 ns in median arrival without this step (run R), which every path
      # between the groups of a lane carries
      set cell sg13g2_buf_1
    } else {
      continue
    }
    delay_input $inst A0 $cell clock_balance
    incr inserted
  }
  incr balance_cells $inserted
  if {$inserted == 0} break
  estimate_parasitics -placement
}
puts [format "cts: register branches brought up to %.3f ns with %d cells, mean now %.3f ns" \
  $target $balance_cells [mean_arrival $all_registers max]]

# Move one load pin to another net
proc move_load {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Remove tree buffers left without a load, working up from a net
proc prune_branch {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
    }
    if {$loads > 0 || $driver eq ""} return
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    puts "cts: removed [$inst getName], which drove only the moved macro branch"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# Count a net's loads
proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr loads }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

# Arrival at the output of a net's driver
proc net_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
    }
  }
  return 0.0
}

# List the tree nets above a net, nearest first, that can take one more load within the fanout limit
proc upstream_nets {net} {
  set nets {}
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} break
    set net [[[$driver getInst] findITerm A] getNet]
    if {[llength [$net getBTerms]] == 0 && [load_count $net] < $::env(CTS_CLUSTER_SIZE)} { lappend nets $net }
  }
  return $nets
}

# Measure a lane's macro advance at both corners
proc lane_advance {lane} {
  set registers [dict get $::register_pins $lane]
  set macro_pins [lindex [dict get $::memory_muxes $lane] 1]
  return [list [expr {[mean_arrival $registers max] - [mean_arrival $macro_pins max]}] \
    [expr {[mean_arrival $registers min] - [mean_arrival $macro_pins min]}]]
}

# Hang each lane's macro mux higher in the tree
# The macro branch must arrive the advance ahead of the lane's registers, so its mux takes the core clock from
# the nearest tree net that arrives by the registers' arrival less the advance and the branch's own delay.
set advance $::env(MACRO_ADVANCE_NS)
set floor_slow $::env(MACRO_CLOCK_ADVANCE_NS)
set floor_fast $::env(MACRO_ADVANCE_FAST_NS)
foreach lane $lanes {
  lassign [dict get $memory_muxes $lane] mux macro_pins
  set input [$mux findITerm A0]
  set input_arrival [get_property [get_pins "[$mux getName]/A0"] arrival_max_rise]
  set branch [expr {[mean_arrival $macro_pins max] - $input_arrival}]
  set target [expr {[mean_arrival [dict get $register_pins $lane] max] - $advance - $branch}]
  set candidates [upstream_nets [$input getNet]]
  set level 0
  while {$level < [llength $candidates] - 1 && [net_arrival [lindex $candidates $level]] > $target} { incr level }
  # Climb as far as the tree goes: after a timing-driven placement lane 0 met the fast advance only at the fourth
  # level (runs/run_ab.rst)
  for {set attempt 1} {$level < [llength $candidates]} {incr attempt} {
    set old_net [$input getNet]
    set new_net [lindex $candidates $level]
    move_load $input $new_net
    if {$attempt == 1} { prune_branch $old_net }
    estimate_parasitics -placement
    lassign [lane_advance $lane] slow fast
    puts [format "cts: lane %d macro branch %.3f ns, input wanted by %.3f ns, taken from %s: advance %.3f ns slow, %.3f ns fast" \
      $lane $branch $target [$new_net getName] $slow $fast]
    if {$slow >= $advance && $fast >= $floor_fast + 0.03} break
    incr level
  }
}

# Trim the advance with a cell where a tap came out early
# A tree level is a buffer and up to the buffer distance of wire, so a tap can overshoot by about 0.3 ns.
set trim_cells 0
foreach lane $lanes {
  set mux [lindex [dict get $memory_muxes $lane] 0]
  for {set round 1} {$round <= 6} {incr round} {
    lassign [lane_advance $lane] slow fast
    if {$slow - 0.27 >= $advance && $fast - 0.13 >= $floor_fast + 0.03} {
      set cell sg13g2_dlygate4sd1_1
    } elseif {$slow - 0.17 >= $advance && $fast - 0.09 >= $floor_fast + 0.03} {
      set cell sg13g2_buf_2
    } else {
      break
    }
    delay_input $mux A0 $cell macro_clock_trim
    incr trim_cells
    estimate_parasitics -placement
  }
}

# Report the advance by lane and stop on a lane below the floor
set advance_report [open $::env(REPORTS)/clock_advance.txt w]
set short 0
foreach lane $lanes {
  set registers [dict get $register_pins $lane]
  set macro_pins [lindex [dict get $memory_muxes $lane] 1]
  lassign [lane_advance $lane] slow fast
  set line [format "func   lane %d  macros %3d pins  registers %5d  insertion slow %.3f ns  advance slow %.3f ns  fast %.3f ns" \
    $lane [llength $macro_pins] [llength $registers] [mean_arrival $registers max] $slow $fast]
  puts "cts: $line"
  puts $advance_report $line
  if {$slow < $floor_slow || $fast < $floor_fast} { incr short }
}
puts $advance_report "func   balance cells $balance_cells  trim cells $trim_cells"
close $advance_report
if {$short > 0} {
  puts "cts: ERROR $short lanes have a macro clock advance under $floor_slow ns slow or $floor_fast ns fast"
  exit 1
}

# Legalize the tree and write it
detailed_placement
check_placement
global_connect
write_db $build/6_0_clock_tree.odb
puts "cts: done in [expr {[clock seconds] - $start}] s"
