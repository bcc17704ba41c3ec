# Scan clocks and ports

# Uncertainty and propagation
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test controls
# Hold test_mode high, so that every clock mux passes its group's shift clock and the resets bypass the synchronizers
set_case_analysis 1 [get_ports test_mode]
# Hold core_clk and result_clk low, because the tester stops them in scan and the clock muxes do not select them
set_case_analysis 0 [get_ports {core_clk result_clk}]
# Hold bist_mode low, because the tester keeps the memory BIST off in scan
set_case_analysis 0 [get_ports bist_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Scan enable and stagger phase
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 2.0 [get_ports scan_en]
set_input_delay {*}$scan_outside -min 0.0 [get_ports scan_en]
set_output_delay {*}$scan_outside -max 2.0 [get_ports scan_phase*]
set_output_delay {*}$scan_outside -min 0.0 [get_ports scan_phase*]

# Retimed scan enable
# The stagger unit clocks no group on the scan_clk edge that changes the retimed scan_en, nor on the four edges
# after it, as its assertions gates_closed_on_change and shift_quiet_after_change check. The same holds for the
# functional clock gates, which take their group's shift clock in test mode.
set retimed_enable [get_cells u_scan_stagger.retimed_enable*]
# Match every drive strength, because timing repair resizes scan flops
set scan_flops [get_cells -filter "ref_name =~ sg13g2_sdfrbpq_*" *]
set clock_gates [get_cells -filter "ref_name =~ sg13g2_slgcp_*" *]
set scan_enable_pins [concat \
  [get_pins -of_objects $scan_flops -filter "lib_pin_name == SCE"] \
  [get_pins -of_objects $clock_gates -filter "lib_pin_name == SCE"]]
# Give the scan enable pins four scan_clk periods from the retimed scan_en, because no shift clock pulses until
# the frame after a change has passed (shift_quiet_after_change)
set_multicycle_path 4 -setup -start -from $retimed_enable -to $scan_enable_pins
# Check their hold against the scan_clk edge before a change, because no shift clock pulses on the edge of the
# change itself (gates_closed_on_change)
set_multicycle_path 4 -hold -start -from $retimed_enable -to $scan_enable_pins

# Chain ports and functional ports by group
# Time the functional ports against every shift clock, because their registers are spread over the four groups
set functional_inputs [get_ports {ts_valid* ts_pixel* ts_bin* ts_ctrl m_axis_tready}]
set stream_outputs {m_axis_tvalid m_axis_tdata* m_axis_tlast m_axis_tuser*}
set functional_outputs [get_ports [list ts_stall {*}$stream_outputs bist_done bist_fail]]
foreach group {0 1 2 3} {
  set shift_outside [at_mean_arrival shift_clk$group]
  set chain_inputs {}
  set chain_outputs {}
  foreach chain {0 1 2 3} {
    lappend chain_inputs [get_ports "scan_in\[[expr {4 * $group + $chain}]\]"]
    lappend chain_outputs [get_ports "scan_out\[[expr {4 * $group + $chain}]\]"]
  }
  set_input_delay {*}$shift_outside -max 8.0 $chain_inputs
  set_input_delay {*}$shift_outside -min 0.0 $chain_inputs
  set_output_delay {*}$shift_outside -max 8.0 $chain_outputs
  set_output_delay {*}$shift_outside -min 0.0 $chain_outputs
  set_input_delay {*}$shift_outside -max 8.0 -add_delay $functional_inputs
  set_input_delay {*}$shift_outside -min 0.0 -add_delay $functional_inputs
  set_output_delay {*}$shift_outside -max 8.0 -add_delay $functional_outputs
  set_output_delay {*}$shift_outside -min 0.0 -add_delay $functional_outputs
}

# Resets
set resets [get_ports {core_rst_n result_rst_n}]
# Bound the reset pins to one core cycle, because in test mode they drive the registers' asynchronous resets directly
set_max_delay 7.5 -ignore_clock_latency -from $resets
# Drop hold from the reset pins, because the tester changes them only while the shift clocks are stopped
set_false_path -hold -from $resets
