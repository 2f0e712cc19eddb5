# Clocks, ports and crossings of Crimson-SAFT, shared by the functional and shift modes

# Periods by mode
if {$saft_mode eq "func"} {
  set core_period 10.0
  set ring_period 40.0
} else {
  set core_period 40.0
  set ring_period 40.0
}

# Clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# The flow leaves scan_en and scan_mode free (SAFT_TEST_FREE) so that shift paths get hold repair.
if {![info exists ::env(SAFT_TEST_FREE)]} {
  if {$saft_mode eq "func"} {
    # Scan shift and test mode are off in functional operation
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
  } else {
    # Shift mode holds the chains in shift and the SRAMs disabled
    set_case_analysis 1 [get_ports {scan_en scan_mode}]
  }
}

# Neighbouring drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Port groups
set record_inputs [get_ports {rec_valid rec_first rec_data[*]}]
set record_outputs [get_ports rec_ready]
set image_inputs [get_ports img_ready]
set image_outputs [get_ports {img_valid img_first img_last img_data[*]}]
set ring_inputs [get_ports {ring_in_valid ring_in_first ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_first ring_out_data[*]}]
set core_test_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set ring_test_inputs [get_ports {scan_in[7]}]
set ring_test_outputs [get_ports {scan_out[7]}]

# Port budgets by mode
if {$saft_mode eq "func"} {
  set record_budget 3.5
  set image_budget 4.0
  set ring_budget 20.0
  set test_budget 5.0
} else {
  set record_budget 10.0
  set image_budget 10.0
  set ring_budget 10.0
  set test_budget 10.0
}

# Record stream, north edge
set_input_delay {*}$core_outside -max $record_budget $record_inputs
set_input_delay {*}$core_outside -min 0.0 $record_inputs
set_output_delay {*}$core_outside -max $record_budget $record_outputs
set_output_delay {*}$core_outside -min 0.0 $record_outputs

# Image stream, south edge
set_input_delay {*}$core_outside -max $image_budget $image_inputs
set_input_delay {*}$core_outside -min 0.0 $image_inputs
set_output_delay {*}$core_outside -max $image_budget $image_outputs
set_output_delay {*}$core_outside -min 0.0 $image_outputs

# Control ring
set_input_delay {*}$ring_outside -max $ring_budget $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# Scan ports, chain 7 on ring_clk
set_input_delay {*}$core_outside -max $test_budget $core_test_inputs
set_input_delay {*}$core_outside -min 0.0 $core_test_inputs
set_output_delay {*}$core_outside -max $test_budget $core_test_outputs
set_output_delay {*}$core_outside -min 0.0 $core_test_outputs
set_input_delay {*}$ring_outside -max $test_budget $ring_test_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_test_inputs
set_output_delay {*}$ring_outside -max $test_budget $ring_test_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_test_outputs

# Asynchronous resets
# Both resets are asserted without a clock and released through synchronizers, and rst_n also
# enters ring_clk as data through a two-flop synchronizer, so only their delay to the first
# flops is bounded, at one core period.
set_max_delay -ignore_clock_latency 10.0 -from [get_ports {rst_n ring_rst_n}]
# Assertion has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Ring to core handshake
# Request and its held address and data cross into clk through the request synchronizer, so the
# path is bounded at one core period to keep the data ahead of the synchronized request.
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks ring_clk] -to [get_clocks clk]
# The two clocks are asynchronous, so the crossing has no hold relation
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Core to ring handshake
# Acknowledge and its held read data return through the acknowledge synchronizer in ring_clk,
# bounded at one core period like the request.
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks clk] -to [get_clocks ring_clk]
# The two clocks are asynchronous, so the crossing has no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
