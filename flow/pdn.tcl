# Yaupon-PKT power grid
foreach name {BUILD_DIR MACRO_NAME} {
  if { ![info exists ::env($name)] } {
    puts "usage: BUILD_DIR=DIR MACRO_NAME=NAME openroad -exit flow/pdn.tcl"
    puts "  reads DIR/3_scan.odb (or \$PDN_INPUT) and writes DIR/4_pdn.odb (or \$PDN_OUTPUT)"
    puts "pdn: ERROR environment variable $name is not set"
    exit 1
  }
}
set input $::env(BUILD_DIR)/3_scan.odb
if { [info exists ::env(PDN_INPUT)] } {
  set input $::env(PDN_INPUT)
}
set output $::env(BUILD_DIR)/4_pdn.odb
if { [info exists ::env(PDN_OUTPUT)] } {
  set output $::env(PDN_OUTPUT)
}

# Read the scan-replaced floorplan
puts "pdn: reading $input"
read_db $input
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Connect supply pins, with the macro array supply on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Centre the Metal5 straps between rails, ten rows apart. A strap closer to a
# rail blocks the rail's stacked via and leaves that rail unconnected.
set row_height [expr { [[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu) }]
add_pdn_stripe -grid core -layer Metal5 -width 1.6 -offset [expr { $row_height / 2 }] \
  -spacing [expr { 10 * $row_height - 1.6 }] -pitch [expr { 20 * $row_height }]

# Space the TopMetal1 straps at 30 um a rail, so that each macro has straps of
# both rails over its 47 um VDD! band as well as its VDDARRAY! band.
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -spacing 9.0 -pitch 30.0 -offset 7.5

# Join each rail to the straps above it by a via stack four cuts wide. A stack as wide as the strap
# blocks twelve Metal2 and Metal4 tracks under every strap, a third of the vertical routing.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Join the Metal4 supply pins of the macros to the TopMetal1 straps by stacked vias
set halo 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $::env(MACRO_NAME) && [$inst getHalo] != "NULL" } {
    set halo [expr { [[$inst getHalo] xMin] / double($dbu) }]
    break
  }
}
define_pdn_grid -name sram -macro -cells $::env(MACRO_NAME) -halo [list $halo $halo $halo $halo] \
  -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}

# Silence the note for strap edges that touch the end of a pin band, because such slivers take no via
suppress_message PDN 110

pdngen

# Join each band of macro supply pin rows to the straps at every third row only
# Every via stack leaves a Metal5 pad, and a row with pads is closed to Metal5 routing across the macro, where
# Metal5 is the only free signal layer. A macro draws about 6 mA, which a third of its rows carry with ample
# margin, and the macro joins its rows inside. The rows left without vias stay open to routing.
source [file join [file dirname [info script]] common.tcl]
set row_stride 3
set rows [macro_supply_rows]
set vias [macro_row_vias $rows]
set bands [dict create]
foreach row $rows {
  lassign $row inst net x1 y1 x2 y2
  dict lappend bands [list $inst [$net getName] $x1 $x2] $row
}
set kept 0
set dropped 0
dict for {band members} $bands {
  set index 0
  foreach row [lsort -integer -index 3 $members] {
    if {$index % $row_stride == 0} {
      incr kept
    } else {
      foreach box [row_vias $row $vias] {
        odb::dbSBox_destroy $box
      }
      incr dropped
    }
    incr index
  }
}
puts "pdn: macro supply rows joined at $kept rows, $dropped rows left without vias"

# Keep the rail via stacks under every fourth TopMetal1 strap of each rail only
# pdngen drops a Metal1-to-TopMetal1 stack wherever a rail crosses a strap of its net, every 30 um along each
# rail. Each stack is 1.52 um wide from Metal2 to Metal4 and so closes about four Metal2 and four Metal4
# tracks along its whole column, an eighth of the vertical tracks in the lane channels, where vertical tracks
# are what binds (run U's congestion map). A rail carries little current: at 168 mW over about 1,500 um of
# cell rows per rail and a local density three times the mean, about 1.3 uA/um, so with feeds 120 um apart a
# 0.44 um Metal1 rail drops I*R*L^2/8, below 1 mV, and each stack carries about 0.16 mA. Every rail segment
# between macros keeps its first stack, every fourth after it, and its last one where the gap to the last
# kept stack is half the stride or more, so each segment keeps at least one stack.
set rail_stack_stride 4
proc rail_stacks {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set anchors [dict create]
  set members [dict create]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if { ![$box isVia] } {
        # A stack at a rail's end, half under its strap, also has a Metal5 patch of its own
        if { [[$box getTechLayer] getName] eq "Metal5" && [$box getDX] < 3 * $dbu && [$box getDY] < 3 * $dbu } {
          dict lappend members [list [expr { ([$box xMin] + [$box xMax]) / 2 }] \
                                     [expr { ([$box yMin] + [$box yMax]) / 2 }]] $box
        }
        continue
      }
      set via [$box getBlockVia]
      if { $via eq "NULL" } {
        set via [$box getTechVia]
      }
      set bottom [[$via getBottomLayer] getName]
      set cx [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set cy [expr { ([$box yMin] + [$box yMax]) / 2 }]
      if { $bottom eq "Metal1" } {
        dict lappend anchors $cy [list $cx $box]
      } elseif { $bottom in {Metal2 Metal3 Metal4} || \
                   ($bottom eq "Metal5" && [$box yMax] - [$box yMin] <= 1.3 * $dbu) } {
        # A stack's Metal5-to-TopMetal1 via is 1.26 um high; the strap vias of Metal5 are 1.6 um
        dict lappend members [list $cx $cy] $box
      }
    }
  }
  return [list $anchors $members]
}
set stacks_kept 0
set stacks_removed 0
set rail_segments 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  lassign [rail_stacks $net] anchors members
  # Index the upper vias of each stack by column, with the rows they sit in
  set columns [dict create]
  dict for {key boxes} $members {
    lassign $key cx cy
    foreach box $boxes {
      dict lappend columns $cx [list $cy $box]
    }
  }
  dict for {cy list} $anchors {
    set segments {}
    set segment {}
    set last ""
    foreach anchor [lsort -integer -index 0 $list] {
      if { $last ne "" && [lindex $anchor 0] - $last > 40 * $dbu } {
        lappend segments $segment
        set segment {}
      }
      lappend segment $anchor
      set last [lindex $anchor 0]
    }
    lappend segments $segment
    foreach segment $segments {
      incr rail_segments
      set count [llength $segment]
      set index 0
      foreach anchor $segment {
        lassign $anchor cx box
        set keep [expr { $index % $rail_stack_stride == 0 || \
                           ($index == $count - 1 && $index % $rail_stack_stride >= $rail_stack_stride / 2) }]
        incr index
        if { $keep } {
          incr stacks_kept
          continue
        }
        odb::dbSBox_destroy $box
        dict for {column_x column} $columns {
          # Match the column within the stack's width, because a patch sits off the rail via's centre: on a die
          # of 2,650.08 um a column of removed stacks left 189 Metal5 patches unconnected (PSM-0069)
          if { abs($column_x - $cx) >= 1.0 * $dbu } continue
          foreach member $column {
            lassign $member member_y member_box
            if { abs($member_y - $cy) <= 0.8 * $dbu } {
              odb::dbSBox_destroy $member_box
            }
          }
        }
        incr stacks_removed
      }
    }
  }
}
puts "pdn: rail via stacks kept under every ${rail_stack_stride}th strap: $stacks_kept kept, $stacks_removed removed\
 over $rail_segments rail segments"

# Edge bars and landing pads
set bar_width 20.0
set bar_gap 5.0
set tap_current_ma 47.0
set margin [expr { min([$die yMax] - [$core yMax], [$core yMin] - [$die yMin]) / double($dbu) }]
set inner_gap [expr { $margin - 2 * $bar_width - 2 * $bar_gap }]
if { $inner_gap < $bar_gap + 2.0 } {
  puts "pdn: ERROR the margins north and south ($margin um) cannot hold two edge bars and the jumper vias"
  exit 1
}

proc um { value } {
  return [expr { round($value * $::dbu) }]
}

proc add_shape { net layer x1 y1 x2 y2 } {
  set wire [lindex [$net getSWires] 0]
  odb::dbSBox_create $wire [$::tech findLayer $layer] [um $x1] [um $y1] [um $x2] [um $y2] STRIPE
}

# Place the bars, leaving room for the jumper vias inside the inner one
set left [expr { [$core xMin] / double($dbu) }]
set right [expr { [$core xMax] / double($dbu) }]
set core_top [expr { [$core yMax] / double($dbu) }]
set core_bottom [expr { [$core yMin] / double($dbu) }]
set die_top [expr { [$die yMax] / double($dbu) }]
set die_bottom [expr { [$die yMin] / double($dbu) }]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set edges [list \
  north $vss [expr { $core_top + $inner_gap }] $vdd [expr { $die_top - $bar_gap - $bar_width }] 1 \
  south $vdd [expr { $core_bottom - $inner_gap - $bar_width }] $vss [expr { $die_bottom + $bar_gap }] -1]
foreach {edge inner inner_low outer outer_low direction} $edges {
  add_shape $inner TopMetal1 $left $inner_low $right [expr { $inner_low + $bar_width }]
  add_shape $outer TopMetal1 $left $outer_low $right [expr { $outer_low + $bar_width }]
  puts "pdn: $edge bars [$inner getName] inner, [$outer getName] outer, $bar_width um wide"
}

# Extend every TopMetal1 strap to its bar
# Start each Metal5 jumper 1 um off the core, because a rail's via stack at the core edge would
# otherwise take the place of the jumper's own via array.
set stubs 0
set jumpers 0
foreach net [list $vdd $vss] {
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] == "TopMetal1" && [$box getDY] > [$box getDX] } {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach strap $straps {
    lassign $strap x1 y1 x2 y2
    set x1 [expr { $x1 / double($dbu) }]
    set x2 [expr { $x2 / double($dbu) }]
    foreach {edge inner inner_low outer outer_low direction} $edges {
      if { $direction > 0 } {
        set end [expr { $y2 / double($dbu) }]
        if { $end < $core_top - 2 * $row_height } {
          continue
        }
      } else {
        set end [expr { $y1 / double($dbu) }]
        if { $end > $core_bottom + 2 * $row_height } {
          continue
        }
      }
      if { $net == $inner } {
        set far [expr { $direction > 0 ? $inner_low + $bar_width : $inner_low }]
        add_shape $net TopMetal1 $x1 [expr { min($end, $far) }] $x2 [expr { max($end, $far) }]
        incr stubs
      } else {
        set edge_y [expr { $direction > 0 ? $core_top : $core_bottom }]
        set stub_end [expr { $edge_y + $direction * ($inner_gap - 2.0) }]
        set near [expr { $edge_y + $direction * 1.0 }]
        set far [expr { $direction > 0 ? $outer_low + $bar_width : $outer_low }]
        add_shape $net TopMetal1 $x1 [expr { min($end, $stub_end) }] $x2 [expr { max($end, $stub_end) }]
        add_shape $net Metal5 $x1 [expr { min($near, $far) }] $x2 [expr { max($near, $far) }]
        incr jumpers
      }
    }
  }
}
puts "pdn: $stubs straps joined to inner bars, $jumpers straps joined to outer bars over Metal5"

# Drop vias between the new Metal5 and TopMetal1 shapes
pdngen -reset
define_pdn_grid -name edge -existing
add_pdn_connect -grid edge -layers {Metal5 TopMetal1}
pdngen

# Size the landing pads for the tap current
# Kit limits: TopMetal1 carries 15 mA a micron, and a TopVia2 cut of 0.9 um, spaced 1.06 um and enclosed by 0.5 um, 10 mA
set topmetal1_ma_per_um 15.0
set topvia2_ma 10.0
set pad_capacity_ma [expr { $bar_width * $topmetal1_ma_per_um }]
set cuts [expr { int(($bar_width - 2 * 0.5 - 0.9) / (0.9 + 1.06)) + 1 }]
set via_capacity_ma [expr { $cuts * $cuts * $topvia2_ma }]
if { min($pad_capacity_ma, $via_capacity_ma) < $tap_current_ma } {
  puts "pdn: ERROR a $bar_width um pad carries only [expr { min($pad_capacity_ma, $via_capacity_ma) }] mA"
  exit 1
}
puts "pdn: pads $bar_width x $bar_width um carry $pad_capacity_ma mA in TopMetal1 and\
  $via_capacity_ma mA in [expr { $cuts * $cuts }] TopVia2 cuts, against $tap_current_ma mA a tap"

# Make the landing pads the only supply pins
set width [expr { ([$die xMax] - [$die xMin]) / double($dbu) }]
set pads [list \
  north [list [expr { $width / 6 }] [expr { $width / 2 }] [expr { 5 * $width / 6 }]] \
  south [list [expr { $width / 3 }] [expr { 2 * $width / 3 }]]]
foreach net [list $vdd $vss] {
  set term [odb::dbBTerm_create $net [$net getName]]
  $term setIoType INOUT
  $term setSigType [$net getSigType]
  $net setSpecial
  foreach {edge inner inner_low outer outer_low direction} $edges {
    set low [expr { $net == $inner ? $inner_low : $outer_low }]
    foreach x [dict get $pads $edge] {
      set pin [odb::dbBPin_create $term]
      set half [expr { $bar_width / 2 }]
      odb::dbBox_create $pin [$tech findLayer TopMetal1] [um [expr { $x - $half }]] [um $low] \
        [um [expr { $x + $half }]] [um [expr { $low + $bar_width }]]
      $pin setPlacementStatus FIRM
    }
  }
  puts "pdn: [$net getName] has [llength [$term getBPins]] landing pads"
}

# Check the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $output
puts "pdn: wrote $output"
