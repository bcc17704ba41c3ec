# Hand-off views
set start [clock seconds]
set_thread_count $::env(NUM_THREADS)
set build $::env(BUILD_DIR)
set design $::env(DESIGN_NAME)
set handoff $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
set view $::env(VIEW)
set corners [split $::env(VIEW_CORNERS)]
set modes [split $::env(VIEW_MODES)]
if {$view ni {physical timing check}} {
  puts "views: ERROR VIEW must be physical, timing or check, not $view"
  exit 1
}

# Choose extracted parasitics, or placement estimates for a trial on a placed database
set parasitics extracted
if {[info exists ::env(VIEW_PARASITICS)] && $::env(VIEW_PARASITICS) ne ""} {
  set parasitics $::env(VIEW_PARASITICS)
}
if {$parasitics ni {extracted placement}} {
  puts "views: ERROR VIEW_PARASITICS must be extracted or placement, not $parasitics"
  exit 1
}
set database $build/final.odb
if {[info exists ::env(VIEW_DATABASE)] && $::env(VIEW_DATABASE) ne ""} {
  set database $::env(VIEW_DATABASE)
}

# Abstract, netlists and parasitics
if {$view eq "physical"} {
  file mkdir $handoff/netlist $handoff/spef $work
  read_db $database
  puts "views: read $database"

  # Write the abstract before its pin cut-outs
  # Cover each layer that the block uses over its whole area, so that the top crosses the block on TopMetal2 only
  write_abstract_lef -bloat_occupied_layers $work/$design.raw.lef
  puts "views: wrote $design.raw.lef"

  # Write the netlists without fill
  set fill [split $::env(FILL_CELLS)]
  write_verilog -remove_cells $fill $handoff/netlist/$design.v
  write_verilog -include_pwr_gnd -remove_cells $fill $handoff/netlist/${design}_power.v
  puts "views: wrote netlist/$design.v and netlist/${design}_power.v"

  # Count the routed signal nets
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      incr routed
    }
  }

  # Extract one SPEF a corner
  # The kit's rules hold one nominal model. The SPEF of each corner holds that extraction with the corner's
  # capacitance scale in its unit line (flow/corner_rc.tcl), as sign-off times the corners
  if {$parasitics eq "placement"} {
    foreach corner $corners {
      file delete $handoff/spef/${design}_$corner.spef
    }
    puts "views: no SPEF written, because VIEW_PARASITICS is placement ($routed routed nets)"
  } elseif {$routed == 0} {
    puts "views: ERROR $database has no routed signal net to extract"
    exit 1
  } else {
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set nominal $work/${design}_nominal.spef
    write_spef $nominal
    source [file join [file dirname [info script]] corner_rc.tcl]
    foreach corner $corners {
      file rename -force [write_corner_spef $nominal $corner] $handoff/spef/${design}_$corner.spef
      puts "views: SPEF of $corner at capacitance x[corner_cap_scale $corner]"
    }
    file delete $nominal
    puts "views: extracted $routed nets into the [join $corners {, }] SPEF"
  }
}

# Timing model of one mode and corner
# Run one session a corner. With several corners loaded, the fast model gets the slow clock-to-output, which
# hides hold misses at the top.
if {$view eq "timing"} {
  set mode $::env(MODE)
  set corner $::env(CORNER)
  set name ${design}_${mode}_$corner
  file mkdir $handoff/lib
  read_db $database
  foreach library [split $::env(CORNER_LIBS)] {
    read_liberty $library
  }

  # Read the model constraints with propagated clocks
  set ::clock_tree_built 1
  set sdc $work/sdc/$mode.sdc
  read_sdc $sdc

  # Stop on a port with a driving cell
  # write_timing_model adds a port's driving cell into every arc of the port, and the top adds its own driver again
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_property $source is_port]} {
        lappend clock_ports [get_full_name $source]
      }
    }
  }
  set clock_ports [lsort -unique $clock_ports]
  if {[llength $clock_ports] == 0} {
    puts "views: ERROR $sdc creates no clock on a port"
    exit 1
  }
  set as_read $work/sdc/${mode}_${corner}_as_read.sdc
  write_sdc -no_timestamp $as_read
  set stream [open $as_read]
  set driven [regexp -all -line {^set_driving_cell} [read $stream]]
  close $stream
  if {$driven > 0} {
    puts "views: ERROR $sdc gives $driven ports a driving cell"
    exit 1
  }
  puts "views: $mode has no driving cell, clock ports [join $clock_ports]"

  # Read the parasitics of this corner
  if {$parasitics eq "extracted"} {
    read_spef $handoff/spef/${design}_$corner.spef
  } else {
    source $::env(SET_RC_TCL)
    estimate_parasitics -placement
  }

  # Write the timing arcs
  write_timing_model -library_name $name -cell_name $design $work/$name.lib
  puts "views: wrote the arcs of $name.lib from $parasitics parasitics"

  # Set the workload's activity where one is given for the mode
  set activity "the timer's default activity (estimate)"
  if {$::env(VIEW_ACTIVITY) ne "" && $mode in [split $::env(VIEW_ACTIVITY_MODES)]} {
    if {![file exists $::env(VIEW_ACTIVITY)]} {
      puts "views: ERROR activity file $::env(VIEW_ACTIVITY) is missing"
      exit 1
    }
    # Read it inside a procedure, because the file sets plain variables of its own
    proc read_activity {path} {
      namespace eval ::so {}
      source $path
    }
    read_activity $::env(VIEW_ACTIVITY)
    set activity "the activity of $::env(VIEW_ACTIVITY)"
  }

  # Sum the power of every instance
  set scene [sta::cmd_scene]
  set dynamic 0.0
  set leakage 0.0
  foreach inst [get_cells *] {
    lassign [sta::instance_power $inst $scene] internal switching leak total
    set dynamic [expr {$dynamic + $internal + $switching}]
    set leakage [expr {$leakage + $leak}]
  }

  # Charge the dynamic power to the mode's main clock
  set charged $::env(POWER_CLOCK)
  set clock [get_clocks -quiet $charged]
  if {$charged ni $clock_ports || [llength $clock] != 1} {
    puts "views: ERROR $charged is no clock on a port in $mode"
    exit 1
  }
  set period [get_property $clock period]
  set energy_pj [expr {$dynamic * $period * 1e-9 * 1e12}]
  puts [format "views: %s %s power %.3f mW dynamic, %.4f mW leakage, %.2f pJ a %s cycle, from %s" $mode $corner \
    [expr {$dynamic * 1e3}] [expr {$leakage * 1e3}] $energy_pj $charged $activity]

  # Add leakage and the clock energy to the model
  set stream [open $work/$name.lib]
  set text [read $stream]
  close $stream
  set cell "cell (\"$design\") \{"
  set pin "pin(\"$charged\") \{"
  if {[string first $cell $text] < 0 || [string first $pin $text] < 0} {
    puts "views: ERROR $work/$name.lib has no cell $design or no pin $charged"
    exit 1
  }
  set leakage_text [format "%s\n    cell_leakage_power : %.1f;" $cell [expr {$leakage * 1e12}]]
  set power_text [format "%s\n      internal_power() \{\n        rise_power(scalar) \{\n          values(\"%.3f\");\n        \}\n        fall_power(scalar) \{\n          values(\"0\");\n        \}\n      \}" $pin $energy_pj]
  set text [string map [list $cell $leakage_text $pin $power_text] $text]
  set comment [format "comment : \"%s mode, %s corner, from %s with %s parasitics, nominal arcs without derates;\
    dynamic power %.3f mW charged to the rises of %s, from %s\";" \
    $mode $corner [file tail $database] $parasitics [expr {$dynamic * 1e3}] $charged $activity]
  regsub {comment\s*:\s*"";} $text $comment text
  set stream [open $handoff/lib/$name.lib w]
  puts -nonewline $stream $text
  close $stream
  puts "views: wrote lib/$name.lib"

  # Measure the latest and earliest arrival of each output edge without derates
  # The model writer gives each output one clock-to-output arc, from the latest path. The early model moves each
  # output's arc by the difference to the earliest path, so that a timer that reads it for min delays sees the
  # earliest arrival.
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set shifts {}
  foreach port [get_ports -filter "direction == output" *] {
    set port_name [get_full_name $port]
    foreach edge {rise fall} {
      set arrival {}
      foreach side {max min} {
        set ends [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1]
        if {[llength $ends] == 1 && [[lindex $ends 0] is_output_delay]} {
          dict set arrival $side [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
        }
      }
      if {[dict size $arrival] == 2} {
        dict set shifts $port_name $edge [expr {[dict get $arrival min] - [dict get $arrival max]}]
      }
    }
  }

  # Write the early model
  set early_text [string map [list "library (${name})" "library (${name}_early)"] $text]
  set moved 0
  dict for {port_name edges} $shifts {
    set pin_start [string first "pin(\"$port_name\") \{" $early_text]
    if {$pin_start < 0} continue
    set pin_end [string first "\n    \}\n" $early_text $pin_start]
    set block [string range $early_text $pin_start $pin_end]
    dict for {edge shift} $edges {
      set pattern "(cell_$edge\\(\\w+\\) .\\s*(?:index_1\\(\"\[^\"\]*\"\\);\\s*)?values\\(\")(\[^\"\]*)(\")"
      while {[regexp -indices $pattern $block match head values tail]} {
        set numbers [lmap value [split [string range $block {*}$values] ","] {format %.5f [expr {[string trim $value] + $shift}]}]
        set block [string replace $block {*}$values [join $numbers ","]]
        set block [string replace $block [lindex $head 0] [lindex $head 0] "C"]
        incr moved
      }
      set block [string map [list "Cell_$edge" "cell_$edge"] $block]
    }
    set early_text [string replace $early_text $pin_start $pin_end $block]
  }
  regsub {comment\s*:\s*"} $early_text {comment : "early model, output arcs moved to the earliest path; } early_text
  set stream [open $handoff/lib/${name}_early.lib w]
  puts -nonewline $stream $early_text
  close $stream
  puts "views: wrote lib/${name}_early.lib, $moved output arc tables moved to the earliest path"
}

# Read the views back in a fresh session
if {$view eq "check"} {
  set netlist $::env(NETLIST)
  set with_supplies [expr {$netlist eq "${design}_power.v"}]
  set failures 0

  # Link the netlist
  # Read the netlist with supplies on LEF alone, because STA takes no supply pin of a Liberty cell as a port
  # and warns on each connection
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  read_lef $::env(MACRO_LEF)
  if {!$with_supplies} {
    foreach library [split $::env(CORNER_LIBS)] {
      read_liberty $library
    }
  }
  read_verilog $handoff/netlist/$netlist
  link_design $design
  set block [ord::get_db_block]
  set ports {}
  foreach term [$block getBTerms] {
    lappend ports [$term getName]
  }
  puts "views: $netlist links with [llength $ports] ports and [llength [$block getInsts]] instances"

  # Compare the abstract with the ports
  read_lef $handoff/$design.lef
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    puts "views: ERROR $design.lef holds no macro $design"
    exit 1
  }
  set supplies {}
  set edges {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set kind($name) [$mterm getSigType]
    set shapes 0
    foreach mpin [$mterm getMPins] {
      incr shapes [llength [$mpin getGeometry]]
    }
    if {$shapes == 0} {
      puts "views: ERROR pin $name of $design.lef has no shape"
      incr failures
    }
    if {$kind($name) in {POWER GROUND}} {
      set layers {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
      lappend supplies "$name $shapes on [join [lsort -unique $layers] {, }]"
    } elseif {$shapes > 0} {
      set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      if {[$box xMin] == 0} {
        dict incr edges west
      } elseif {[$box xMax] == [$master getWidth]} {
        dict incr edges east
      } elseif {[$box yMin] == 0} {
        dict incr edges south
      } elseif {[$box yMax] == [$master getHeight]} {
        dict incr edges north
      } else {
        dict incr edges inside
      }
    }
    if {($with_supplies || $kind($name) ni {POWER GROUND}) && $name ni $ports} {
      puts "views: ERROR pin $name of $design.lef is not a port of $netlist"
      incr failures
    }
  }
  foreach port $ports {
    if {![info exists kind($port)]} {
      puts "views: ERROR port $port of $netlist has no pin in $design.lef"
      incr failures
    }
  }
  puts "views: $design.lef has [llength [$master getMTerms]] pins, signal pins by edge $edges, supply pads [join $supplies {; }]"
  if {[dict exists $edges north] || [dict exists $edges south] || [dict exists $edges inside]} {
    puts "views: ERROR $design.lef has signal pins off the east and west edges"
    incr failures
  }

  # List the obstructions
  # TopMetal2 belongs to the chip and must stay open
  set obstructed {}
  foreach box [$master getObstructions] {
    dict incr obstructed [[$box getTechLayer] getName]
  }
  puts "views: $design.lef obstructs (layer and rectangles) $obstructed"
  if {[dict exists $obstructed TopMetal2]} {
    puts "views: ERROR $design.lef obstructs TopMetal2"
    incr failures
  }

  # Check the SPEF and models with the plain netlist only
  if {$with_supplies} {
    puts "views: $netlist compared with the abstract only"
  } else {
    # Read the copied constraints of each mode
    set ::clock_tree_built 1
    foreach mode $modes {
      read_sdc $handoff/sdc/$mode.sdc
      puts "views: read sdc/$mode.sdc"
    }

    # Read the parasitics of each corner
    # Only a driver whose output is left open may stay without parasitics
    foreach corner $corners {
      set spef ${design}_$corner.spef
      if {![file exists $handoff/spef/$spef]} {
        puts "views: ERROR spef/$spef is missing"
        incr failures
        continue
      }
      read_spef -name $corner $handoff/spef/$spef
      sta::redirect_string_begin
      report_parasitic_annotation -name $corner -report_unannotated
      set report [sta::redirect_string_end]
      set open_drivers 0
      set unannotated 0
      foreach line [split $report "\n"] {
        if {![string match " *" $line]} continue
        set iterm [$block findITerm [string map {\\ {}} [string trim $line]]]
        if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
          incr open_drivers
        } else {
          puts "views: ERROR [string trim $line] lacks parasitics in $spef"
          incr unannotated
        }
      }
      incr failures $unannotated
      puts "views: read $spef, $unannotated connected drivers without parasitics, $open_drivers open outputs"
    }

    # Find the arcs of each model
    foreach mode $modes {
      foreach corner $corners {
        set name ${design}_${mode}_$corner
        if {![file exists $handoff/lib/$name.lib] || ![file exists $handoff/lib/${name}_early.lib]} {
          puts "views: ERROR lib/$name.lib or lib/${name}_early.lib is missing"
          incr failures
          continue
        }
        read_liberty $handoff/lib/$name.lib
        set cell [get_lib_cells -quiet $name/$design]
        if {$cell eq ""} {
          puts "views: ERROR $name.lib holds no cell $design"
          incr failures
          continue
        }
        set pins {}
        foreach pin [get_lib_pins -of_objects $cell] {
          lappend pins [get_name $pin]
        }
        set arcs {}
        foreach arc_set [$cell timing_arc_sets] {
          set from [$arc_set from]
          if {$from ne "NULL"} {
            dict incr arcs "[$from name] [$arc_set role]"
          }
        }

        # Every port must be a pin of the model
        foreach port $ports {
          if {$port ni $pins} {
            puts "views: ERROR port $port is not a pin of $name.lib"
            incr failures
          }
        }
        set stream [open $handoff/lib/$name.lib]
        set leakage none
        regexp {cell_leakage_power\s*:\s*([-+.e0-9]+)} [read $stream] match leakage
        close $stream
        if {$leakage eq "none"} {
          puts "views: ERROR $name.lib gives no leakage"
          incr failures
        }
        puts "views: $name.lib [join [lmap {arc count} $arcs {list $arc $count}] {, }]; leakage $leakage pW"
      }
    }
  }

  if {$failures > 0} {
    puts "views: FAIL $netlist with $failures errors"
    exit 1
  }
  puts "views: PASS $netlist"
}

puts "views: $view done in [expr {[clock seconds] - $start}] s"
