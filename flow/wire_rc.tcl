# Wire resistance and capacitance for the estimates, at each corner of the session
# flow/set_rc.tcl holds nominal values, fitted to a routed extraction by flow/rc_correlate.py. Sign-off times the
# slow corner at the maximum wire capacitance and the fast corner at the minimum (flow/corner_rc.tcl), so the
# estimates of placement, clock tree and global route scale each capacitance by the same factor for the corner
# they time; resistances and vias stand as fitted.
# A session with define_corners names its corners slow and fast. A session without it has one corner, and takes
# its scale from the standard-cell Liberty it has loaded (..._slow_1p08V_125C, ..._fast_1p32V_m40C or ..._typ_...).
source [file join [file dirname [info script]] corner_rc.tcl]

proc wire_rc_session_corners {} {
  set corners {}
  foreach name [sta::scenes] {
    if {$name ne "default"} {
      lappend corners $name $name
      continue
    }
    set found {}
    foreach lib [get_libs *] {
      set lib_name [get_name $lib]
      if {[regexp {^sg13g2_stdcell_(slow|fast|typ)_} $lib_name -> kind]} {
        lappend found $kind
      }
    }
    set found [lsort -unique $found]
    if {[llength $found] != 1} {
      puts "wire_rc: ERROR one corner session with standard-cell views of corners '$found'; expected one"
      exit 1
    }
    lappend corners $name [lindex $found 0]
  }
  if {![llength $corners]} {
    puts "wire_rc: ERROR no timing corner defined; read the Liberty views first"
    exit 1
  }
  return $corners
}

proc apply_wire_rc {path} {
  set number {[-+0-9.eE]+}
  set in [open $path r]
  set lines [split [read $in] "\n"]
  close $in
  set values 0
  foreach {session_name kind} [wire_rc_session_corners] {
    set scale [corner_cap_scale $kind]
    foreach line $lines {
      set line [string trim $line]
      if {$line eq "" || [string index $line 0] eq "#"} continue
      if {[regexp "^set_layer_rc -layer (\\S+) -resistance ($number) -capacitance ($number)\$" $line -> layer r c]} {
        set_layer_rc -corner $session_name -layer $layer -resistance $r -capacitance [expr {$c * $scale}]
        incr values
      } elseif {[regexp "^set_wire_rc -(signal|clock) -resistance ($number) -capacitance ($number)\$" $line -> net r c]} {
        set_wire_rc -corner $session_name -$net -resistance $r -capacitance [expr {$c * $scale}]
        incr values
      } elseif {[regexp "^set_layer_rc -via (\\S+) -resistance ($number)\$" $line -> via r]} {
        set_layer_rc -corner $session_name -via $via -resistance $r
      } else {
        puts "wire_rc: ERROR $path: line not understood: $line"
        exit 1
      }
    }
    puts "wire_rc: corner $session_name ($kind) at capacitance x$scale"
  }
  if {!$values} {
    puts "wire_rc: ERROR $path holds no layer or wire values"
    exit 1
  }
}

apply_wire_rc [file join [file dirname [info script]] set_rc.tcl]
