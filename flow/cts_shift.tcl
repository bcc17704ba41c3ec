# Shift clock trees
set start [clock seconds]
set_thread_count $::env(NUM_THREADS)
set build $::env(BUILD_DIR)

# Read the functional trees in shift mode at both corners
read_db $build/6_0_clock_tree.odb
define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner slow $::env(MACRO_SLOW_LIB)
read_liberty -corner fast $::env(FAST_LIB)
read_liberty -corner fast $::env(MACRO_FAST_LIB)
source $::env(SET_RC_TCL)
source [file join [file dirname [info script]] common.tcl]
read_sdc $::env(SHIFT_SDC)
set_dont_use $::env(PLACE_DONT_USE)
estimate_parasitics -placement

# Find the stagger gates' outputs
set shift_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isCore] && [[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [string match u_scan_stagger.* [$inst getName]]} {
    lappend shift_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
puts "cts_shift: [llength $shift_nets] shift clock nets"
if {[llength $shift_nets] != 4} {
  puts "cts_shift: ERROR expected one net for each of the four groups"
  exit 1
}

# Spread each shift clock over its clock muxes
# Build these trees in shift mode, because the functional constraints stop the stagger gates and the tree builder would see no sink
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -apply_ndr none -dont_use_dummy_load -no_insertion_delay -clk_nets [join $shift_nets " "]
puts "cts_shift: trees built at [expr {[clock seconds] - $start}] s"

# The builder moves each stagger gate to the centre of the shift tree it drives, far from the scan clock's leaf
# buffer: move that buffer, and any other leaf buffer far from its loads, to its loads' centre
source [file join [file dirname [info script]] clock_leaves.tcl]
move_far_clock_buffers cts_shift $::env(CLOCK_MAX_DRIVER_DISTANCE_UM)

# Time the trees
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Sort the clock muxes into register and macro branches
set block [ord::get_db_block]
set register_muxes {}
set macro_muxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_mux2_2" || ![string match *clock_mux.u_mux [$inst getName]]} continue
  set sinks [clock_sinks [[$inst findITerm X] getNet]]
  if {![llength $sinks]} {
    puts "cts_shift: ERROR [$inst getName] clocks nothing"
    exit 1
  }
  if {[[[$block findInst [file dirname [lindex $sinks 0]]] getMaster] isBlock]} {
    lappend macro_muxes [list $inst $sinks]
  } else {
    lappend register_muxes [list $inst $sinks]
  }
}
puts "cts_shift: [llength $register_muxes] register muxes, [llength $macro_muxes] macro muxes"

# Trace a mux's shift input back to its stagger gate and return the group
proc shift_group {inst} {
  set net [[$inst findITerm A1] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    if {[regexp {g_shift_gate\\?\[(\d)\\?\]} [$driver getName] -> group]} { return $group }
    set net [[$driver findITerm A] getNet]
  }
  puts "cts_shift: ERROR [$inst getName] takes no shift clock"
  exit 1
}

# Delay the shift input of a mux by one cell
proc delay_shift_input {inst cell} {
  set location [$inst getLocation]
  insert_buffer -buffer_cell $cell -load_pins [get_pins "[$inst getName]/A1"] \
    -location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]] \
    -buffer_name shift_balance -net_name shift_balance_net
}

# Measure the latency of clock pins from their group's stagger gate
# Arrivals count from each group's own edge, so the gate output takes that edge out.
foreach group {0 1 2 3} {
  dict set gate_pins $group [get_pins "u_scan_stagger.g_shift_gate\\\[$group\\\].u_shift_gate.u_gate/GCLK"]
}
proc shift_latency {inst pins side} {
  set gate_arrival [get_property [dict get $::gate_pins [shift_group $inst]] arrival_${side}_rise]
  return [expr {[mean_arrival $pins $side] - $gate_arrival}]
}

# Average the latency over the registers of several muxes
proc register_latency {entries side} {
  set total 0.0
  set count 0
  foreach entry $entries {
    lassign $entry inst sinks
    set total [expr {$total + [shift_latency $inst $sinks $side] * [llength $sinks]}]
    incr count [llength $sinks]
  }
  return [expr {$total / $count}]
}

# Keep each lane's macros ahead of its registers in the test modes too
# The macros' input hold needs the same advance as in functional mode, at both corners.
set advance $::env(MACRO_ADVANCE_NS)
set floor_slow $::env(MACRO_CLOCK_ADVANCE_NS)
set floor_fast $::env(MACRO_ADVANCE_FAST_NS)
set lane_macros {}
foreach entry $macro_muxes {
  lassign $entry inst macro_pins
  if {![regexp {^g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    puts "cts_shift: ERROR macro mux [$inst getName] is in no lane"
    exit 1
  }
  set lane_muxes {}
  foreach register_entry $register_muxes {
    if {[regexp {^g_lane\\?\[(\d+)\\?\]} [[lindex $register_entry 0] getName] -> register_lane] && $register_lane == $lane} {
      lappend lane_muxes $register_entry
    }
  }
  lappend lane_macros [list $lane $inst $macro_pins $lane_muxes]
}

# Balance every register branch to one latency at the fast corner
# All four groups capture on one edge in scan_capture and shift hold binds at the fast corner, so the registers
# of every group are brought to one latency there ahead of hold repair. The latency is the latest register
# branch's, or more where a lane's macro branch would otherwise lead its registers by less than the floor: the
# macro branch can be delayed below, but not hastened. With run N's placement the register branches came out
# 0.18 ns faster than run M's and three lanes' macros led by only 0.19 to 0.33 ns at the fast corner.
set target 0.0
foreach entry $register_muxes {
  lassign $entry inst sinks
  set target [expr {max($target, [shift_latency $inst $sinks min])}]
}
# The balance below stops up to 0.06 ns short of its target, the delay of its smallest cell, so the target keeps
# 0.07 ns over the floor: run P's lane 0 came out at 0.340 ns against 0.35 with 0.03 ns kept.
foreach entry $lane_macros {
  lassign $entry lane inst macro_pins lane_muxes
  set target [expr {max($target, [shift_latency $inst $macro_pins min] + $floor_fast + 0.07)}]
}
set balance_cells 0
for {set raise 1} {$raise <= 4} {incr raise} {
  puts [format "cts_shift: register branches balanced to %.3f ns at the fast corner" $target]
  for {set round 1} {$round <= 12} {incr round} {
    set inserted 0
    foreach entry $register_muxes {
      lassign $entry inst sinks
      set need [expr {$target - [shift_latency $inst $sinks min]}]
      if {$need >= 0.3} {
        set cell sg13g2_dlygate4sd3_1
      } elseif {$need >= 0.13} {
        set cell sg13g2_dlygate4sd1_1
      } elseif {$need >= 0.06} {
        set cell sg13g2_buf_2
      } else {
        continue
      }
      delay_shift_input $inst $cell
      incr inserted
    }
    incr balance_cells $inserted
    if {$inserted == 0} break
    estimate_parasitics -placement
  }
  # Raise the latency again by half the largest shortfall at the slow corner, since the delay cells give about
  # twice as much delay there as at the fast corner
  set shortfall 0.0
  foreach entry $lane_macros {
    lassign $entry lane inst macro_pins lane_muxes
    set slow [expr {[register_latency $lane_muxes max] - [shift_latency $inst $macro_pins max]}]
    set shortfall [expr {max($shortfall, $floor_slow + 0.03 - $slow)}]
  }
  if {$shortfall <= 0} break
  set target [expr {$target + $shortfall / 2}]
}

# Delay each lane's macro branch where it leads by more than needed
set lane_advance {}
foreach entry $lane_macros {
  lassign $entry lane inst macro_pins lane_muxes
  for {set round 1} {$round <= 12} {incr round} {
    set slow [expr {[register_latency $lane_muxes max] - [shift_latency $inst $macro_pins max]}]
    set fast [expr {[register_latency $lane_muxes min] - [shift_latency $inst $macro_pins min]}]
    if {$slow - 0.62 >= $advance && $fast - 0.29 >= $floor_fast + 0.03} {
      set cell sg13g2_dlygate4sd3_1
    } elseif {$slow - 0.27 >= $advance && $fast - 0.13 >= $floor_fast + 0.03} {
      set cell sg13g2_dlygate4sd1_1
    } elseif {$slow - 0.17 >= $advance && $fast - 0.09 >= $floor_fast + 0.03} {
      set cell sg13g2_buf_2
    } else {
      break
    }
    delay_shift_input $inst $cell
    incr balance_cells
    estimate_parasitics -placement
  }
  set registers 0
  foreach register_entry $lane_muxes { incr registers [llength [lindex $register_entry 1]] }
  lappend lane_advance [list $lane [llength $macro_pins] $registers $slow $fast]
}

# Report the spread of each group and the advance by lane
set advance_report [open $::env(REPORTS)/clock_advance.txt a]
foreach group {0 1 2 3} {
  set low ""
  set high ""
  foreach entry $register_muxes {
    lassign $entry inst sinks
    if {[shift_group $inst] != $group} continue
    set arrival [shift_latency $inst $sinks min]
    if {$low eq "" || $arrival < $low} { set low $arrival }
    if {$high eq "" || $arrival > $high} { set high $arrival }
  }
  set line [format "shift  group %d  register branch latency fast %.3f to %.3f ns" $group $low $high]
  puts "cts_shift: $line"
  puts $advance_report $line
}
set short 0
foreach entry [lsort -index 0 $lane_advance] {
  lassign $entry lane macros registers slow fast
  set line [format "shift  lane %d  macros %3d pins  registers %5d  advance slow %.3f ns  fast %.3f ns" \
    $lane $macros $registers $slow $fast]
  puts "cts_shift: $line"
  puts $advance_report $line
  if {$slow < $floor_slow || $fast < $floor_fast} { incr short }
}
puts $advance_report "shift  balance cells $balance_cells"
close $advance_report
if {$short > 0} {
  puts "cts_shift: ERROR $short lanes have a macro clock advance under the floor in shift mode"
  exit 1
}

# Legalize and write
detailed_placement
check_placement
global_connect
write_db $build/6_1_cts.odb
puts "cts_shift: done in [expr {[clock seconds] - $start}] s"
