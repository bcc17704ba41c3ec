# Extract a routed database into a SPEF, in a session of its own
# A session that extracted and then routed again stopped with DRT-1010 (a non-orthogonal wire) on nets whose
# wires are orthogonal; without the extraction in that session it did not. A session that routes again
# therefore takes its parasitics from this one.
foreach name {EXTRACT_INPUT EXTRACT_SPEF RCX_RULES} {
  if {![info exists ::env($name)]} {
    puts "extract: ERROR environment variable $name is not set"
    exit 1
  }
}
set_thread_count $::env(NUM_THREADS)
read_db $::env(EXTRACT_INPUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"
