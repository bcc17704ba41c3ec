# Shift-load power and static IR
foreach name {SHIFT_IR_STEP SHIFT_IR_DATABASE SHIFT_IR_WORK} {
  if { ![info exists ::env($name)] } {
    puts "usage: scripts/shift_ir.py runs this script in two steps, power and grid"
    puts "shift_ir: ERROR environment variable $name is not set"
    exit 1
  }
}
source [file join [file dirname [info script]] .. flow ir_common.tcl]
set work $::env(SHIFT_IR_WORK)

if { $::env(SHIFT_IR_STEP) == "power" } {

  # Read the database in shift mode at the slow corner
  # Propagate the clocks once a clock tree exists, and keep them ideal on a placed database, so that an
  # unbuffered clock net does not give every register a clock slew of several nanoseconds.
  ir_read_slow_corner shift_ir $::env(SHIFT_IR_DATABASE)
  source $::env(SET_RC_TCL)
  set ::clock_tree_built [expr { [llength [get_cells -quiet clkbuf_*]] > 0 }]
  puts "shift_ir: clock tree built: $::clock_tree_built"
  read_sdc $::env(SHIFT_IR_SDC)
  estimate_parasitics -placement

  # List the driver of every net and every data input port
  set drivers {}
  foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if { $net != "" } {
      lappend drivers [get_full_name $net] -pins $pin
    }
  }
  set inputs {}
  foreach port [get_ports -filter "direction == input" *] {
    if { [get_full_name $port] ni {scan_clk VDD VSS} } {
      lappend inputs [get_full_name $port] -input_ports $port
    }
  }
  puts "shift_ir: [expr { [llength $drivers] / 3 }] driven nets and [expr { [llength $inputs] / 3 }] data inputs"

  set summary [open $work/power.txt w]
  foreach path $::env(SHIFT_IR_ACTIVITY) {

    # Read one quarter's activity
    set stream [open $path]
    set activity [dict create]
    set quarter ""
    set cycles ""
    while { [gets $stream line] >= 0 } {
      if { [regexp {^# quarter (\d+)$} $line match value] } {
        set quarter $value
      } elseif { [regexp {^# cycles (\d+)$} $line match value] } {
        set cycles $value
      } elseif { [string index $line 0] != "#" } {
        set fields [split $line " "]
        if { [llength $fields] != 3 } {
          puts "shift_ir: ERROR cannot read '$line' in $path"
          exit 1
        }
        dict set activity [lindex $fields 0] [lrange $fields 1 2]
      }
    }
    close $stream
    if { $quarter == "" || $cycles == "" } {
      puts "shift_ir: ERROR $path names no quarter or cycle count"
      exit 1
    }

    # Annotate every driver and data input from the simulation
    set missing {}
    set renamed 0
    foreach {name option object} [concat $drivers $inputs] {
      set key $name
      # Take a net that shares its name with an instance under the name with _net added, because scan_sim.sh
      # renames such nets in its copy of the netlist
      if { ![dict exists $activity $key] && [dict exists $activity ${name}_net]
           && [llength [get_cells -quiet $name]] == 1 } {
        set key ${name}_net
        incr renamed
      }
      if { ![dict exists $activity $key] } {
        lappend missing $name
        continue
      }
      lassign [dict get $activity $key] density duty
      set_power_activity $option $object -density $density -duty $duty
    }
    if { [llength $missing] > 0 } {
      puts "shift_ir: ERROR [llength $missing] nets of the database are not in the VCD, such as [lrange $missing 0 4]"
      exit 1
    }
    if { $renamed > 0 } {
      puts "shift_ir: $renamed nets were found under their name with _net added"
    }
    set annotated [expr { ([llength $drivers] + [llength $inputs]) / 3 }]

    # Sum the power of the quarter
    set group_mw [ir_group_power shift_ir $work/quarter$quarter.power.json -digits 6]
    set total_mw 0.0
    foreach group {Sequential Combinational Clock Macro Pad} {
      set total_mw [expr { $total_mw + [dict get $group_mw $group] }]
    }
    puts $summary [format "quarter %s cycles %d annotated %d total_mw %.4f sequential_mw %.4f combinational_mw %.4f\
      clock_mw %.4f macro_mw %.4f" $quarter $cycles $annotated $total_mw [dict get $group_mw Sequential] \
      [dict get $group_mw Combinational] [dict get $group_mw Clock] [dict get $group_mw Macro]]
    puts [format "shift_ir: quarter %s: %.2f mW over %d cycles" $quarter $total_mw $cycles]

    # Keep each instance's power for the grid step
    set scene [sta::cmd_scene]
    set stream [open $work/quarter$quarter.instances w]
    foreach inst [get_cells *] {
      puts $stream [list [[sta::sta_to_db_inst $inst] getName] [lindex [sta::instance_power $inst $scene] 3]]
    }
    close $stream
  }
  close $summary
  exit 0
}

if { $::env(SHIFT_IR_STEP) == "grid" } {

  # Read the grid alone
  # Read no Liberty here, because the solver adds each cell's own power to the power set below.
  puts "shift_ir: reading $::env(SHIFT_IR_DATABASE)"
  read_db $::env(SHIFT_IR_DATABASE)
  set_pdnsim_net_voltage -net VDD -voltage $::env(SHIFT_IR_SUPPLY)
  set_pdnsim_net_voltage -net VSS -voltage 0.0

  # Read the worst quarter's instance power
  set quarter $::env(SHIFT_IR_QUARTER)
  set stream [open $work/quarter$quarter.instances]
  set powers {}
  while { [gets $stream line] >= 0 } {
    if { [llength $line] != 2 || ![string is double -strict [lindex $line 1]] } {
      puts "shift_ir: ERROR cannot read '$line' in $work/quarter$quarter.instances"
      exit 1
    }
    lappend powers {*}$line
  }
  close $stream
  puts "shift_ir: quarter $quarter, [expr { [llength $powers] / 2 }] instances"

  # List each rail's landing pads
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set stream [open $work/pads.txt w]
  foreach net {VDD VSS} {
    foreach pin [[[ord::get_db_block] findBTerm $net] getBPins] {
      foreach box [$pin getBoxes] {
        puts $stream [format "pad %s %s %.3f %.3f %.3f %.3f" $net [[$box getTechLayer] getName] \
          [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
          [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
      }
    }
  }
  close $stream

  # Solve both rails at the load and at each margin
  set results [open $work/grid.txt w]
  foreach scale $::env(SHIFT_IR_SCALES) {
    set load 0.0
    foreach {name power} $powers {
      set_pdnsim_inst_power -inst $name -power [expr { $scale * $power }]
      set load [expr { $load + $scale * $power }]
    }
    foreach net {VDD VSS} {
      set rail [ir_solve_rail shift_ir $net $work/$net.x$scale.csv -enable_em -em_outfile $work/$net.x$scale.current.csv]
      if { abs([dict get $rail power] - $load) > 0.01 * $load } {
        puts "shift_ir: ERROR the solver saw [dict get $rail power] W on $net, not $load W"
        exit 1
      }
      puts $results [format "rail %s scale %s load_mw %.4f supply_v %.4f drop_mv %.5f pads %d" $net $scale \
        [expr { $load * 1e3 }] $::env(SHIFT_IR_SUPPLY) [expr { [dict get $rail drop] * 1e3 }] [dict get $rail pads]]
      puts [format "shift_ir: %s at %s times the load: %.3f mV" $net $scale [expr { [dict get $rail drop] * 1e3 }]]
    }
  }
  close $results
  exit 0
}

puts "shift_ir: ERROR unknown step $::env(SHIFT_IR_STEP)"
exit 1
