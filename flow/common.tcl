# Shared flow procedures

# Clock the macros early by the specified advance
# Before the clock tree exists the advance is a negative latency on the macro clock pins.
proc apply_macro_advance { stage } {
  set pins [get_pins -quiet {*/A_CLK */B_CLK */A_BIST_CLK */B_BIST_CLK}]
  if { [llength $pins] == 0 } {
    puts "$stage: ERROR no macro clock pin found"
    exit 1
  }
  set_clock_latency -[expr { $::env(MACRO_CLOCK_ADVANCE_NS) }] $pins
}

# Join the supply pins of new cells and stop on any left open
proc connect_supplies { stage } {
  global_connect
  set open_pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
        incr open_pins
      }
    }
  }
  if { $open_pins > 0 } {
    puts "$stage: ERROR $open_pins supply pins are on no net"
    exit 1
  }
}

# Route signals and clocks from the lowest signal layer up to the layer above the top one, with no capacity there
# Given only the top signal layer, the global router copies the macros' obstructions from the layer below onto it
# and leaves almost no east-west track over the macros. Adjustments reserve capacity on the crowded lower layers.
proc set_global_routing_layers {} {
  set tech [ord::get_db_tech]
  set max_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set cap_layer [[$tech findRoutingLayer [expr {$max_level + 1}]] getName]
  set layers $::env(MIN_ROUTING_LAYER)-$cap_layer
  set_routing_layers -signal $layers -clock $layers
  set_global_routing_layer_adjustment $cap_layer 1.0
  foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }

  return $max_level
}

# Turn a point of a master by an orientation, about the origin
proc orient_point {orient x y} {
  switch $orient {
    R0 { return [list $x $y] }
    R90 { return [list [expr {-$y}] $x] }
    R180 { return [list [expr {-$x}] [expr {-$y}]] }
    R270 { return [list $y [expr {-$x}]] }
    MX { return [list $x [expr {-$y}]] }
    MY { return [list [expr {-$x}] $y] }
    MXR90 { return [list $y $x] }
    MYR90 { return [list [expr {-$y}] [expr {-$x}]] }
  }
  error "unknown orientation $orient"
}

# Find each macro's Metal4 supply pin rows in the block's coordinates, as {inst net xMin yMin xMax yMax}
proc macro_supply_rows {} {
  set block [ord::get_db_block]
  set rows {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set orient [$inst getOrient]
    set master [$inst getMaster]
    set placed [$inst getBBox]
    lassign [orient_point $orient 0 0] ax ay
    lassign [orient_point $orient [$master getWidth] [$master getHeight]] bx by
    set dx [expr {[$placed xMin] - min($ax, $bx)}]
    set dy [expr {[$placed yMin] - min($ay, $by)}]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] ne "Metal4"} continue
          lassign [orient_point $orient [$box xMin] [$box yMin]] x1 y1
          lassign [orient_point $orient [$box xMax] [$box yMax]] x2 y2
          lappend rows [list $inst [$iterm getNet] [expr {min($x1, $x2) + $dx}] [expr {min($y1, $y2) + $dy}] \
            [expr {max($x1, $x2) + $dx}] [expr {max($y1, $y2) + $dy}]]
        }
      }
    }
  }
  return $rows
}

# Find the supply vias that land on each macro's pin rows, as {net box xMin yMin xMax yMax} lists by macro
proc macro_row_vias {rows} {
  set vias [dict create]
  set boxes {}
  foreach net [list [[ord::get_db_block] findNet VDD] [[ord::get_db_block] findNet VSS]] {
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          lappend boxes [list $net $box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach row $rows {
    set inst [lindex $row 0]
    if {[dict exists $vias $inst]} continue
    set placed [$inst getBBox]
    set inside {}
    foreach via $boxes {
      lassign $via net box x1 y1 x2 y2
      if {$x2 > [$placed xMin] && $x1 < [$placed xMax] && $y2 > [$placed yMin] && $y1 < [$placed yMax]} {
        lappend inside $via
      }
    }
    dict set vias $inst $inside
  }
  return $vias
}

# List the vias of one pin row: those of its net whose centre lies on the row
proc row_vias {row vias} {
  lassign $row inst net rx1 ry1 rx2 ry2
  set found {}
  foreach via [dict get $vias $inst] {
    lassign $via via_net box x1 y1 x2 y2
    set cx [expr {($x1 + $x2) / 2}]
    set cy [expr {($y1 + $y2) / 2}]
    if {$via_net eq $net && $cx >= $rx1 && $cx <= $rx2 && $cy >= $ry1 && $cy <= $ry2} {
      lappend found $box
    }
  }
  return $found
}

# Block the top signal layer along each macro supply pin row that carries vias
# The stacked vias from a turned macro's Metal4 supply pins to the TopMetal1 straps leave a Metal5 pad on the
# row at every strap they join. The global router's edge capacity does not count such short pieces, so it sent
# more nets along those rows than the detailed router could pass. An obstruction over the whole row is counted.
# Rows that the grid leaves without vias stay open.
proc block_macro_supply_rows {stage} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)]
  set rows [macro_supply_rows]
  set vias [macro_row_vias $rows]
  set obstructions {}
  foreach row $rows {
    if {![llength [row_vias $row $vias]]} continue
    lassign $row inst net x1 y1 x2 y2
    lappend obstructions [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
  }
  if {![llength $obstructions]} {
    puts "$stage: ERROR no macro supply pin row with vias found on Metal4"
    exit 1
  }
  puts "$stage: [llength $obstructions] of [llength $rows] macro supply pin rows blocked on $::env(MAX_ROUTING_LAYER)"
  return $obstructions
}

# Lift the pin-row obstructions once detailed routing is done, because they only guide the routers
proc lift_macro_supply_rows {obstructions} {
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
}

# Collect the register and macro clock pins below a clock net
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|dlygate|slgcp)} [[$inst getMaster] getName]]} {
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          lappend sinks {*}[clock_sinks [$term getNet]]
        }
      }
    } else {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

# Average the arrival at clock pins, late (slow corner) or early (fast corner)
proc mean_arrival {pins side} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_${side}_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# List the clock tree's buffers whose input and output are on nets, as {inst input output_net}
proc clock_buffers {} {
  set buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_* $name] && ![string match *_trunk* $name]} continue
    set input [$inst findITerm A]
    set output [$inst findITerm X]
    if {$input eq "NULL" || $output eq "NULL"} continue
    set net [$output getNet]
    if {$net eq "NULL" || [$input getNet] eq "NULL"} continue
    lappend buffers [list $inst $input $net]
  }
  return $buffers
}

# Place a copy of a clock buffer, fed from the same input net, and move the given load pins to the copy's net
# The copy and its net take the buffer's and the net's names with the suffix. Returns the copy's net.
proc copy_clock_buffer {inst input net suffix x y loads} {
  set block [ord::get_db_block]
  set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]$suffix]
  $copy setLocation $x $y
  $copy setOrient [$inst getOrient]
  $copy setPlacementStatus PLACED
  set copy_net [odb::dbNet_create $block [$net getName]$suffix]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [$input getNet]
  [$copy findITerm X] connect $copy_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $copy_net
  }
  return $copy_net
}

# Share the loads of a clock buffer over the fanout limit with copies of it beside it
# The tree builder can give a root buffer more children than the Liberty fanout limit allows. Each copy takes
# the same input and a run of the loads sorted along the wider side of their spread, so every load keeps one
# buffer above it. Returns the names of the nets whose pins changed.
proc split_clock_fanout {stage limit} {
  set changed {}
  set copies 0
  foreach buffer [clock_buffers] {
    lassign $buffer inst input net
    set name [$inst getName]
    set loads {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] ok x y
      lappend loads [list $iterm $x $y]
      lappend xs $x
      lappend ys $y
    }
    set count [llength $loads]
    if {$count <= $limit} continue
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
      ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set parts [expr {($count + $limit - 1) / $limit}]
    set size [expr {($count + $parts - 1) / $parts}]
    lassign [$inst getLocation] x0 y0
    for {set part 1} {$part < $parts} {incr part} {
      set moved [lmap load [lrange $loads [expr {$part * $size}] [expr {($part + 1) * $size - 1}]] {lindex $load 0}]
      set copy_net [copy_clock_buffer $inst $input $net _split$part $x0 $y0 $moved]
      lappend changed [$copy_net getName]
      incr copies
    }
    lappend changed [$net getName] [[$input getNet] getName]
    puts "$stage: $name drove $count loads, now shared with [expr {$parts - 1}] copies"
  }
  puts "$stage: $copies clock buffer copies made for a fanout limit of $limit"
  return [lsort -unique $changed]
}

# Rename every net that shares its name with an instance
# insert_buffer numbers its buffers and nets from one counter, so a balance or trunk buffer of an older clock tree
# can meet a net of the same name (clock_balance30420 in run M). A Verilog netlist cannot hold both, and the SPEF
# node of such a net (shift_balance30696:8) reads as a pin of the instance, so the timer drops its parasitics.
proc rename_nets_apart {stage} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      set new_name ${name}_net
      while {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} { append new_name _ }
      $net rename $new_name
      incr renamed
    }
  }
  puts "$stage: $renamed nets renamed apart from instances of the same name"
  return $renamed
}

# Count the entries of a router's violation or congestion report, none when it was not written
proc count_report_violations {path} {
  set count 0
  if {[file exists $path]} {
    set report [open $path]
    while {[gets $report line] >= 0} {
      if {[string match "violation type:*" $line]} { incr count }
    }
    close $report
  }
  return $count
}
