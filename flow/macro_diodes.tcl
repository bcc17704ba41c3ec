# Diodes beside the macros' inputs and beside the gates that the macro outputs drive
#
# check_antennas sees no metal or gate inside a macro, so it passes nets whose gate lies in the SRAM, and the
# SRAM's own wire behind an input takes up to 41% of the technology LEF's area ratio. A net that reaches a gate
# only through a higher metal than the one joining its driver counts no driver on the lower layers, so a macro
# input fed over Metal5 can break the rule on Metal4, and so can a gate fed from a macro output the same way.
# Every such gate gets a diffusion beside it, joined by the lowest metal that the router takes there, so that no
# route of a later stage can move the fault to another net: a diode of its own, or the cell that drives the net
# where that cell sits as near (a tie cell that placement put beside the macro pin it holds).
#
# A macro input's diode goes just outside the macro's halo at the pin and a load gate's diode at the gate. In the
# placement stage its first legalization finds them sites along with every other cell; on a placed database
# (place_macro_diodes) they are legalized with every other cell locked in place. A gate that
# already has a diode or driver on its net within MACRO_DIODE_DISTANCE_UM of that point gets none, so that in a
# later stage the procedure adds only what rebuffering took away.

# The pins that need a diode: a list of {iterm x y} with the point in database units where the diode goes
proc macro_diode_pins {skip_clocks} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(MACRO_NAME)} continue
    set box [$inst getBBox]
    # The halo's widest side and one micron more
    set halo [$inst getHalo]
    set clearance $dbu
    if {$halo ne "NULL"} {
      set clearance [expr {$dbu + max([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax])}]
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
      # Before the clock tree is built a diode on a clock net would hang on the root and not at the pin
      if {$skip_clocks && ([$net getSigType] eq "CLOCK" || [string match *_CLK [[$iterm getMTerm] getName]])} continue
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          puts "macro diodes: ERROR no location for [$inst getName]/[[$iterm getMTerm] getName]"
          exit 1
        }
        # Step out of the macro across the nearest edge
        set edges [list [list [expr {$x - [$box xMin]}] west] [list [expr {[$box xMax] - $x}] east] \
          [list [expr {$y - [$box yMin]}] south] [list [expr {[$box yMax] - $y}] north]]
        switch [lindex [lsort -integer -index 0 $edges] 0 1] {
          west { set x [expr {[$box xMin] - $clearance}] }
          east { set x [expr {[$box xMax] + $clearance}] }
          south { set y [expr {[$box yMin] - $clearance}] }
          north { set y [expr {[$box yMax] + $clearance}] }
        }
        lappend pins [list $iterm $x $y]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          set load_master [[$load getInst] getMaster]
          if {[$load_master getName] in [list $::env(MACRO_NAME) $::env(ANTENNA_CELL)]} continue
          lassign [$load getAvgXY] found x y
          if {!$found} {
            puts "macro diodes: ERROR no location for [[$load getInst] getName]/[[$load getMTerm] getName]"
            exit 1
          }
          lappend pins [list $load $x $y]
        }
      }
    }
  }
  return $pins
}

# The diffusions on a net, as a list of {kind x y}: each diode at its centre and each standard cell's output at
# its pin. A cell's output is the drain of its last stage, which the kit's antenna deck counts as a diode as it
# counts any source or drain, so a tie cell that placement put beside the macro pin it holds protects that pin.
proc net_diffusions {net} {
  set diffusions {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq $::env(ANTENNA_CELL)} {
      set box [[$iterm getInst] getBBox]
      lappend diffusions [list diode [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    } elseif {[$iterm isOutputSignal] && ![$master isBlock]} {
      lassign [$iterm getAvgXY] found x y
      if {$found} { lappend diffusions [list driver $x $y] }
    }
  }
  return $diffusions
}

# The nearest diffusion of a list to a point, as {distance kind} in database units, or {-1 none} for none
proc nearest_diffusion {diffusions x y} {
  set best {-1 none}
  foreach diffusion $diffusions {
    lassign $diffusion kind dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {[lindex $best 0] < 0 || $distance < [lindex $best 0]} { set best [list $distance $kind] }
  }
  return $best
}

# Add a diode for each macro gate pin with no diode or driver near it, at the pin, unplaced by the legalizer.
# Returns the new diodes.
proc add_macro_diodes {stage skip_clocks} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
  if {$master eq "NULL"} {
    puts "$stage: ERROR no master $::env(ANTENNA_CELL)"
    exit 1
  }
  set input ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} { set input [$mterm getName] }
  }
  set limit [expr {round($::env(MACRO_DIODE_DISTANCE_UM) * [$block getDbUnitsPerMicron])}]
  set pins [macro_diode_pins $skip_clocks]
  set added {}
  set serial 0
  foreach pin $pins {
    lassign $pin iterm x y
    set net [$iterm getNet]
    set distance [lindex [nearest_diffusion [net_diffusions $net] $x $y] 0]
    if {$distance >= 0 && $distance <= $limit} continue
    while {[$block findInst macro_diode_$serial] ne "NULL"} { incr serial }
    set diode [odb::dbInst_create $block $master macro_diode_$serial]
    $diode setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $diode setPlacementStatus PLACED
    [$diode findITerm $input] connect $net
    lappend added $diode
  }
  puts "$stage: [llength $pins] macro gate pins, [llength $added] diodes added"
  return $added
}

# Write each macro gate pin's nearest diode or driver after legalization; a pin with none within the limit is
# reported as a miss
proc report_macro_diodes {stage skip_clocks report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {round($::env(MACRO_DIODE_DISTANCE_UM) * $dbu)}]
  set out [open $report w]
  puts $out "# pin\tnet\tnearest diffusion\tdistance um"
  set far 0
  set worst 0
  set kinds [dict create diode 0 driver 0 none 0]
  set pins [macro_diode_pins $skip_clocks]
  foreach pin $pins {
    lassign $pin iterm x y
    set net [$iterm getNet]
    lassign [nearest_diffusion [net_diffusions $net] $x $y] distance kind
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {$distance < 0 || $distance > $limit} { incr far }
    if {$distance > $worst} { set worst $distance }
    dict incr kinds $kind
    puts $out "$name\t[$net getName]\t$kind\t[expr {$distance < 0 ? "-" : [format %.2f [expr {$distance / double($dbu)}]]}]"
  }
  close $out
  puts "$stage: [llength $pins] macro gate pins, nearest diffusion a diode at [dict get $kinds diode], a driver at\
    [dict get $kinds driver], none at [dict get $kinds none]; farthest [format %.2f [expr {$worst / double($dbu)}]] um,\
    $far beyond $::env(MACRO_DIODE_DISTANCE_UM) um"
  if {$far} {
    puts "$stage: MISS $far macro gate pins have no diode or driver within $::env(MACRO_DIODE_DISTANCE_UM) um ($report)"
  }
}

# Add the missing diodes on a placed database, legalize them with every other cell locked, and report.
# Returns the nets that got a diode.
proc place_macro_diodes {stage skip_clocks report} {
  set block [ord::get_db_block]
  # Lock every placed cell and set the legalizer up before the first diode goes in, as the timing ECO does: a
  # legalization after an insertion in a session where none had run stopped in the legalizer's macro check
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  set added [add_macro_diodes $stage $skip_clocks]
  set nets [dict create]
  foreach diode $added {
    foreach iterm [$diode getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
        dict set nets [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
  if {[llength $added]} {
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {[llength $added]} {
    connect_supplies $stage
  }
  report_macro_diodes $stage $skip_clocks $report
  return [dict values $nets]
}
