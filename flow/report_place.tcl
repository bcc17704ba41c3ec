# Placed timing report
set_thread_count $::env(NUM_THREADS)
set build $::env(BUILD_DIR)
set reports $build/reports

# Read the placed database and constraints
read_db $build/5_place.odb
read_liberty $::env(SLOW_LIB)
read_liberty $::env(MACRO_SLOW_LIB)
source $::env(SET_RC_TCL)
read_sdc $::env(FUNC_SDC)

# Derate cells and nets for on-chip variation
set_timing_derate -early $::env(SETUP_DERATE_EARLY) -cell_delay
set_timing_derate -late $::env(SETUP_DERATE_LATE) -cell_delay
set_timing_derate -early $::env(SETUP_DERATE_EARLY) -net_delay
set_timing_derate -late $::env(SETUP_DERATE_LATE) -net_delay
estimate_parasitics -placement

# Sum slack by clock
set summary [open $reports/place_summary.txt w]
set worst_setup 1e9
set worst_hold 1e9
set total_negative 0.0
set clocks {}
foreach clock_object [all_clocks] {
  lappend clocks [get_name $clock_object]
}
if { [llength $clocks] == 0 } {
  puts "place: ERROR $::env(FUNC_SDC) defines no clock"
  exit 1
}
foreach clock [lsort $clocks] {
  set worst 1e9
  set total 0.0
  set failing 0
  set paths [find_timing_paths -path_delay max -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  foreach path $paths {
    set slack [get_property $path slack]
    set total [expr { $total + $slack }]
    incr failing
  }
  set worst_path [find_timing_paths -path_delay max -path_group $clock -group_path_count 1]
  if { $worst_path != "" } {
    set worst [get_property $worst_path slack]
    set worst_setup [expr { min($worst_setup, $worst) }]
  }
  set hold_path [find_timing_paths -path_delay min -path_group $clock -group_path_count 1]
  set hold "none"
  if { $hold_path != "" } {
    set hold [format %.3f [get_property $hold_path slack]]
    set worst_hold [expr { min($worst_hold, $hold) }]
  }
  set total_negative [expr { $total_negative + $total }]
  if { $worst_path == "" } {
    set line [format "clock %-12s no timed path" $clock]
  } else {
    set line [format "clock %-12s wns %8.3f ns  tns %10.3f ns  failing %6d  hold %s" $clock $worst $total $failing $hold]
  }
  puts $line
  puts $summary $line
}

# Report design figures
set block [ord::get_db_block]
set core [$block getCoreArea]
set units [$block getDbUnitsPerMicron]
set core_area [expr { double([$core dx]) * [$core dy] / $units / $units }]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $units / $units }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [$master isCore] && ![$master isFiller] } {
    set cell_area [expr { $cell_area + $area }]
    incr cells
  }
}
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
foreach {name value} [list cells $cells cell_area_um2 [format %.0f $cell_area] macro_area_um2 [format %.0f $macro_area] \
    core_area_um2 [format %.0f $core_area] utilization_pct [format %.1f $utilization] \
    wns_ns [format %.3f [expr { min(0.0, $worst_setup) }]] tns_ns [format %.3f $total_negative] \
    worst_setup_ns [format %.3f $worst_setup] worst_hold_ns [format %.3f $worst_hold]] {
  puts "place: $name $value"
  puts $summary "$name $value"
}
close $summary

# Write the worst paths
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout input_pins} \
  -digits 3 > $reports/place_timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

# Repeat the setup figure with the specified macro clock advance
# The clock tree is not built yet, so the advance is modelled as a negative latency on the macro clock pins.
source [file join [file dirname [info script]] common.tcl]
apply_macro_advance place
set advanced_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set advanced_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set summary [open $reports/place_summary.txt a]
foreach {name value} [list macro_clock_advance_ns $::env(MACRO_CLOCK_ADVANCE_NS) \
    worst_setup_advanced_ns [format %.3f $advanced_setup] worst_hold_advanced_ns [format %.3f $advanced_hold]] {
  puts "place: $name $value"
  puts $summary "$name $value"
}
close $summary
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout input_pins} \
  -digits 3 > $reports/place_timing_advanced.rpt

# Group the failing endpoints by register family, with bit and lane indices folded
proc family { name } {
  regsub -all {\\?\[[0-9]+\\?\]} $name {[*]} name
  regsub {\$_[A-Z0-9_]+} $name {} name
  regsub {/[A-Za-z0-9_\[\]*]+$} $name {} name
  return $name
}
set families [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set key "[family [get_full_name [get_property $path startpoint]]] -> [family [get_full_name [get_property $path endpoint]]]"
  set slack [get_property $path slack]
  set depth [expr { [llength [get_property $path points]] / 2 }]
  if { [dict exists $families $key] } {
    lassign [dict get $families $key] worst count deepest
    dict set families $key [list [expr { min($worst, $slack) }] [incr count] [expr { max($deepest, $depth) }]]
  } else {
    dict set families $key [list $slack 1 $depth]
  }
}
set rows {}
dict for {key value} $families {
  lappend rows [list {*}$value $key]
}
set table [open $reports/place_families.txt w]
puts $table "worst_ns\tendpoints\tcells\tfamily"
foreach row [lsort -real -index 0 $rows] {
  lassign $row worst count deepest key
  puts $table [format "%.3f\t%d\t%d\t%s" $worst $count $deepest $key]
}
close $table
puts "place: [dict size $families] failing path families, listed in $reports/place_families.txt"

# Draw the placement, then shrink it to a small palette image
# Render wide and shrink afterwards, because the viewer leaves out cells that are narrower than a pixel.
save_image -width 900 -display_option {Nets/* false} -display_option {Layers/* false} \
  -display_option {Layers/Metal1 true} $reports/place_full.png
exec convert $reports/place_full.png -resize 640x -colors 16 -strip PNG8:$reports/place.png

# Judge the target with the macro clock advance modelled, as the clock tree will build it
if { $advanced_setup < $::env(WNS_TARGET_NS) } {
  puts "place: setup WNS [format %.3f $advanced_setup] ns with the macro advance misses the target of $::env(WNS_TARGET_NS) ns"
} else {
  puts "place: setup WNS [format %.3f $advanced_setup] ns with the macro advance meets the target of $::env(WNS_TARGET_NS) ns"
}
