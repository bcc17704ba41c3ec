# Timing report of one stage in one mode at one corner
set_thread_count $::env(NUM_THREADS)
set build $::env(BUILD_DIR)
set reports $::env(REPORTS)
set mode $::env(MODE)
set stage $::env(STAGE)
set corner $::env(CORNER)

# Read the stage's database, this corner's views and this mode's constraints
# Load one corner only, because with several loaded a generated clock takes the slow corner's latency at the fast one
read_db $::env(DATABASE)
if {$corner eq "slow"} {
  read_liberty $::env(SLOW_LIB)
  read_liberty $::env(MACRO_SLOW_LIB)
} else {
  read_liberty $::env(FAST_LIB)
  read_liberty $::env(MACRO_FAST_LIB)
}
source $::env(SET_RC_TCL)
source [file join [file dirname [info script]] corner_rc.tcl]
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# Estimate or extract parasitics
# Extract a routed stage once with the kit's rules, and read the same SPEF in every later session of the stage, at
# the corner's wire capacitance
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  set spef $build/$stage.spef
  if {![file exists $spef]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
  }
  read_corner_spef $spef $corner
  set parasitics "extracted, capacitance x[corner_cap_scale $corner]"
} else {
  estimate_parasitics -placement
  set parasitics placement
}

# Sum slack
proc slack_summary {side} {
  set worst ""
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
    incr failing
  }
  foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} { return [list none 0.000 0] }
  return [list [format %.3f $worst] [format %.3f $total] $failing]
}

lassign [slack_summary max] setup setup_total setup_failing
lassign [slack_summary min] hold hold_total hold_failing
set line [format "%-13s %-13s %-5s setup wns %8s tns %10s failing %5d  hold wns %8s tns %9s failing %5d  (%s)" \
  $stage $mode $corner $setup $setup_total $setup_failing $hold $hold_total $hold_failing $parasitics]
puts "report: $line"
set summary [open $reports/timing_${stage}_${mode}_$corner.txt w]
puts $summary $line
close $summary

# Write the worst paths, setup at the slow corner and hold at both
if {$corner eq "slow"} {
  report_checks -path_delay max -group_path_count 5 -digits 3 -fields {slew cap fanout} > $reports/paths_${stage}_${mode}_setup.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_${stage}_$mode.rpt
  report_clock_skew -digits 3 > $reports/skew_${stage}_$mode.rpt
}
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/paths_${stage}_${mode}_hold_$corner.rpt

# Report insertion delay, spread and slew by clock branch
source [file join [file dirname [info script]] clock_branches.tcl]
report_clock_branches $reports/clock_branches_${stage}_${mode}_$corner.txt "$stage $mode $corner ($parasitics)"

# List the cells for the hold-buffer check
if {$mode eq "func" && $corner eq "slow"} {
  set units [$block getDbUnitsPerMicron]
  set table [open $reports/${stage}_cells.tsv w]
  puts $table "instance\tmaster\tkind\tarea_um2"
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[$master isFiller]} {
      set kind fill
    } else {
      set kind logic
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    puts $table "[$inst getName]\t[$master getName]\t$kind\t[format %.2f $area]"
  }
  close $table
}

# Draw the routed layout
if {$stage eq "final" && $mode eq "func" && $corner eq "slow"} {
  save_image -width 1200 -display_option {Nets/* true} $reports/final_full.png
  exec convert $reports/final_full.png -resize 640x -colors 32 -strip PNG8:$reports/final.png
}
