# Shared static IR procedures

# Read a database with the slow corner views
proc ir_read_slow_corner { stage input } {
  puts "$stage: reading $input"
  read_db $input
  read_liberty $::env(SLOW_LIB)
  read_liberty $::env(MACRO_SLOW_LIB)
}

# Sum the power by group, in mW
proc ir_group_power { stage json args } {
  report_power -format json {*}$args > $json
  set stream [open $json]
  set text [read $stream]
  close $stream
  set group_mw {}
  foreach group {Sequential Combinational Clock Macro Pad} {
    if { ![regexp "\"$group\": \{\[^\}\]*\"total\": (\[-+.e0-9\]+)" $text match watts] } {
      puts "$stage: ERROR no $group total in $json"
      exit 1
    }
    dict set group_mw $group [expr { $watts * 1e3 }]
  }
  return $group_mw
}

# Solve one rail from its landing pads
# Returns the supply and worst drop in V, the power that the solver saw in W, and the number of pads.
proc ir_solve_rail { stage net voltage_file args } {
  set term [[ord::get_db_block] findBTerm $net]
  set pads 0
  if { $term != "NULL" } {
    set pads [llength [$term getBPins]]
  }
  utl::teeStringBegin
  set failed [catch { analyze_power_grid -net $net -voltage_file $voltage_file {*}$args } message]
  set text [utl::teeStringEnd]
  if { $failed } {
    puts "$stage: ERROR analyze_power_grid on $net: $message"
    exit 1
  }
  if { ![regexp {Supply voltage\s*:\s*([-+.e0-9]+)} $text match supply]
       || ![regexp {Worstcase IR drop\s*:\s*([-+.e0-9]+)} $text match drop]
       || ![regexp {Total power\s*:\s*([-+.e0-9]+)} $text match power] } {
    puts "$stage: ERROR no IR result for $net"
    exit 1
  }
  return [dict create supply $supply drop $drop power $power pads $pads]
}
