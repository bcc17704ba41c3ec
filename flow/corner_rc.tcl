# Read an extracted SPEF at one corner's wire capacitance
# The kit has one extraction model, which gives nominal values. Sign-off times the slow corner at the maximum
# wire capacitance and the fast corner at the minimum: its SPEF of each corner is the nominal extraction with the
# capacitance unit scaled (*C_UNIT 1.12 PF at slow, 0.88 PF at fast; resistance unscaled). The flow's own timing
# of a routed database reads its extraction the same way, so that its slack and sign-off's agree. Without it, run
# U's final database read -0.828 ns of reset recovery in the flow's report against -1.306 ns at sign-off on the
# same SPEF, where each wire's capacitance differed by 12%.
# The scales stand here, in one file that every stage reading a routed database stamps.
set ::corner_cap_scales {slow 1.12 fast 0.88 typ 1.0}

proc corner_cap_scale {corner} {
  if {![dict exists $::corner_cap_scales $corner]} {
    puts "corner_rc: ERROR no capacitance scale for corner '$corner'"
    exit 1
  }
  return [dict get $::corner_cap_scales $corner]
}

# Write a copy of a nominal SPEF whose capacitance unit carries the corner's scale; returns the copy's path
# Sessions that read one SPEF side by side give each copy a tag of its own.
proc write_corner_spef {spef corner {tag ""}} {
  set scale [corner_cap_scale $corner]
  set in [open $spef r]
  set text [read $in]
  close $in
  # The header's unit line must read exactly one picofarad, as OpenRCX writes it, so that the scale is not applied
  # twice or to a unit that the extraction did not write
  set count [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]
  if {$count != 1} {
    puts "corner_rc: ERROR $spef has $count lines '*C_UNIT 1 PF', expected one"
    exit 1
  }
  set copy [file rootname $spef]_$corner$tag.spef
  set out [open $copy w]
  puts -nonewline $out $text
  close $out
  return $copy
}

# Read a nominal SPEF at the corner's capacitance
proc read_corner_spef {spef corner {tag ""}} {
  set copy [write_corner_spef $spef $corner $tag]
  read_spef $copy
  file delete $copy
  puts "corner_rc: read $spef at $corner with capacitance scaled by [corner_cap_scale $corner]"
}
