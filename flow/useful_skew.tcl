# Useful skew: clock a register later where the paths into it fail setup and the paths out of it have room
#
# The lanes' update, sweep and read registers sit between pipeline stages of unequal depth. After the clock tree
# of run X (e609c08), with placement parasitics, 1,124 register data pins failed setup at the slow corner, and
# 612 of those registers launch paths with more slack than the capture side lacks (update_slot fields: at
# least 1.9 ns out against at most 0.44 ns in). Such a register takes a later clock: its failing input gains
# the delay and its outputs give it up.
#
# The delay goes on the register's leaf: the registers of one leaf net that want about the same delay move to a
# new net behind a buffer, which keeps the clock pins' slew that of a buffer driving a few pins a short way, and
# a delay cell goes ahead of that buffer where the wanted delay is longer. Each register wants the delay that
# balances its input and output slack at the slow corner, at most what its input lacks plus a margin, and no
# more than its hold slack allows (removal at the reset pin included) at the corners loaded, and in the test
# modes that flow/hold_slack.tcl timed before the session. A later round adds a cell ahead of a group's buffer
# where every register of the group still wants more.
#
# The session loads the timing it judges by; the caller times and repairs afterwards.

# The worst slack of a pin, setup (max) or hold (min), or a large number where no path is timed
proc skew_slack {pin side} {
  set pins [get_pins -quiet $pin]
  if {![llength $pins]} { return 1e9 }
  set slack [get_property $pins slack_$side]
  if {$slack eq "INF" || $slack eq ""} { return 1e9 }
  return $slack
}

# The delay cell put ahead of a group's buffer for a wanted delay at the slow corner, or "" for the buffer alone
# The delays are the cells' at the slow corner into a buffer's input: the buffer about 0.1 ns, dlygate4sd1
# about 0.3 ns and dlygate4sd3 about 0.7 ns with its buffer (estimates from the Liberty tables).
proc skew_delay_cell {want} {
  if {$want >= 0.75} { return sg13g2_dlygate4sd3_1 }
  if {$want >= 0.38} { return sg13g2_dlygate4sd1_1 }
  return ""
}

# The delay that a skew cell adds at the slow corner, as estimated above
proc skew_cell_delay {cell} {
  switch -- $cell {
    sg13g2_dlygate4sd3_1 { return 0.8 }
    sg13g2_dlygate4sd1_1 { return 0.4 }
    sg13g2_buf_1 { return 0.2 }
    default { return 0.1 }
  }
}

# Read the test modes' hold slack into the delay that each register can take at the slow corner
# A scan data pin of a register that the skew step clocks later loses that delay in scan_shift, where func does
# not time it: the scratch repeat of run X's ECO with stronger skew buffers missed shift hold by 0.080 ns there.
proc read_mode_hold_room {files hold_margin fast_ratio} {
  set room [dict create]
  foreach file $files {
    set in [open $file r]
    set header [gets $in]
    if {![regexp {corner (slow|fast)} $header -> corner]} {
      puts "useful_skew: ERROR $file does not name its corner in its first line"
      exit 1
    }
    set ratio [expr {$corner eq "fast" ? $fast_ratio : 1.0}]
    set lines 0
    while {[gets $in line] >= 0} {
      # Split at tabs, since the instance names carry escaped brackets that list parsing would undo
      set fields [split $line "\t"]
      if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 2]]} {
        puts "useful_skew: ERROR unreadable line in $file: $line"
        exit 1
      }
      lassign $fields inst pin slack
      set limit [expr {($slack - $hold_margin) / $ratio}]
      if {![dict exists $room $inst] || $limit < [dict get $room $inst]} {
        dict set room $inst $limit
      }
      incr lines
    }
    close $in
    if {$lines == 0} {
      puts "useful_skew: ERROR $file holds no register input"
      exit 1
    }
  }
  return $room
}

# Apply useful skew; returns the names of the nets whose pins changed
# margin: setup slack wanted at the input; hold_margin: hold slack to keep; fast_ratio: the fast corner's delay
# over the slow corner's, to keep hold; min_want: the least delay worth a group; mode_room: from
# read_mode_hold_room, or empty
proc apply_useful_skew {stage margin hold_margin fast_ratio min_want rounds {mode_room {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set changed {}
  set groups_made 0
  set cells_made 0
  set applied [dict create]
  set bounded 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics_for_skew
    # What each failing register wants, by its clock net
    set wants [dict create]
    set candidates 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isSequential]} continue
      set clk [$inst findITerm CLK]
      set d [$inst findITerm D]
      set q [$inst findITerm Q]
      if {$clk eq "NULL" || $d eq "NULL" || $q eq "NULL" || [$clk getNet] eq "NULL"} continue
      set name [$inst getName]
      set s [skew_slack "$name/D" max]
      if {$s >= $margin} continue
      set qs [skew_slack "$name/Q" max]
      set hold [skew_slack "$name/D" min]
      if {[$inst findITerm RESET_B] ne "NULL"} {
        set hold [expr {min($hold, [skew_slack "$name/RESET_B" min])}]
      }
      set want [expr {min($margin - $s, ($qs - $s) / 2.0)}]
      set hold_room [expr {($hold - $hold_margin) / $fast_ratio}]
      set want [expr {min($want, $hold_room)}]
      if {[dict exists $mode_room $name]} {
        set done [expr {[dict exists $applied $name] ? [dict get $applied $name] : 0.0}]
        set left [expr {[dict get $mode_room $name] - $done}]
        if {$left < $want} {
          set want $left
          incr bounded
        }
      }
      if {$want < $min_want} continue
      incr candidates
      dict lappend wants [[$clk getNet] getName] [list $clk $want]
    }
    set made 0
    dict for {net_name entries} $wants {
      set net [$block findNet $net_name]
      # A net that this step made before: every register on it must want more, and the group's buffer takes a
      # delay cell ahead of it
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver ne "" && [string match useful_skew* [$driver getName]]} {
        set loads 0
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} { incr loads }
        }
        if {[llength $entries] < $loads} continue
        set least [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 1}]]
        set cell [expr {$least >= 0.38 ? "sg13g2_dlygate4sd1_1" : ($least >= 0.2 ? "sg13g2_buf_1" : "")}]
        if {$cell eq ""} continue
        foreach entry $entries {
          set inst_name [[[lindex $entry 0] getInst] getName]
          set done [expr {[dict exists $applied $inst_name] ? [dict get $applied $inst_name] : 0.0}]
          dict set applied $inst_name [expr {$done + [skew_cell_delay $cell]}]
        }
        set location [$driver getLocation]
        insert_buffer -buffer_cell $cell -load_pins [get_pins "[$driver getName]/A"] \
          -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
          -buffer_name useful_skew_delay -net_name useful_skew_delay_net
        lappend changed $net_name [[[$driver findITerm A] getNet] getName]
        incr made
        incr cells_made
        continue
      }
      # Group the registers of a tree leaf by the delay cell they want
      set classes [dict create]
      foreach entry $entries {
        lassign $entry clk want
        dict lappend classes [skew_delay_cell $want] $entry
      }
      dict for {cell members} $classes {
        set pins {}
        foreach entry $members {
          set inst_name [[[lindex $entry 0] getInst] getName]
          lappend pins [get_pins "$inst_name/CLK"]
          set delay [skew_cell_delay ""]
          if {$cell ne ""} { set delay [expr {$delay + [skew_cell_delay $cell]}] }
          dict set applied $inst_name $delay
        }
        set xs [lmap entry $members {lindex [[[lindex $entry 0] getInst] getLocation] 0}]
        set ys [lmap entry $members {lindex [[[lindex $entry 0] getInst] getLocation] 1}]
        set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
        set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
        # The group's buffer by the spread of its registers: on run X a sg13g2_buf_2 driving three registers
        # spread over 38 by 121 um gave 276 ps of clock slew at the typical corner against 150 ps
        set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
          + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
        set group_cell [expr {$span > 100.0 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
        insert_buffer -buffer_cell $group_cell -load_pins $pins -location [list $x $y] \
          -buffer_name useful_skew -net_name useful_skew_net
        set buffer_inst ""
        foreach iterm [[[lindex $members 0 0] getNet] getITerms] {
          if {[$iterm isOutputSignal]} { set buffer_inst [$iterm getInst] }
        }
        if {$buffer_inst eq "" || ![string match useful_skew* [$buffer_inst getName]]} {
          puts "$stage: ERROR no useful skew buffer found ahead of [llength $pins] clock pins on $net_name"
          exit 1
        }
        lappend changed $net_name [[[$buffer_inst findITerm X] getNet] getName]
        incr groups_made
        incr cells_made
        if {$cell ne ""} {
          insert_buffer -buffer_cell $cell -load_pins [get_pins "[$buffer_inst getName]/A"] -location [list $x $y] \
            -buffer_name useful_skew_delay -net_name useful_skew_delay_net
          lappend changed [[[$buffer_inst findITerm A] getNet] getName]
          incr cells_made
        }
        incr made
      }
    }
    puts "$stage: useful skew round $round, $candidates registers want a later clock ($bounded bounded by test-mode hold), $made groups or delay cells added"
    set bounded 0
    if {$made == 0} break
  }
  estimate_parasitics_for_skew
  puts "$stage: useful skew made $groups_made register groups with $cells_made cells"
  return [lsort -unique $changed]
}
