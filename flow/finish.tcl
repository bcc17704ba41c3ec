# Antennas on the routed database after the timing ECO, one round of the finish stage
# The stage runs this script, then hold-only ECO sessions of every mode at both corners (flow/eco.tcl), in rounds
# until no session has anything to repair, so that every mode and corner is timed after the last reroute; then
# flow/fill.tcl fills the rows and writes the final database. Every detailed route here runs until the router
# leaves no marker, or stops the stage (flow/route_clean.tcl).
set start [clock seconds]
set_thread_count $::env(NUM_THREADS)
set build $::env(BUILD_DIR)
set reports $::env(REPORTS)
set tag finish$::env(FINISH_ROUND)

# Read the database of the ECO or of the last finish round
read_db $::env(FINISH_INPUT)
read_liberty $::env(SLOW_LIB)
read_liberty $::env(MACRO_SLOW_LIB)
source $::env(SET_RC_TCL)
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $layers

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] macro_diodes.tcl]
source [file join [file dirname [info script]] route_clean.tcl]

# Route the nets of new diodes in detail over the whole block, with the Metal5 pin-row obstructions back, until
# the router leaves no marker
proc route_diode_nets {drc_report} {
  route_until_clean $::tag $drc_report
}

# With MACRO_DIODES set, diodes at the macro clock pins, and beside each macro gate whose diode of the placement
# stage a later repair took to another net (flow/macro_diodes.tcl), routed in the same way as the antenna
# repair's diodes below
if {$::env(MACRO_DIODES)} {
  set_global_routing_layers
  global_route -start_incremental -allow_congestion -congestion_iterations $::env(GLOBAL_ROUTE_ITERATIONS)
  set diode_nets [place_macro_diodes $tag 0 $reports/${tag}_macro_diodes.tsv]
  global_route -end_incremental -allow_congestion -congestion_iterations $::env(GLOBAL_ROUTE_ITERATIONS)
  if {[llength $diode_nets]} {
    route_diode_nets $reports/${tag}_diodes_drc.rpt
    puts "$tag: [llength $diode_nets] nets with new macro diodes routed at [expr {[clock seconds] - $start}] s"
  }
  set_routing_layers -signal $layers -clock $layers
}

# Repair antennas, then route the touched nets again
# The diodes' nets are routed globally without the Metal5 pin-row obstructions and with congestion allowed, as
# in the timing ECO, because the guides of the first route keep its congestion. Detailed routing has them back.
# FINISH_ANTENNA_REPAIR set to 0 leaves the violations in place and says so, for a first pass whose detailed
# route has not converged, since each repair reruns detailed routing over the whole block.
set antenna_violations [check_antennas -report_file $reports/${tag}_antenna_routed.rpt]
set changes 0
proc repair_antenna_round {round} {
  set_global_routing_layers
  grt::set_congestion_iterations $::env(GLOBAL_ROUTE_ITERATIONS)
  repair_antennas $::env(ANTENNA_CELL) -iterations $::env(ANTENNA_ITERATIONS) -allow_congestion
  connect_supplies $::tag
  route_diode_nets $::env(REPORTS)/${::tag}_antenna_drc_$round.rpt
  return [check_antennas -report_file $::env(REPORTS)/${::tag}_antenna_round$round.rpt]
}
if {$antenna_violations && !$::env(FINISH_ANTENNA_REPAIR)} {
  puts "$tag: antenna repair skipped (FINISH_ANTENNA_REPAIR = 0), $antenna_violations nets left in violation"
} else {
  # Repeat while nets break the rule, since rerouted nets can break it again: run X's one round left 2 of 68
  for {set round 1} {$antenna_violations && $round <= $::env(FINISH_ANTENNA_ROUNDS)} {incr round} {
    if {[catch {repair_antenna_round $round} result]} {
      puts "$tag: ERROR antenna round $round stopped: $result"
      exit 1
    }
    set antenna_violations $result
    incr changes
    puts "$tag: antenna round $round done at [expr {[clock seconds] - $start}] s, $antenna_violations nets left"
  }
}

# Macro inputs near the antenna limit with the SRAM's own metal counted
# check_antennas counts neither the wire inside the SRAM nor only the driver or diode that a low enough metal
# joins, so flow/macro_antenna.py estimates the kit deck's cumulative ratio for each macro input from the routed
# wires. A pin at or above MACRO_ANTENNA_FLAG gets a diode at its own edge of the halo, whatever diodes its net
# already has further off, so that the router joins it to the wire that leaves the pin; each round routes them
# and estimates again. Pins still at or above the limit are printed as MISS lines; the deck run on the GDS
# (make antenna-strict) is the judge.
set macro_antenna_script [file join [file dirname [info script]] macro_antenna.py]
proc macro_antenna_estimate {round} {
  set build $::env(BUILD_DIR)
  set reports $::env(REPORTS)
  write_db $build/8_macro_antenna.odb
  set list $reports/${::tag}_macro_antenna_$round.list
  if {[catch {exec openroad -python -no_splash -exit -threads 1 $::macro_antenna_script $build/8_macro_antenna.odb \
      --lef $::env(MACRO_LEF) --limit $::env(MACRO_ANTENNA_LIMIT) --flag $::env(MACRO_ANTENNA_FLAG) \
      --tsv $reports/${::tag}_macro_antenna_$round.tsv --list $list >@stdout 2>@stderr} result]} {
    puts "$::tag: ERROR macro antenna estimate $round stopped: $result"
    exit 1
  }
  file delete $build/8_macro_antenna.odb
  set names {}
  set in [open $list]
  foreach line [split [read $in] "\n"] {
    if {$line ne ""} { lappend names $line }
  }
  close $in
  return $names
}
# Lock every placed cell, put a diode at the halo edge of each named macro pin and legalize it alone
proc place_pin_diodes {names} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
  set input ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} { set input [$mterm getName] }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  set nets {}
  set serial 0
  foreach pin [macro_diode_pins 0] {
    lassign $pin iterm x y
    if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" ni $names} continue
    while {[$block findInst macro_pin_diode_$serial] ne "NULL"} { incr serial }
    set diode [odb::dbInst_create $block $master macro_pin_diode_$serial]
    $diode setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $diode setPlacementStatus PLACED
    [$diode findITerm $input] connect [$iterm getNet]
    lappend nets [$iterm getNet]
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  connect_supplies $::tag
  return $nets
}
set pins [macro_antenna_estimate 0]
for {set round 1} {[llength $pins] && $round <= $::env(MACRO_ANTENNA_ROUNDS)} {incr round} {
  set_global_routing_layers
  global_route -start_incremental -allow_congestion -congestion_iterations $::env(GLOBAL_ROUTE_ITERATIONS)
  set nets [place_pin_diodes $pins]
  global_route -end_incremental -allow_congestion -congestion_iterations $::env(GLOBAL_ROUTE_ITERATIONS)
  route_diode_nets $reports/${tag}_macro_antenna_drc_$round.rpt
  set_routing_layers -signal $layers -clock $layers
  incr changes
  puts "$tag: macro antenna round $round, [llength $nets] diodes at [llength $pins] pins routed at\
    [expr {[clock seconds] - $start}] s"
  set pins [macro_antenna_estimate $round]
}
set antenna_left [check_antennas -report_file $reports/${tag}_antenna_final.rpt]
if {$antenna_left} {
  puts "$tag: MISS $antenna_left nets over the antenna rule after the repair ($reports/${tag}_antenna_final.rpt)"
}

# Write the round's database
write_db $::env(FINISH_OUTPUT)
puts "$tag: $changes repair rounds routed; done in [expr {[clock seconds] - $start}] s"
