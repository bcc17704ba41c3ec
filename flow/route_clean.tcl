# Detailed routes after the main route: route until no marker is left, or stop the stage
# Sourced after flow/common.tcl by the ECO and finish stages.

# Names of the nets that a detailed router's violation report names, in order of first mention
# Each marker's "srcs:" line lists its sources as net:NAME, iterm:INST/PIN or bterm:NAME, or as bare net names; an
# instance pin stands for its net. Sources of other kinds (obstructions, instance blockages) name no net. A report
# that cannot be read stops the stage.
proc report_marker_nets {stage path} {
  set block [ord::get_db_block]
  if {[catch {open $path} report]} {
    puts "$stage: ERROR router report $path cannot be read: $report"
    exit 1
  }
  set names {}
  while {[gets $report line] >= 0} {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
    foreach source [split [string trim $sources]] {
      if {$source eq ""} continue
      set net "NULL"
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [$block findNet $name]
      } elseif {[regexp {^iterm:(.+)/([^/]+)$} $source -> inst_name pin_name]} {
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL"} {
          set iterm [$inst findITerm $pin_name]
          if {$iterm ne "NULL"} { set net [$iterm getNet] }
        }
      } elseif {[regexp {^bterm:(.+)$} $source -> name]} {
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL"} { set net [$bterm getNet] }
      } elseif {![string match *:* $source]} {
        set net [$block findNet $source]
      }
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getName] ni $names} {
        lappend names [$net getName]
      }
    }
  }
  close $report
  return $names
}

# Route in detail over the whole block until the router leaves no marker, or stop the stage
# Every detailed route after the main one runs up to ECO_ROUTE_ITERATIONS passes with the Metal5 pin-row
# obstructions in place, and stops early once no marker is left. Where markers are left, the wires of the nets
# that they name are stripped and routed again from new guides, up to ECO_ROUTE_ATTEMPTS detailed routes in all.
# Markers left after the last one stop the stage before it writes its database.
proc route_until_clean {stage drc_report} {
  set block [ord::get_db_block]
  set layers Metal1-$::env(MAX_ROUTING_LAYER)
  set root [file rootname $drc_report]
  set extension [file extension $drc_report]
  for {set attempt 1} {1} {incr attempt} {
    set report [expr {$attempt == 1 ? $drc_report : "${root}_$attempt$extension"}]
    file delete $report
    set supply_rows [block_macro_supply_rows $stage]
    set_routing_layers -signal $layers -clock $layers
    detailed_route -output_drc $report -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
    lift_macro_supply_rows $supply_rows
    set markers [detailed_route_num_drvs]
    if {![string is integer -strict $markers] || $markers < 0} {
      puts "$stage: ERROR the router's marker count '$markers' is not a count"
      exit 1
    }
    puts "$stage: detailed route $attempt of at most $::env(ECO_ROUTE_ATTEMPTS) leaves $markers router markers"
    if {$markers == 0} return
    if {$attempt >= $::env(ECO_ROUTE_ATTEMPTS)} break
    set names [report_marker_nets $stage $report]
    if {![llength $names]} {
      puts "$stage: ERROR $markers router markers in $report name no signal net to route again"
      exit 1
    }
    set_global_routing_layers
    global_route -start_incremental -allow_congestion -congestion_iterations $::env(GLOBAL_ROUTE_ITERATIONS)
    foreach name $names {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental -allow_congestion -congestion_iterations $::env(GLOBAL_ROUTE_ITERATIONS)
    puts "$stage: wires of [llength $names] nets named by the markers stripped: [lrange $names 0 9]"
  }
  puts "$stage: ERROR $markers router markers left after $attempt detailed routes ($report)"
  exit 1
}
