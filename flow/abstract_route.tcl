# Abstract routing test
set start [clock seconds]
set_thread_count $::env(NUM_THREADS)
set design $::env(DESIGN_NAME)
set lef $::env(ABSTRACT_LEF)
set work $::env(ABSTRACT_WORK)
set layer_name $::env(ABSTRACT_PIN_LAYER)
file mkdir $work

read_lef $::env(TECH_LEF)
read_lef $lef
set db [ord::get_db]
set master [$db findMaster $design]
if {$master eq "NULL"} {
  puts "abstract_route: ERROR $lef holds no macro $design"
  exit 1
}
set units [[$db getTech] getDbUnitsPerMicron]

# Place the block in a top with a margin on the tracks of both directions
set margin [expr {round($::env(ABSTRACT_TOP_MARGIN_UM) / 3.36) * 3.36}]
set offset [expr {round($margin * $units)}]
set width [expr {[$master getWidth] + 2 * $offset}]
set height [expr {[$master getHeight] + 2 * $offset}]
puts "abstract_route: $design [expr {[$master getWidth] / double($units)}] x [expr {[$master getHeight] / double($units)}] um\
  placed $margin um inside a test top"

# Write the top with one top pin for each signal pin, on the same edge and track
set pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  lappend pins [list [$mterm getName] [$mterm getIoType] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
    [[$box getTechLayer] getName]]
}
set def $work/top.def
set stream [open $def w]
puts $stream "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN abstract_top ;\nUNITS DISTANCE MICRONS $units ;"
puts $stream "DIEAREA ( 0 0 ) ( $width $height ) ;"
puts $stream "COMPONENTS 1 ;\n- u_block $design + FIXED ( $offset $offset ) N ;\nEND COMPONENTS"
puts $stream "PINS [llength $pins] ;"
set stub [expr {round($units)}]
foreach pin $pins {
  lassign $pin name direction x0 y0 x1 y1 layer
  set y [expr {$offset + ($y0 + $y1) / 2}]
  set half [expr {($y1 - $y0) / 2}]
  if {$x0 == 0} {
    set place "( 0 $y ) N"
    set shape "( 0 -$half ) ( $stub $half )"
  } else {
    set place "( $width $y ) N"
    set shape "( -$stub -$half ) ( 0 $half )"
  }
  puts $stream "- $name + NET $name + DIRECTION $direction + USE SIGNAL + LAYER $layer $shape + FIXED $place ;"
}
puts $stream "END PINS"
puts $stream "NETS [llength $pins] ;"
foreach pin $pins {
  set name [lindex $pin 0]
  puts $stream "- $name ( PIN $name ) ( u_block $name ) + USE SIGNAL ;"
}
puts $stream "END NETS\nEND DESIGN"
close $stream
read_def $def
set block [ord::get_db_block]
puts "abstract_route: wrote $def with [llength $pins] nets"

# Route every net
make_tracks
set_routing_layers -signal Metal2-Metal5
global_route -allow_congestion
detailed_route -output_drc $work/drc.rpt -droute_end_iter 8 -verbose 1
set violations 0
if {[file exists $work/drc.rpt]} {
  set stream [open $work/drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
}

# List the block's obstructions on the pin layer in top coordinates
# The router accepts a wire over an obstruction that covers a pin of the same block, so the wires are held to the
# obstructions here, at the layer's spacing
set layer [[$db getTech] findLayer $layer_name]
set spacing [$layer getSpacing]
set obstructions {}
foreach box [$master getObstructions] {
  if {[$box getTechLayer] ne $layer} continue
  lappend obstructions [list [expr {[$box xMin] + $offset - $spacing}] [expr {[$box yMin] + $offset - $spacing}] \
    [expr {[$box xMax] + $offset + $spacing}] [expr {[$box yMax] + $offset + $spacing}]]
}
puts "abstract_route: [llength $obstructions] obstructions on $layer_name, held at [expr {$spacing / double($units)}] um"

# Check that each net's wires reach both of its pins and keep clear of the obstructions
set blocked {}
set unrouted {}
foreach pin $pins {
  set name [lindex $pin 0]
  set net [$block findNet $name]
  set wire [$net getWire]
  set ends {}
  if {$wire ne "NULL"} {
    # The block sits unturned at the offset
    lassign [lmap value [lrange $pin 2 5] {expr {$value + $offset}}] x0 y0 x1 y1
    set outer [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    set paths [odb::new_dbWirePathItr]
    $paths begin $wire
    set path [odb::new_dbWirePath]
    set piece [odb::new_dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [odb::dbWirePathShape_shape_get $piece]
        if {[$shape isVia] || [$shape getTechLayer] ne $layer} continue
        foreach obstruction $obstructions {
          lassign $obstruction left bottom right top
          if {[$shape xMin] < $right && [$shape xMax] > $left && [$shape yMin] < $top && [$shape yMax] > $bottom} {
            dict set blocked $name 1
          }
        }
        if {[$shape xMin] <= $x1 && [$shape xMax] >= $x0 && [$shape yMin] <= $y1 && [$shape yMax] >= $y0} {
          dict set ends block 1
        }
        if {[$shape xMin] <= [$outer xMax] && [$shape xMax] >= [$outer xMin] && [$shape yMin] <= [$outer yMax]
            && [$shape yMax] >= [$outer yMin]} {
          dict set ends top 1
        }
      }
    }
  }
  if {![dict exists $ends block] || ![dict exists $ends top]} {
    lappend unrouted $name
  }
}

# Report
set reached [expr {[llength $pins] - [llength $unrouted]}]
set crossing [dict size $blocked]
puts "abstract_route: [llength $pins] nets, $reached reached both pins on $layer_name, $crossing cross or touch an\
  obstruction, $violations routing violations"
foreach name [lrange $unrouted 0 9] {
  puts "abstract_route: ERROR pin $name of $design is not reached"
}
foreach name [lrange [dict keys $blocked] 0 9] {
  puts "abstract_route: ERROR the wire to pin $name of $design crosses an obstruction of $layer_name"
}
if {[llength $unrouted] > 0 || $violations > 0 || $crossing > 0} {
  puts "abstract_route: FAIL $lef"
  exit 1
}
puts "abstract_route: PASS $lef, every signal pin reached from outside the block on its own layer\
  ([expr {[clock seconds] - $start}] s)"
