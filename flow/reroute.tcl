# Helpers for detailed routing on an already routed database

# Strip the wires of every net that ends in an extended point
# The detailed router, reading a routed database back, joins the end of an extended path (a pin stub that runs
# off the track onto an off-grid macro or block pin) with a neighbouring path of the same net, and stops with
# DRT-1010 (an unsupported non-orthogonal wire) where each path is orthogonal. On run M's routed database it
# stopped an ECO session so on 64 nets, all of them among the 4,966 nets with an extended point; those nets are
# routed again from their guides. Returns the number of nets stripped.
proc strip_extended_wires {stage} {
  set stripped 0
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} break
      if {$op == $odb::dbWireDecoder_POINT_EXT} {
        odb::dbWire_destroy $wire
        incr stripped
        break
      }
    }
  }
  puts "$stage: $stripped nets with an extended point stripped for the detailed router"
  return $stripped
}
