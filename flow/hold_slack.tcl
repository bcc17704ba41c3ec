# Hold slack of every register input in one mode at one corner
# The useful-skew session times func alone, where the scan data pins are held by case analysis. Each test mode's
# hold room at the registers' inputs is written here first, so that the skew step keeps it too.
set_thread_count $::env(NUM_THREADS)
source [file join [file dirname [info script]] corner_rc.tcl]
set mode $::env(MODE)
set corner $::env(CORNER)

# Read the database, this corner's views and this mode's constraints
read_db $::env(DATABASE)
set prefix [string toupper $corner]
read_liberty $::env(${prefix}_LIB)
read_liberty $::env(MACRO_${prefix}_LIB)
source $::env(SET_RC_TCL)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
read_corner_spef $::env(SPEF) $corner _$mode

# Write the slack of each timed register input
set out [open $::env(OUTPUT) w]
puts $out "# hold slack (ns) at register inputs, mode $mode, corner $corner, from flow/hold_slack.tcl"
set timed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set name [$inst getName]
  foreach pin_name {D SCD SCE RESET_B} {
    if {[$inst findITerm $pin_name] eq "NULL"} continue
    set pins [get_pins -quiet "$name/$pin_name"]
    if {![llength $pins]} continue
    set slack [get_property $pins slack_min]
    if {$slack eq "INF" || $slack eq ""} continue
    puts $out "$name\t$pin_name\t[format %.4f $slack]"
    incr timed
  }
}
close $out
if {$timed == 0} {
  puts "hold_slack: ERROR no register input is timed in $mode at $corner"
  exit 1
}
puts "hold_slack: $timed register inputs timed in $mode at $corner, written to $::env(OUTPUT)"
report_worst_slack -min -digits 3
