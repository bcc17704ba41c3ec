# Port timing of a model or of the flat design
set design $::env(DESIGN_NAME)
set handoff $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)/model_ports
set mode $::env(MODE)
set corner $::env(CORNER)
set role $::env(ROLE)
set stem $work/${mode}_${corner}
file mkdir $work
if {$role ni {flat model}} {
  puts "model_ports: ERROR ROLE must be flat or model, not $role"
  exit 1
}
foreach library [split $::env(CORNER_LIBS)] {
  read_liberty $library
}

# Port figures of the worst path through each port
# Inputs give the latest and earliest arrival that the block accepts, outputs their latest and earliest arrival
proc port_figures {path} {
  set stream [open $path w]
  set counted 0
  foreach object [get_ports *] {
    set port [get_full_name $object]
    set direction [get_property $object direction]
    foreach side {max min} {
      if {$direction eq "input"} {
        set ends [find_timing_paths -from $object -path_delay $side -group_path_count 1 -sort_by_slack]
      } else {
        set ends [find_timing_paths -to $object -path_delay $side -group_path_count 1 -sort_by_slack]
      }
      if {[llength $ends] == 0} continue
      set end [lindex $ends 0]
      set slack [$end slack]
      if {$slack > 1e20 || $slack < -1e20} continue
      set path [$end path]
      set begin [$path start_path]
      set clock [$end target_clk]
      set clock_name [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
      set period [expr {$clock eq "NULL" ? 0 : [$clock period]}]
      if {$direction eq "input" && $side eq "max"} {
        set figure [expr {$period - ($slack + [$begin arrival])}]
      } elseif {$direction eq "input"} {
        set figure [expr {[$begin arrival] - $slack}]
      } else {
        set figure [$end data_arrival_time]
      }
      puts $stream [format "%s %s %s %s %.6f" $port $direction $side $clock_name [sta::time_sta_ui $figure]]
      incr counted
    }
  }
  close $stream
  return $counted
}

if {$role eq "flat"} {

  # Time the extracted netlist with the constraints that the model was written from
  read_verilog $handoff/netlist/$design.v
  link_design $design
  read_spef $handoff/spef/${design}_$corner.spef
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_WORK)/sdc/$mode.sdc

  # Time both sides without the derates, because write_timing_model writes nominal arcs
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0

  # Keep the port constraints for the wrapper
  # Keep only commands on ports and port clocks, without reference pins, because the wrapper has no registers
  write_sdc -no_timestamp $stem.as_read.sdc
  set port_clocks {}
  foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    if {[llength $sources] == 1 && [get_property [lindex $sources 0] is_port]} {
      lappend port_clocks [get_name $clock]
    }
  }
  set stream [open $stem.as_read.sdc]
  set kept {}
  set dropped 0
  foreach line [split [string map {"\\\n" " "} [read $stream]] "\n"] {
    if {$line eq "" || [string match "#*" $line]} continue
    regexp {^(\S+)} $line match command
    regsub {\s*-reference_pin\s+\[get_pins \{[^\}]*\}\]} $line {} line

    # Keep the port clocks of each clock list
    set foreign 0
    while {[regexp -indices {\[get_clocks \{([^\}]*)\}\]} $line match names_range]} {
      set names_text [string range $line {*}$names_range]
      set ours [lmap clock $names_text {expr {$clock in $port_clocks ? $clock : [continue]}}]
      if {[llength $ours] == 0} {
        set foreign 1
        break
      }
      set line [string replace $line {*}$match "\[get_clocks_kept \{$ours\}\]"]
    }
    set line [string map {get_clocks_kept get_clocks} $line]
    if {$command eq "set_clock_uncertainty" && [lindex $line end] ni $port_clocks && ![string match {\[*} [lindex $line end]]} {
      set foreign 1
    }
    if {[regexp {^create_clock} $line] && ![regexp {get_ports} $line]} {
      set foreign 1
    }
    if {$foreign || $command in {create_generated_clock set_timing_derate current_design}
        || [regexp {get_(pins|cells|nets)} $line]} {
      incr dropped
      continue
    }
    lappend kept $line
  }
  close $stream

  set stream [open $stem.wrapper.sdc w]
  puts $stream [join $kept "\n"]
  close $stream
  puts "model_ports: $mode $corner kept [llength $kept] port constraints for the wrapper, dropped $dropped, port clocks $port_clocks"
} else {

  # Write a wrapper around the model with the block's ports
  read_liberty $handoff/lib/${design}_${mode}_$corner.lib
  read_liberty -min $handoff/lib/${design}_${mode}_${corner}_early.lib
  set stream [open $handoff/netlist/$design.v]
  set header {}
  set inside 0
  while {[gets $stream line] >= 0} {
    if {[regexp "^module $design " $line]} {
      set inside 1
    }
    if {!$inside} continue
    if {[regexp {^\s*(input|output|inout)\s} $line] || [regexp {^module|^\s+\w+,?$|^\s+\w+\);$} $line]} {
      lappend header $line
    } elseif {[llength $header] > 0 && ![regexp {^\s*$} $line]} {
      break
    }
  }
  close $stream
  set ports {}
  foreach line $header {
    if {[regexp {^\s*(?:input|output|inout)\s+(?:\[[^\]]*\]\s+)?(\w+);} $line match name]} {
      lappend ports $name
    }
  }
  set stream [open $stem.wrapper.v w]
  puts $stream [string map [list "module $design " "module ${design}_wrapper "] [join $header "\n"]]
  puts $stream " $design u_block ([join [lmap port $ports {string cat ".$port" "($port)"}] {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $stem.wrapper.v
  link_design ${design}_wrapper
  read_sdc $stem.wrapper.sdc
  puts "model_ports: $mode $corner wrapper with [llength $ports] ports around ${design}_${mode}_$corner.lib"
}

set counted [port_figures $stem.$role.txt]
puts "model_ports: $mode $corner $role: $counted port figures in $stem.$role.txt"

# Report the power that the session sees
if {$role eq "model"} {
  set_power_activity -input -activity 0
  set total [lindex [sta::design_power [sta::cmd_scene]] 3]
} else {
  set total 0
}
puts "model_ports: $mode $corner $role power [format %.6f [expr {$total * 1e3}]] mW"
