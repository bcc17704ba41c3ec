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

  # Reserve the top signal layer over the macros
  # The stacked vias from each macro's Metal4 supply pins to the TopMetal1 straps leave pads across about half of
  # its tracks there, in short pieces that the router's edge capacity does not count, so the detailed router met
  # thousands of shorts on those tracks.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set area [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    set_global_routing_region_adjustment $area -layer $::env(MAX_ROUTING_LAYER) -adjustment $::env(MACRO_TOP_LAYER_ADJUSTMENT)
  }
  return $max_level
}
