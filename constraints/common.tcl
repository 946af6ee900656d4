# Azurite-AME clocks and ports

# Create clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Apply on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM macros further
# The macros have a typical view only, so their delays take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# Hold the test inputs
# test_mode and scan_en are static within a mode, so each mode holds them at its own values.
set_case_analysis $test_mode_value [get_ports test_mode]
set_case_analysis $scan_en_value [get_ports scan_en]

# Hold the BIST select
# The select register is static within func and mbist, so its buffer's output is held at the mode's value. The pin is
# found by query, because the flat netlist may spell its hierarchy in several ways.
if {$bist_select_value ne ""} {
  set select_buffer [get_cells -hierarchical *u_select_buffer]
  set_case_analysis $bist_select_value [get_pins -of_objects $select_buffer -filter "direction == output"]
}

# Drive inputs and load outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 15 [get_ports {result_data* result_valid pred_data* pred_valid}]
set_load 5 [get_ports {desc_ready ref_ready orig_ready ring_out_* scan_out*}]

# Collect ports by edge
set west_inputs [get_ports {desc_data* desc_valid ref_data* ref_valid orig_data* orig_valid}]
set west_outputs [get_ports {desc_ready ref_ready orig_ready}]
set east_inputs [get_ports {result_ready pred_ready}]
set east_outputs [get_ports {result_data* result_valid pred_data* pred_valid}]
set ring_inputs [get_ports {ring_in_data* ring_in_frame}]
set ring_outputs [get_ports {ring_out_data* ring_out_frame}]
set scan_inputs [get_ports {scan_in* scan_en test_mode}]
set scan_outputs [get_ports {scan_out*}]

# Budget ports against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]
set_input_delay {*}$core_clock -min 0 [concat $west_inputs $east_inputs $scan_inputs]
set_input_delay {*}$core_clock -max $west_budget $west_inputs
set_input_delay {*}$core_clock -max $east_budget $east_inputs
set_input_delay {*}$core_clock -max $scan_budget $scan_inputs
set_output_delay {*}$core_clock -min 0 [concat $west_outputs $east_outputs $scan_outputs]
set_output_delay {*}$core_clock -max $west_budget $west_outputs
set_output_delay {*}$core_clock -max $east_budget $east_outputs
set_output_delay {*}$core_clock -max $scan_budget $scan_outputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_input_delay {*}$ring_clock -max $ring_budget $ring_inputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs
set_output_delay {*}$ring_clock -max $ring_budget $ring_outputs

# Bound the reset inputs
# Each reset pin feeds synchronizers in both clock domains, so it is an asynchronous input, bounded to 1 ns and given no hold check.
# In scan capture the tester drives the reset pins like any other input, and the bypass gates take them straight to
# the logic, so they are timed there as data, with setup and hold.
if {$test_mode_value == 1 && $scan_en_value == 0} {
  set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
  set_input_delay {*}$core_clock -max $scan_budget [get_ports rst_n]
  set_input_delay {*}$ring_clock -min 0 [get_ports ring_rst_n]
  set_input_delay {*}$ring_clock -max $scan_budget [get_ports ring_rst_n]
} else {
  set_input_delay {*}$core_clock 0 [get_ports rst_n]
  set_input_delay {*}$ring_clock 0 [get_ports ring_rst_n]
  set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
  set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
}
