# Hand-off views
set start [clock seconds]
set_thread_count $::env(NUM_THREADS)
set build $::env(BUILD_DIR)
set design $::env(DESIGN_NAME)
set views $build/views
set view $::env(VIEW)
set corners [split $::env(VIEW_CORNERS)]
if {$view ni {physical timing check}} {
  puts "views: ERROR VIEW must be physical, timing or check, not $view"
  exit 1
}

# Choose extracted parasitics, or placement estimates for an early trial
set parasitics extracted
if {[info exists ::env(VIEW_PARASITICS)] && $::env(VIEW_PARASITICS) ne ""} {
  set parasitics $::env(VIEW_PARASITICS)
}
if {$parasitics ni {extracted placement}} {
  puts "views: ERROR VIEW_PARASITICS must be extracted or placement, not $parasitics"
  exit 1
}

# Abstract, netlists and parasitics
if {$view eq "physical"} {
  file mkdir $views
  read_db $build/final.odb

  # Write the abstract
  # Cover each layer that the block uses over its whole area, so that the top crosses the block on TopMetal2 only
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  puts "views: wrote $design.lef"

  # Write the netlists without fill
  set fill [split $::env(FILL_CELLS)]
  write_verilog -remove_cells $fill $views/$design.v
  write_verilog -include_pwr_gnd -remove_cells $fill $views/${design}_power.v
  puts "views: wrote $design.v and ${design}_power.v"

  # Count the routed signal nets
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      incr routed
    }
  }

  # Extract one SPEF a corner
  # The kit's rules hold one nominal model, so the SPEF of each corner holds the same extraction
  if {$parasitics eq "placement"} {
    foreach corner $corners {
      file delete $views/${design}_$corner.spef
    }
    puts "views: no SPEF written, because VIEW_PARASITICS is placement ($routed routed nets)"
  } elseif {$routed == 0} {
    puts "views: ERROR $build/final.odb has no routed signal net to extract"
    exit 1
  } else {
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    foreach corner $corners {
      write_spef $views/${design}_$corner.spef
    }
    puts "views: extracted $routed nets into the [join $corners { and }] SPEF"
  }
}

# Timing model of one corner
# Run one session a corner. With both corners loaded, the fast model gets the slow clock-to-output, which
# hides hold misses at the top.
if {$view eq "timing"} {
  set corner $::env(CORNER)
  read_db $build/final.odb
  foreach library [split $::env(CORNER_LIBS)] {
    read_liberty $library
  }

  # Read the model constraints with propagated clocks
  set ::clock_tree_built 1
  read_sdc $::env(MODEL_SDC)

  # Stop on a clock port with a driving cell
  # write_timing_model adds the clock driver's delay to every arc, and the top would then read hold too optimistically
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_property $source is_port]} {
        lappend clock_ports [get_full_name $source]
      }
    }
  }
  set as_read [file rootname $::env(MODEL_SDC)]_${corner}_as_read.sdc
  write_sdc -no_timestamp $as_read
  set stream [open $as_read]
  set driven {}
  foreach line [split [read $stream] "\n"] {
    foreach port $clock_ports {
      if {[string match "set_driving_cell *" $line] && [string first "\[get_ports {$port}\]" $line] >= 0} {
        lappend driven $port
      }
    }
  }
  close $stream
  if {[llength $clock_ports] == 0} {
    puts "views: ERROR $::env(MODEL_SDC) creates no clock on a port"
    exit 1
  }
  if {[llength $driven] > 0} {
    puts "views: ERROR clock ports with a driving cell: [join $driven]"
    exit 1
  }
  puts "views: clock ports [join $clock_ports] have no driving cell"

  # Read the parasitics of this corner
  if {$parasitics eq "extracted"} {
    read_spef $views/${design}_$corner.spef
  } else {
    source $::env(SET_RC_TCL)
    estimate_parasitics -placement
  }

  # Write the model
  write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
  puts "views: wrote ${design}_$corner.lib from $parasitics parasitics"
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
  read_verilog $views/$netlist
  link_design $design
  set block [ord::get_db_block]
  set ports {}
  foreach term [$block getBTerms] {
    lappend ports [$term getName]
  }
  puts "views: $netlist links with [llength $ports] ports and [llength [$block getInsts]] instances"

  # Compare the abstract with the ports
  read_lef $views/$design.lef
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
      lappend supplies "$name $shapes"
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
  puts "views: $design.lef has [llength [$master getMTerms]] pins, signal pins by edge $edges, supply pads [join $supplies {, }]"

  # List the obstructions
  # TopMetal2 belongs to the chip and must stay open
  set obstructed {}
  foreach box [$master getObstructions] {
    lappend obstructed [[$box getTechLayer] getName]
  }
  set obstructed [lsort -unique $obstructed]
  puts "views: $design.lef obstructs [join $obstructed {, }]"
  if {"TopMetal2" in $obstructed} {
    puts "views: ERROR $design.lef obstructs TopMetal2"
    incr failures
  }

  # Check the SPEF and models with the plain netlist only
  if {$with_supplies} {
    puts "views: $netlist compared with the abstract only"
  } else {
    # Read the copied functional constraints
    set ::clock_tree_built 1
    read_sdc $views/sdc/[file tail $::env(FUNC_SDC)]
    puts "views: read sdc/[file tail $::env(FUNC_SDC)]"

    # Read the parasitics of each corner
    # Only a driver whose output is left open may stay without parasitics
    foreach corner $corners {
      set spef ${design}_$corner.spef
      if {![file exists $views/$spef]} {
        puts "views: ERROR $spef is missing"
        incr failures
        continue
      }
      read_spef -name $corner $views/$spef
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

    # Find the arcs of each corner's model
    foreach corner $corners {
      read_liberty $views/${design}_$corner.lib
      set cell [get_lib_cells -quiet ${design}_$corner/$design]
      if {$cell eq ""} {
        puts "views: ERROR ${design}_$corner.lib holds no cell $design"
        incr failures
        continue
      }
      set pins {}
      foreach pin [get_lib_pins -of_objects $cell] {
        lappend pins [get_name $pin]
      }
      set timed {}
      set arcs {}
      foreach arc_set [$cell timing_arc_sets] {
        dict incr timed [[$arc_set to] name]
        set from [$arc_set from]
        if {$from ne "NULL"} {
          dict incr arcs "[$from name] [$arc_set role]"
        }
      }

      # Every port must be a pin, and every signal pin outside the untimed list must have an arc
      foreach port $ports {
        if {$port ni $pins} {
          puts "views: ERROR port $port is not a pin of ${design}_$corner.lib"
          incr failures
          continue
        }
        if {[dict exists $timed $port]} continue
        if {[info exists kind($port)] && $kind($port) in {POWER GROUND}} continue
        set untimed 0
        foreach pattern [split $::env(VIEW_UNTIMED_PORTS)] {
          if {[string match $pattern $port]} {
            set untimed 1
          }
        }
        if {!$untimed} {
          puts "views: ERROR port $port has no arc in ${design}_$corner.lib"
          incr failures
        }
      }
      dict for {arc count} $arcs {
        puts "views: ${design}_$corner.lib $arc: $count"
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
