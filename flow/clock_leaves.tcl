# Move each leaf clock buffer that stands far from its loads to their centre
# The tree builder places a small net's leaf buffers on the taps of an H-tree drawn over the loads' bounding box,
# which can lie far from the loads themselves, and it moves a clock gate to the centre of the tree it drives. On
# run T's tree 196 of 1,088 leaf buffers stood more than 150 um from their loads' centre: the result FIFO
# entries' up to 710 um, and the scan clock's leaf buffer 1,487 um from the four stagger gates (0.714 ns of slew at
# the typical corner on the gates' clock pins and about 0.20 ns on the FIFO registers, in a placement estimate,
# against 150 ps). A moved buffer leaves the long wire on its input net, which feeds tree buffers only.
# Needs clock_buffers from common.tcl. The caller legalizes the placement. Returns the names of the nets whose pins
# moved.
proc move_far_clock_buffers {stage max_distance_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set changed {}
  set moved 0
  set farthest 0.0
  foreach buffer [clock_buffers] {
    lassign $buffer inst input net
    # Leaf nets only, clock gates counting as loads: a net that feeds further tree buffers is left to the tree
    set loads {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[regexp {^sg13g2_(buf|inv|mux|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
        set leaf 0
        break
      }
      lassign [$iterm getAvgXY] ok x y
      lappend loads [list $x $y]
    }
    if {!$leaf || ![llength $loads]} continue
    set cx [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]] / double([llength $loads])}]
    set cy [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / double([llength $loads])}]
    lassign [[$inst findITerm X] getAvgXY] ok bx by
    set distance [expr {(abs($bx - $cx) + abs($by - $cy)) / double($dbu)}]
    if {$distance <= $max_distance_um} continue
    set farthest [expr {max($farthest, $distance)}]
    # Put the buffer's origin so that its centre lies on the loads' centre
    set box [$inst getBBox]
    set x [expr {round($cx - [$box getDX] / 2.0)}]
    set y [expr {round($cy - [$box getDY] / 2.0)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend changed [$net getName] [[$input getNet] getName]
    incr moved
  }
  puts [format "%s: %d leaf clock buffers moved to their loads' centre, the farthest from %.0f um, limit %.0f um" \
    $stage $moved $farthest $max_distance_um]
  return [lsort -unique $changed]
}
