# Repair in one mode
set start [clock seconds]
set_thread_count $::env(NUM_THREADS)
set build $::env(BUILD_DIR)
set mode $::env(MODE)
source [file join [file dirname [info script]] buffer_chains.tcl]

# Read the clock-tree database and this mode's constraints at the session's corners
set corners $::env(CORNERS)
read_db $build/6_2_modes.odb
define_corners {*}$corners
foreach corner $corners {
  set prefix [string toupper $corner]
  read_liberty -corner $corner $::env(${prefix}_LIB)
  read_liberty -corner $corner $::env(MACRO_${prefix}_LIB)
}
source $::env(SET_RC_TCL)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_dont_use $::env(PLACE_DONT_USE)
estimate_parasitics -placement
puts "repair_mode $mode: before repair, corners $corners"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# A final setup pass sizes cells only and keeps every hold buffer as it is
# The hold repairs of the sessions that run at the fast corner cannot see setup at the slow one, and on the lane
# core run they left func setup at -0.466 ns where its own slow session had ended at -0.222 ns, most of it a hold
# buffer ahead of five buf_1 fanout buffers behind m_axis_tready. This pass, after every mode, sizes those cells
# without adding, removing or resizing a hold buffer.
set final_pass [expr {[info exists ::env(FINAL_SETUP_PASS)] && $::env(FINAL_SETUP_PASS)}]
if {$final_pass} {
  set hold_cells [get_cells -quiet hold*]
  if {[llength $hold_cells]} { set_dont_touch $hold_cells }
  repair_timing -setup -skip_buffering -skip_buffer_removal -repair_tns $::env(CTS_REPAIR_TNS_PCT) \
    -max_utilization $::env(PLACE_MAX_UTILIZATION) -max_passes $::env(CTS_REPAIR_MAX_PASSES) -skip_last_gasp
  if {[llength $hold_cells]} { unset_dont_touch $hold_cells }
  puts "repair_mode $mode: final setup pass, [llength $hold_cells] hold buffers held, done at [expr {[clock seconds] - $start}] s"
} else {
  # Buffer high-fanout nets that this mode drives, such as the retimed scan enable
  # In functional mode, lift the case analysis on the static test controls for this pass, because repair_design
  # leaves constant nets alone and test_mode reaches every clock mux.
  if {$mode eq "func"} {
    unset_case_analysis [get_ports {test_mode bist_mode}]
    repair_design
    set_case_analysis 0 [get_ports {test_mode bist_mode}]
  } else {
    repair_design
  }

  # Repair setup
  # Bound the passes, because an endpoint that no move can mend holds repair for many minutes
  if {$mode in $::env(SETUP_MODES)} {
    repair_setup_without_chains "repair_mode $mode" -repair_tns $::env(CTS_REPAIR_TNS_PCT) \
      -max_utilization $::env(PLACE_MAX_UTILIZATION) -max_passes $::env(CTS_REPAIR_MAX_PASSES) -skip_last_gasp
    puts "repair_mode $mode: setup repaired at [expr {[clock seconds] - $start}] s"
  }

  # Repair hold without breaking setup in this mode
  if {$mode in $::env(HOLD_MODES)} {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PCT)
    puts "repair_mode $mode: hold repaired at [expr {[clock seconds] - $start}] s"
  } else {
    puts "repair_mode $mode: hold repair left out, this mode is not in HOLD_MODES"
  }
}

# Count the hold buffers so far
set units [[ord::get_db_block] getDbUnitsPerMicron]
set hold_area 0.0
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold\d+$} [$inst getName]]} { set hold_area [expr {$hold_area + $area}] }
}
puts [format "repair_mode %s: hold buffers %.0f um2, %.2f%% of cell area" $mode $hold_area [expr {100.0 * $hold_area / $cell_area}]]

# Legalize and write
detailed_placement
check_placement
global_connect
estimate_parasitics -placement
puts "repair_mode $mode: after repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_db $build/6_2_modes.odb
puts "repair_mode $mode: done in [expr {[clock seconds] - $start}] s"
