# Fill and the final database, after the finish stage's antenna and hold rounds (flow/finish.tcl)
set start [clock seconds]
set_thread_count $::env(NUM_THREADS)
set build $::env(BUILD_DIR)
source [file join [file dirname [info script]] common.tcl]

read_db $build/8_work.odb

# Fill the rows
# Use plain fill cells only, because decap cells placed after routing can break spacing to the wires
filler_placement $::env(FILL_CELLS)

# Join the supply pins of diodes and fill
connect_supplies fill

# Rename every net that shares its name with an instance
rename_nets_apart fill
check_placement

# Write the database and DEF before any extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [split $::env(FILL_CELLS)] $build/final.v
puts "fill: done in [expr {[clock seconds] - $start}] s"
