# Timing ECO on the routed database, one mode and corner a session
# At the slow corner the session shares clock buffers over the fanout limit, repairs slew, capacitance and
# fanout, setup, and then hold at that corner. At the fast corner it repairs hold. A session of both corners
# (CORNER slow_fast) clocks registers later where their inputs fail setup and their outputs have room
# (flow/useful_skew.tcl), judged by setup at the slow corner and hold at the fast one, and then repairs hold at
# both. The touched nets are then routed again, until the router leaves no marker (flow/route_clean.tcl).
# With ECO_HOLD_ONLY set, a session repairs hold alone at its corner, and only where hold fails; the finish stage
# runs such sessions after its reroutes. ECO_STATUS, where set, names a file that the session writes the number
# of nets it touched to.
set start [clock seconds]
set_thread_count $::env(NUM_THREADS)
set reports $::env(REPORTS)
set mode $::env(MODE)
set corner $::env(CORNER)
set session $::env(ECO_SESSION)
set hold_only [expr {[info exists ::env(ECO_HOLD_ONLY)] && $::env(ECO_HOLD_ONLY)}]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_clean.tcl]
source [file join [file dirname [info script]] clock_leaves.tcl]
source [file join [file dirname [info script]] corner_rc.tcl]
source [file join [file dirname [info script]] useful_skew.tcl]
source [file join [file dirname [info script]] size_in_place.tcl]
set corners [split $corner _]
set known [expr {[llength $corners] in {1 2} && [llength [lsort -unique $corners]] == [llength $corners]}]
foreach scene $corners {
  if {$scene ni {slow fast}} { set known 0 }
}
if {!$known} {
  puts "eco: ERROR session corner '$corner' is not slow, fast or slow_fast"
  exit 1
}
if {$hold_only && [llength $corners] != 1} {
  puts "eco: ERROR a hold-only session takes one corner, not '$corner'"
  exit 1
}
# Write the number of nets the session touched, for the stage that runs it
proc write_eco_status {count} {
  if {![info exists ::env(ECO_STATUS)]} return
  set out [open $::env(ECO_STATUS) w]
  puts $out "touched $count"
  close $out
}
# Read a nominal SPEF at every corner of the session
proc read_session_spef {spef} {
  if {[llength $::corners] == 1} {
    read_corner_spef $spef $::corner
    return
  }
  foreach scene $::corners {
    set copy [write_corner_spef $spef $scene]
    read_spef -corner $scene $copy
    file delete $copy
    puts "eco: read $spef at $scene with capacitance scaled by [corner_cap_scale $scene]"
  }
}

# Give the far loads of a widely spread clock net a copy of its buffer beside them
# The tree builder can leave a leaf net with a few registers hundreds of microns apart: in runs M and N the mbist
# registers' leaf reached one register 300 to 600 um from the rest, and sign-off read 194 ps of clock slew at the
# typical corner there against 150 ps. Where the loads' spread (width plus height) exceeds the limit, the loads
# are split at the widest gap along the wider side, and the group away from the buffer gets a copy at its centre,
# fed from the same input net. Returns the names of the nets whose pins changed.
proc split_clock_span {stage max_span_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set changed {}
  set copies 0
  foreach buffer [clock_buffers] {
    lassign $buffer inst input net
    set name [$inst getName]
    # Leaf nets only: a net that feeds further tree cells is left to the tree's balance
    set loads {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[regexp {^sg13g2_(buf|inv|mux|dlygate|lgcp|slgcp)} [[[$iterm getInst] getMaster] getName]]} {
        set leaf 0
        break
      }
      lassign [$iterm getAvgXY] ok x y
      lappend loads [list $iterm $x $y]
    }
    if {!$leaf || [llength $loads] < 2} continue
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= $max_span_um * $dbu} continue
    set axis [expr {$width >= $height ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set cut 1
    set widest -1
    for {set i 1} {$i < [llength $loads]} {incr i} {
      set gap [expr {[lindex $loads $i $axis] - [lindex $loads [expr {$i - 1}] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $i
      }
    }
    set low [lrange $loads 0 [expr {$cut - 1}]]
    set high [lrange $loads $cut end]
    lassign [$inst getLocation] x0 y0
    set position [expr {$axis == 1 ? $x0 : $y0}]
    set low_mean [expr {[tcl::mathop::+ {*}[lmap load $low {lindex $load $axis}]] / double([llength $low])}]
    set high_mean [expr {[tcl::mathop::+ {*}[lmap load $high {lindex $load $axis}]] / double([llength $high])}]
    set far [expr {abs($low_mean - $position) > abs($high_mean - $position) ? $low : $high}]
    set cx [expr {round([tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / double([llength $far]))}]
    set cy [expr {round([tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / double([llength $far]))}]
    # Number a further copy of the same buffer, because each slow session splits the spread once more
    set suffix _near
    for {set index 2} {[$block findInst $name$suffix] ne "NULL" || [$block findNet [$net getName]$suffix] ne "NULL"} \
      {incr index} {
      set suffix _near$index
    }
    set copy_net [copy_clock_buffer $inst $input $net $suffix $cx $cy [lmap load $far {lindex $load 0}]]
    lappend changed [$copy_net getName] [$net getName] [[$input getNet] getName]
    incr copies
    puts [format "%s: %s spread its %d loads over %.0f um; %d of them now hang from a copy at (%.1f, %.1f)" \
      $stage $name [llength $loads] [expr {($width + $height) / double($dbu)}] [llength $far] \
      [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
  }
  puts "$stage: $copies clock buffer copies made for a spread limit of $max_span_um um"
  return [lsort -unique $changed]
}

# Move the registers that hang on a clock-tree trunk net to the nearest leaf buffer of the same net
# The tree builder can leave a register on a net that also feeds further tree buffers, where the spread split
# above does not look. On run AA two registers hung on lane 2's clknet_3_6_0 beside five leaf buffers, about
# 450 um from its driver, and read 662 and 570 ps of clock slew at the typical corner against 150 ps
# (runs/run_aa.rst). A leaf buffer of the same net puts the register one level deeper, as deep as its
# neighbours. Returns the names of the nets whose pins changed.
proc rehang_trunk_registers {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set changed {}
  set moved 0
  set tree_cell {^sg13g2_(buf|inv|mux|dlygate|lgcp|slgcp)}
  foreach buffer [clock_buffers] {
    lassign $buffer inst input net
    # Only the tree's own buffers (clkbuf_*) make a trunk: a leaf net that feeds the useful-skew groups' buffers
    # keeps its registers, whose clock those groups were chosen against
    set leaves {}
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[[$load getMaster] isBlock]} continue
      if {![regexp $tree_cell [[$load getMaster] getName]]} {
        lappend sinks $iterm
        continue
      }
      if {![string match clkbuf_* [$load getName]]} continue
      set output [$load findITerm X]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      # A leaf buffer drives no further buffer of the tree
      set leaf 1
      foreach next [[$output getNet] getITerms] {
        if {[$next isInputSignal] && [string match clkbuf_* [[$next getInst] getName]]} {
          set leaf 0
          break
        }
      }
      if {$leaf} { lappend leaves $load }
    }
    if {![llength $leaves] || ![llength $sinks]} continue
    foreach sink $sinks {
      lassign [$sink getAvgXY] found x y
      set best ""
      set best_distance 0
      foreach leaf $leaves {
        lassign [$leaf getLocation] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      set leaf_net [[$best findITerm X] getNet]
      $sink disconnect
      $sink connect $leaf_net
      lappend changed [$net getName] [$leaf_net getName]
      incr moved
      puts [format "%s: %s moved from trunk net %s to leaf %s, %.0f um away" $stage \
        [[$sink getInst] getName] [$net getName] [$best getName] [expr {$best_distance / double($dbu)}]]
    }
  }
  puts "$stage: $moved registers moved from a clock trunk net to one of its leaf buffers"
  return [lsort -unique $changed]
}

# Put a buffer between every signal port and the logic it meets
# place.tcl's buffer_ports leaves out ports whose value the functional constraints hold constant: on run U's
# final database sign-off found scan_en, two scan_in ports and the sixteen scan_out gates meeting logic with no
# buffer between (a hold delay cell at one load of a port, an inverter or an antenna diode count as buffers
# there). Returns the number of buffers inserted; a later session finds none left.
proc buffer_bare_ports {stage cell} {
  set block [ord::get_db_block]
  set inserted 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set bare 0
    foreach iterm [$net getITerms] {
      if {![regexp {^sg13g2_(buf|inv|dlygate|antennanp)} [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
        break
      }
    }
    if {!$bare} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -location [list $x $y] \
      -buffer_name port_buffer -net_name port_buffer_net
    puts "$stage: buffer at port [$bterm getName] ([format %.1f $x], [format %.1f $y])"
    incr inserted
  }
  puts "$stage: $inserted port buffers inserted"
  return $inserted
}

# Buffer the macro pins that come near the macro's own limits
# A macro output drives the read-data registers and the BIST compare across the lane channel, and after
# detailed routing 30 DOUT pins of run X read up to 80.41 fF against the macro's 64 fF, most of it a wire to a
# repair buffer that sat by the loads. A macro input reached by a long wire broke its 0.595 ns slew limit
# (B_DIN[20], A_BIST_MEN). One buffer at the pin takes the wire: at an output it drives every load, at an input
# it drives the pin alone. Pins within the margin of a limit are taken too, since their new routes are not known.
proc buffer_macro_pins {stage cell margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cap_limit [expr {0.064 * (1.0 - $margin)}]
  set slew_limit [expr {0.5952 * (1.0 - $margin)}]
  set macros [get_cells -quiet -filter "ref_name == $::env(MACRO_NAME)" *]
  set chosen {}
  foreach pin [get_pins -quiet -of_objects $macros] {
    set direction [get_property $pin direction]
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    if {$direction eq "output"} {
      if {![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} continue
      sta::redirect_string_begin
      report_net -digits 4 [get_full_name $net]
      set text [sta::redirect_string_end]
      if {![regexp {Total capacitance: [0-9.]+-([0-9.]+)} $text -> cap]} {
        puts "$stage: ERROR no capacitance read for [get_full_name $pin]"
        exit 1
      }
      if {$cap > $cap_limit} { lappend chosen [list $pin output $cap] }
    } elseif {$direction eq "input" && ![string match *_CLK [get_property $pin lib_pin_name]]} {
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $slew_limit} { lappend chosen [list $pin input $slew] }
    }
  }
  foreach entry $chosen {
    lassign $entry pin direction value
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      puts "$stage: ERROR no location for [get_full_name $pin]"
      exit 1
    }
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    if {$direction eq "output"} {
      insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -location $location \
        -buffer_name macro_buffer -net_name macro_buffer_net
    } else {
      insert_buffer -buffer_cell $cell -load_pins $pin -location $location \
        -buffer_name macro_buffer -net_name macro_buffer_net
    }
    puts "$stage: buffer at [get_full_name $pin] ($direction, [format %.4f $value])"
  }
  puts "$stage: [llength $chosen] macro pins buffered"
  return [llength $chosen]
}

# Extract the routed wires in a session of their own
# The timer sees extracted parasitics only once they are read as SPEF: without that, a session of an earlier
# version timed run M's routed database at +0.33 ns of setup slack against -4.75 ns extracted. With the extraction
# in this session the detailed route below stopped at once with DRT-1010 (a non-orthogonal wire) on 64 nets;
# with it in a session of its own it did not.
# The timing after the change is read the same way, from the written database.
set extract_script [file join [file dirname [info script]] extract.tcl]
proc extract_to_spef {database spef} {
  set ::env(EXTRACT_INPUT) $database
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -no_init -no_splash -exit $::extract_script >@ stdout 2>@ stderr
}

# Read the routed database
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# Rename every net that shares its name with an instance, ahead of the extraction
set renamed [rename_nets_apart "eco $mode $corner"]
set extract_input $::env(ECO_INPUT)
if {$renamed} {
  write_db $::env(ECO_OUTPUT)
  set extract_input $::env(ECO_OUTPUT)
}
set spef $reports/eco_${session}_before.spef
extract_to_spef $extract_input $spef

# Time it with this corner alone and this mode's constraints
if {[llength $corners] == 1} {
  set prefix [string toupper $corner]
  read_liberty $::env(${prefix}_LIB)
  read_liberty $::env(MACRO_${prefix}_LIB)
} else {
  define_corners {*}$corners
  foreach scene $corners {
    set prefix [string toupper $scene]
    read_liberty -corner $scene $::env(${prefix}_LIB)
    read_liberty -corner $scene $::env(MACRO_${prefix}_LIB)
  }
}
source $::env(SET_RC_TCL)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_dont_use $::env(PLACE_DONT_USE)
read_session_spef $spef
file delete $spef
puts "eco $mode $corner: before"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# A hold-only session with hold met at its corner changes nothing
if {$hold_only} {
  set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  if {$worst_hold >= 0} {
    if {$renamed || $::env(ECO_OUTPUT) ne $::env(ECO_INPUT)} { write_db $::env(ECO_OUTPUT) }
    write_eco_status 0
    puts "eco $mode $corner: hold met ([format %.3f $worst_hold] ns), nothing to repair"
    puts "eco $mode $corner: done in [expr {[clock seconds] - $start}] s"
    exit 0
  }
  puts "eco $mode $corner: hold fails ([format %.3f $worst_hold] ns), hold repair only"
}

# Note every instance's master, place, orientation and pin connections before the change
# Pin swaps in setup repair change which net meets which pin without moving the cell, so the connections count.
proc instance_signature {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [instance_signature $inst]
}

# Repair with the router's incremental mode open
# The incremental global route runs without the Metal5 pin-row obstructions: with them the loaded guides keep
# the first route's congestion, and the incremental router gives up after about thirty passes (GRT-0232). The
# obstructions return for detailed routing, which keeps the new wires off the pin rows.
set_global_routing_layers
global_route -start_incremental -allow_congestion -congestion_iterations $::env(GLOBAL_ROUTE_ITERATIONS)
set touched [dict create]
if {!$hold_only} {
  buffer_bare_ports "eco $mode $corner" $::env(PORT_BUFFER_CELL)
}
# Set the legalizer up before the first buffer goes in, with every cell locked so that none moves: an insertion
# before a single load pin stopped with a floating-point exception in the legalizer's macro check on run X's
# global-route database where no legalization had run in the session
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
# Macro pins in every session: on run AA the slow_fast session buffered lane 3 memory 2's A_DOUT[5] and B_DOUT[6]
# 39 and 49 um from their buffers, and a later route left those nets at 322 and 345 um of wire (82.12 and 69.52 fF
# at sign-off against 64 fF). A session that reads such a net over the margin buffers it again at the pin.
if {!$hold_only} {
  buffer_macro_pins "eco $mode $corner" $::env(MACRO_PIN_BUFFER_CELL) $::env(MACRO_PIN_MARGIN)
}
if {$hold_only} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PCT)
} elseif {[llength $corners] == 2} {
  # The new leaf nets have no extracted parasitics until the session times the routed result; their pins'
  # capacitance stands for them while the skew is chosen
  proc estimate_parasitics_for_skew {} {}
  set mode_room [read_mode_hold_room $::env(USEFUL_SKEW_HOLD_FILES) $::env(HOLD_MARGIN_NS) $::env(USEFUL_SKEW_FAST_RATIO)]
  puts "eco $mode $corner: test-mode hold room read for [dict size $mode_room] registers"
  foreach name [apply_useful_skew "eco $mode $corner" $::env(USEFUL_SKEW_MARGIN_NS) $::env(HOLD_MARGIN_NS) \
    $::env(USEFUL_SKEW_FAST_RATIO) $::env(USEFUL_SKEW_MIN_NS) $::env(USEFUL_SKEW_ROUNDS) $mode_room] {
    set net [$block findNet $name]
    dict set touched $name $net
    # A register that only changed clock net keeps its other wires: take its new connections as its signature,
    # so that the nets on its data pins are not stripped and it stays locked in legalization
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if {![dict exists $before $inst_name]} continue
      set now [instance_signature $inst]
      if {[lrange [dict get $before $inst_name] 0 2] eq [lrange $now 0 2]} {
        dict set before $inst_name $now
      }
    }
  }
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PCT)
} elseif {$corner eq "slow"} {
  foreach name [move_far_clock_buffers "eco $mode $corner" $::env(CLOCK_MAX_DRIVER_DISTANCE_UM)] {
    dict set touched $name [$block findNet $name]
  }
  foreach name [rehang_trunk_registers "eco $mode $corner"] {
    dict set touched $name [$block findNet $name]
  }
  foreach name [split_clock_fanout "eco $mode $corner" $::env(CLOCK_MAX_FANOUT)] {
    dict set touched $name [$block findNet $name]
  }
  foreach name [split_clock_span "eco $mode $corner" $::env(CLOCK_MAX_SPAN_UM)] {
    dict set touched $name [$block findNet $name]
  }
  # Design rules only in the modes that list them: in run X's scan_capture slow session repair_design put 39
  # buffers on 61 nets, and one sg13g2_buf_1 fanout buffer on a lane net was rerouted to 0.357 pF, which took func
  # setup from -0.783 to -2.102 ns after the finish stage (the route around the full lane channels detours)
  if {$mode in $::env(ECO_DESIGN_RULE_MODES)} {
    repair_design
  } else {
    puts "eco $mode $corner: design-rule repair left out, $mode is not in ECO_DESIGN_RULE_MODES"
  }
  # Size and swap pins only, because the moves that build a net's tree from its global route fail on the routed
  # database. Every rebuffering attempt failed (RSZ-0075), and in the third slow session on run N's database
  # one stopped the session (RSZ-0074); a buffer removal then crashed the session in Resizer::stitchTrees.
  # With ECO_SIZE_IN_PLACE set, a resized cell keeps its place or takes its former master back
  # (flow/size_in_place.tcl), and the sizing runs again with those cells held, up to ECO_SIZE_ROUNDS times.
  # ECO_PIN_SWAP 0 leaves pin swaps out, whose gains the estimate overstates (runs/run_ab.rst)
  set size_options {}
  if {!$::env(ECO_PIN_SWAP)} { lappend size_options -skip_pin_swap }
  set held_back {}
  for {set round 1} {1} {incr round} {
    repair_timing -setup -repair_tns $::env(ECO_SETUP_TNS_PCT) -max_utilization $::env(PLACE_MAX_UTILIZATION) \
      -max_passes $::env(CTS_REPAIR_MAX_PASSES) -skip_last_gasp -skip_buffering -skip_buffer_removal \
      -skip_gate_cloning {*}$size_options
    if {!$::env(ECO_SIZE_IN_PLACE)} break
    set reverted [keep_sizes_in_place "eco $mode $corner: sizing round $round" $before]
    lappend held_back {*}$reverted
    puts "eco $mode $corner: sizing round $round, worst setup slack [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
    if {![llength $reverted] || $round >= $::env(ECO_SIZE_ROUNDS)} break
  }
  foreach name [lsort -unique $held_back] {
    [$block findInst $name] setDoNotTouch 0
  }
  # Hold at this corner too: routing skews the clock trees, and run M missed hold by 0.29 ns at the slow corner
  # alone (result FIFO, scan data pins), which the fast session does not see
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PCT)
} else {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PCT)
}
# Legalize with every cell locked that keeps its master and place, so that only new and resized cells move: a
# legalization that was free to move any cell shifted the neighbours of run U's 2,269 resized cells too, and the
# 11,696 nets touched then routed to 597 markers after six passes and -4.969 ns (from -2.618 ns). A cell that only
# changed nets stays locked too: with the 129 macro pin buffers of run X the loads they took moved, and 5,647 nets
# were touched against 667 without them.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] eq [lrange [instance_signature $inst] 0 2]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco $mode $corner: [llength $locked] cells locked for legalization"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
connect_supplies eco
puts "eco $mode $corner: repair done at [expr {[clock seconds] - $start}] s"

# Strip the wires of every net on a new, resized, moved, turned or rewired instance, so that the router builds
# them again
# A cell that kept its master and place touches only the nets that it left or joined.
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [instance_signature $inst]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] eq [lrange $now 0 2]} {
    foreach old_name [lindex [dict get $before $name] 3] new_name [lindex $now 3] {
      if {$old_name eq $new_name} continue
      foreach net_name [list $old_name $new_name] {
        set net [expr {$net_name eq "" ? "NULL" : [$block findNet $net_name]}]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
          dict set touched $net_name $net
        }
      }
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
# A removed buffer leaves its nets merged into one, whose wire still runs to the buffer's pins
dict for {name signature} $before {
  if {[$block findInst $name] ne "NULL"} continue
  foreach net_name [lindex $signature 3] {
    set net [$block findNet $net_name]
    if {$net_name ne "" && $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched $net_name $net
    }
  }
}
set stripped 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr stripped
  }
}
puts "eco $mode $corner: [dict size $touched] nets touched, $stripped wires stripped"

# Route the touched nets
global_route -end_incremental -congestion_report_file $reports/eco_${session}_congestion.rpt \
  -allow_congestion -congestion_iterations $::env(GLOBAL_ROUTE_ITERATIONS)
if {![dict size $touched]} {
  # Skip the detailed route when the repair changed nothing, because a pass over the whole block costs minutes
  write_db $::env(ECO_OUTPUT)
  write_eco_status 0
  puts "eco $mode $corner: nothing changed, detailed route skipped"
  if {$hold_only} {
    puts "eco $mode $corner: MISS hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns left,\
      which the repair did not change"
  }
  puts "eco $mode $corner: done in [expr {[clock seconds] - $start}] s"
  exit 0
}
puts "eco $mode $corner: detailed route from [expr {[clock seconds] - $start}] s"
route_until_clean "eco $mode $corner" $reports/eco_${session}_drc.rpt

# Write the database, then time it from its own extraction
write_db $::env(ECO_OUTPUT)
write_eco_status [dict size $touched]
set spef $reports/eco_${session}_after.spef
extract_to_spef $::env(ECO_OUTPUT) $spef
read_session_spef $spef
file delete $spef
puts "eco $mode $corner: after"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
puts "eco $mode $corner: done in [expr {[clock seconds] - $start}] s"
