# Insertion delay, spread and slew of every clock branch
# A branch is the set of register and macro clock pins reached from one driver that is not a tree buffer: a clock
# port, a clock mux, a clock gate or a stagger gate. Walking back from each clock pin through the buffers, delay
# cells and inverters of the tree finds its branch. For each branch the table gives the late arrival at its pins
# (the insertion delay from the clock source, with the mode's derates), its spread (latest less earliest pin),
# and the worst rising slew at its pins. Pins that this mode's constraints leave without a clock (case analysis,
# disabled arcs) are counted, not timed. Needs a timed design with parasitics.
proc clock_branch_root {net} {
  upvar #0 ::clock_branch_roots roots
  if {[info exists roots($net)]} { return $roots($net) }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set root "port [$bterm getName]" }
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        set input [$inst findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set root [clock_branch_root [$input getNet]]
        }
      } else {
        set root "[$inst getName] $master"
      }
    }
  }
  if {$root eq ""} { set root "undriven -" }
  set roots($net) $root
  return $root
}

proc report_clock_branches {path title} {
  array unset ::clock_branch_roots
  # Register clock pins, with the macros' clock pins
  set pins [all_registers -clock_pins]
  foreach cell [get_cells -quiet -filter "is_memory" *] {
    set pins [concat $pins [get_pins -quiet -of_objects $cell -filter "direction == input && is_clock"]]
  }
  set sinks 0
  set unclocked 0
  array unset branch
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      puts "clock branches: ERROR clock pin [get_full_name $pin] has no net in the database"
      exit 1
    }
    if {[info exists seen($iterm)]} continue
    set seen($iterm) 1
    incr sinks
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e3} {
      incr unclocked
      continue
    }
    set slew [get_property $pin slew_max_rise]
    lappend branch([clock_branch_root [$iterm getNet]]) [list $arrival $slew]
  }
  if {![array size branch]} {
    puts "clock branches: ERROR no clock pin of $sinks has a clock arrival"
    exit 1
  }
  set out [open $path w]
  puts $out "# $title"
  puts $out "# clock pins $sinks, without a clock in this mode $unclocked, branches [array size branch]"
  puts $out [format "%-64s %-18s %6s %8s %8s %8s %8s %8s" root cell pins min_ns mean_ns max_ns spread_ns slew_ns]
  set worst_spread 0.0
  set worst_spread_root ""
  set worst_slew 0.0
  set worst_slew_root ""
  set rows {}
  foreach root [array names branch] {
    set arrivals [lmap pair $branch($root) {lindex $pair 0}]
    set slews [lmap pair $branch($root) {lindex $pair 1}]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    set slew [tcl::mathfunc::max {*}$slews]
    lassign $root driver cell
    lappend rows [list $driver $cell [llength $arrivals] $low $mean $high [expr {$high - $low}] $slew]
    if {$high - $low > $worst_spread} {
      set worst_spread [expr {$high - $low}]
      set worst_spread_root $driver
    }
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_slew_root $driver
    }
  }
  foreach row [lsort -index 0 $rows] {
    puts $out [format "%-64s %-18s %6d %8.3f %8.3f %8.3f %8.3f %8.3f" {*}$row]
  }
  close $out
  puts [format "clock branches: %d branches over %d clock pins, widest spread %.3f ns (%s), worst slew %.3f ns (%s)" \
    [array size branch] [expr {$sinks - $unclocked}] $worst_spread $worst_spread_root $worst_slew \
    $worst_slew_root]
}
