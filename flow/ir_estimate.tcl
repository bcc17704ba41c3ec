# Yaupon-PKT early static IR estimate
foreach name {BUILD_DIR MACRO_NAME SLOW_LIB MACRO_SLOW_LIB FUNC_SDC} {
  if { ![info exists ::env($name)] } {
    puts "usage: BUILD_DIR=DIR MACRO_NAME=NAME SLOW_LIB=LIB MACRO_SLOW_LIB=LIB FUNC_SDC=SDC \\"
    puts "         openroad -exit flow/ir_estimate.tcl"
    puts "  reads DIR/5_place.odb (or \$IR_INPUT) and writes DIR/reports/ir_estimate.txt (or \$IR_REPORT)"
    puts "ir_estimate: ERROR environment variable $name is not set"
    exit 1
  }
}
set input $::env(BUILD_DIR)/5_place.odb
if { [info exists ::env(IR_INPUT)] } {
  set input $::env(IR_INPUT)
}
set output $::env(BUILD_DIR)/reports/ir_estimate.txt
if { [info exists ::env(IR_REPORT)] } {
  set output $::env(IR_REPORT)
}
set work [file rootname $output]
file mkdir [file dirname $output]

# Read the placed design at the slow corner
source [file join [file dirname [info script]] ir_common.tcl]
ir_read_slow_corner ir_estimate $input
read_sdc $::env(FUNC_SDC)

# Set the activity of four lanes at full rate
# Give every beat's data half a toggle a cycle, because each lane takes a new random timestamp every cycle
set input_activity 0.5
set_power_activity -input -activity $input_activity -duty 0.5

# Annotate every net that is neither a clock nor held by the mode's constants
# Annotate driver pins one by one, because a global activity would also toggle the nets that the
# constraints hold still (scan_en fans out to every scan flop) and the clock networks.
set net_activity 0.2
set held 0
set toggling 0
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  if { [llength [get_property $pin clocks]] > 0 } {
    continue
  }
  set value [sta::pin_sim_logic_value $pin]
  if { $value == "0" || $value == "1" } {
    set_power_activity -pins $pin -activity 0 -duty $value
    incr held
  } else {
    set_power_activity -pins $pin -activity $net_activity -duty 0.5
    incr toggling
  }
}
puts "ir_estimate: $toggling nets toggle at $net_activity a cycle, $held are held constant"

# Set each macro to one read and one write a cycle
# The power given here replaces the macro's Liberty power in the grid analysis: with every macro set to zero
# the analysed total fell by the macros' Liberty power (21.2 mW), so each macro gets its whole power.
set read_pj 21.95
set write_pj 28.0
set period_ns 7.5
set macro_mw [expr { ($read_pj + $write_pj) / $period_ns }]
set macros [get_cells -filter "ref_name == $::env(MACRO_NAME)"]
if { [llength $macros] == 0 } {
  puts "ir_estimate: ERROR no instance of $::env(MACRO_NAME)"
  exit 1
}
report_power -instances $macros -format json > $work.macros.json
set stream [open $work.macros.json]
set liberty_mw {}
foreach {match watts} [regexp -all -inline {"total": ([-+.e0-9]+)} [read $stream]] {
  lappend liberty_mw [expr { $watts * 1e3 }]
}
close $stream
if { [llength $liberty_mw] != [llength $macros] } {
  puts "ir_estimate: ERROR macro power report holds [llength $liberty_mw] values for [llength $macros] macros"
  exit 1
}
foreach macro $macros power $liberty_mw {
  set_pdnsim_inst_power -inst [[sta::sta_to_db_inst $macro] getName] -power [expr { $macro_mw / 1e3 }]
}
puts [format "ir_estimate: %d macros at %.2f mW each (Liberty at this activity %.2f mW)" \
  [llength $macros] $macro_mw [lindex $liberty_mw 0]]

# Sum the power by group
set group_mw [ir_group_power ir_estimate $work.power.json]
set logic_mw [expr { [dict get $group_mw Sequential] + [dict get $group_mw Combinational] + [dict get $group_mw Clock] }]
set all_macro_mw [expr { [llength $macros] * $macro_mw }]
puts [format "ir_estimate: logic %.1f mW, macros %.1f mW" $logic_mw $all_macro_mw]

# Solve each rail from its landing pads
set lines {}
foreach net {VDD VSS} {
  set rail [ir_solve_rail ir_estimate $net $work.$net.csv]
  set drop [dict get $rail drop]
  if { $net == "VDD" } {
    set reference [dict get $rail supply]
  }
  lappend lines [format "%s: worst static drop %.2f mV, %.3f%% of %.2f V, fed from %d pads" \
    $net [expr { $drop * 1e3 }] [expr { 100 * $drop / $reference }] $reference [dict get $rail pads]]
}

# Write the estimate
set stream [open $output w]
puts $stream "Early static IR estimate (an estimate, not the sign-off figure)"
puts $stream "Design: $input, slow corner Liberty, constraints $::env(FUNC_SDC)"
puts $stream [format "Activity: inputs %.2f, %d other nets %.2f toggles a cycle, %d nets held constant, clocks propagated" \
  $input_activity $toggling $net_activity $held]
puts $stream [format "Macros: one %.2f pJ read and one %.2f pJ write a %.1f ns cycle, %.2f mW each" \
  $read_pj $write_pj $period_ns $macro_mw]
puts $stream [format "Power: %.1f mW, of which logic %.1f mW and macros %.1f mW" \
  [expr { $logic_mw + $all_macro_mw }] $logic_mw $all_macro_mw]
foreach line $lines {
  puts $stream $line
  puts "ir_estimate: $line"
}
puts $stream "Limit: 1.6% of the supply at this load (2% at 1.25 times the load)"
close $stream
puts "ir_estimate: wrote $output"
