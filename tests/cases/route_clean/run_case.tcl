# Drive flow/route_clean.tcl on a small database with the router replaced by a stand-in
# ROUTE_CASE_COUNTS lists the marker counts that the stand-in's detailed routes report in turn; each route copies
# ROUTE_CASE_REPORT to the report path it is given (none when the variable is empty). The block holds a buffer
# and four nets with one wire each: n_a and n_b, n_c on the buffer's input A, and n_d on the port p_d. Exit 0
# with "route_case: clean" when route_until_clean returns, or its own exit status when it stops the stage.
set case_dir [file dirname [file normalize [info script]]]
source [file join $case_dir .. .. .. flow route_clean.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
set db [ord::get_db]
set tech [$db getTech]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip case]
set layer [$tech findLayer Metal2]
set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] u_buffer]
foreach name {n_a n_b n_c n_d} y {1000 2000 3000 4000} {
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $layer ROUTED
  $encoder addPoint 0 $y
  $encoder addPoint 10000 $y
  $encoder end
}
[$buffer findITerm A] connect [$block findNet n_c]
set port [odb::dbBTerm_create [$block findNet n_d] p_d]

# The stand-ins for the router, the global router and the layer and obstruction set-up
set ::route_counts $::env(ROUTE_CASE_COUNTS)
set ::routes 0
proc detailed_route {args} {
  incr ::routes
  set report [lindex $args [expr {[lsearch $args -output_drc] + 1}]]
  if {$::env(ROUTE_CASE_REPORT) ne ""} { file copy -force $::env(ROUTE_CASE_REPORT) $report }
}
proc detailed_route_num_drvs {} { return [lindex $::route_counts [expr {$::routes - 1}]] }
proc global_route {args} {}
proc set_routing_layers {args} {}
proc set_global_routing_layers {} {}
proc block_macro_supply_rows {stage} { return {} }
proc lift_macro_supply_rows {rows} {}

set ::env(ECO_ROUTE_ITERATIONS) 12
set ::env(ECO_ROUTE_ATTEMPTS) 3
set ::env(GLOBAL_ROUTE_ITERATIONS) 1
set ::env(MAX_ROUTING_LAYER) Metal5
route_until_clean route_case $::env(ROUTE_CASE_OUT)/case_drc.rpt
set stripped {}
foreach name {n_a n_b n_c n_d} {
  if {[[$block findNet $name] getWire] eq "NULL"} { lappend stripped $name }
}
puts "route_case: clean after $::routes routes; wires stripped: $stripped"
