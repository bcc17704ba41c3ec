# Placement repair and legalization
set_thread_count $::env(NUM_THREADS)
set build $::env(BUILD_DIR)
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] buffer_chains.tcl]
source [file join [file dirname [info script]] macro_diodes.tcl]

# Read the stitched database and constraints
read_db $build/5_2_stitch.odb
read_liberty $::env(SLOW_LIB)
read_liberty $::env(MACRO_SLOW_LIB)
source $::env(SET_RC_TCL)
read_sdc $::env(FUNC_SDC)
set_dont_use $::env(PLACE_DONT_USE)

# Put each tie cell at the pins it drives
# Global placement leaves the ties of the macros' constant pins (bit masks, BIST bit masks and the read port's
# data) hundreds of microns from their pins: in run K 2,624 such nets had a median length of about 570 um,
# 1.42 m of wire in all, much of it across the macro columns. Each tie moves to the mean of its loads, and
# legalization below finds it a free site beside them.
set tie_cells [list [lindex $::env(TIEHI_CELL) 0] [lindex $::env(TIELO_CELL) 0]]
set moved_ties 0
set core [[ord::get_db_block] getCoreArea]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $tie_cells} continue
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal]} continue
      lassign [$load getAvgXY] ok x y
      if {$ok} {
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {![llength $xs]} continue
  set master [$inst getMaster]
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]) - [$master getWidth] / 2.0)}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]) - [$master getHeight] / 2.0)}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  incr moved_ties
}
puts "place: $moved_ties tie cells moved to their loads"

# Clock the macros early by the specified advance
# The clock tree is not built yet, so repair sees the advance as a negative latency on the macro clock pins;
# without it, repair spends its effort on macro read paths that the tree fixes and misses paths into the macros.
apply_macro_advance place
estimate_parasitics -placement

# Buffer the ports
buffer_ports -inputs -outputs

# Repair slew, capacitance and fanout
repair_design -verbose
report_design_area

# Repair setup before legalizing
if { $::env(PLACE_REPAIR_TIMING) } {
  repair_setup_without_chains place -repair_tns $::env(PLACE_REPAIR_TNS_PCT) \
    -max_utilization $::env(PLACE_MAX_UTILIZATION)
  report_design_area
}

# Put a diode beside each macro input and each gate that a macro output drives, unless the net's driver sits
# there (flow/macro_diodes.tcl). They go in at their pins ahead of the first legalization, which finds them sites
# among the other cells. Legalized after this stage with every other cell held in place, 457 of the 6,097 pins
# of the netlist of f5f0b98 were left more than 15 um from a diode or driver (farthest 55.6 um); put in on the
# stitched placement with the ties moved and legalized with the other cells, before any repair, 192 of 7,404
# (farthest 29.1 um). The clock pins get theirs in the finish stage, after the clock tree has split their nets.
if {$::env(MACRO_DIODES)} {
  add_macro_diodes place 1
}

# Join the supply pins of the new buffers and diodes
connect_supplies place

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Repair setup again on the legal placement
# Legalization moves cells by up to a few rows, which reopens some of the same-pixel loop's paths.
if { $::env(PLACE_REPAIR_TIMING) } {
  estimate_parasitics -placement
  repair_setup_without_chains place -repair_tns $::env(PLACE_REPAIR_TNS_PCT) \
    -max_utilization $::env(PLACE_MAX_UTILIZATION)
  connect_supplies place
  detailed_placement
  check_placement -verbose
}

# Report the diode or driver beside each macro gate pin after the last legalization
if {$::env(MACRO_DIODES)} {
  report_macro_diodes place 1 $::env(REPORTS)/macro_diodes_place.tsv
}

# Report placed timing
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
write_db $build/5_place.odb
