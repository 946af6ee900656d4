# Azurite-AME global placement

set_thread_count $::env(NUM_CORES)

# Read the floorplan
source flow/libraries.tcl
read_db $::env(FLOORPLAN_DB)
read_sdc constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# Place and repair the electrical limits
global_placement -timing_driven -density $::env(PLACE_DENSITY)
source flow/scan_stitch.tcl
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement

# Report the placed paths before timing repair
# These show the logic depth that the RTL owners have to fix, which repair only hides.
set report_dir $::env(PLACE_DIR)
report_checks -path_delay max -group_path_count 40 -format end > $report_dir/setup_unrepaired_end.rpt
report_checks -path_delay max -group_path_count 10 > $report_dir/setup_unrepaired.rpt
report_worst_slack -max > $report_dir/setup_unrepaired_wns.rpt
report_tns > $report_dir/setup_unrepaired_tns.rpt
puts "place: func setup before repair [exec cat $report_dir/setup_unrepaired_wns.rpt], [exec cat $report_dir/setup_unrepaired_tns.rpt]"

# Repair setup
# Pins keep their functions, so the proof against the RTL stays short.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap
detailed_placement
global_connect
estimate_parasitics -placement

# Check placement and supplies
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Check that every endpoint is constrained
check_setup -verbose -unconstrained_endpoints > $report_dir/check_setup.rpt
set unconstrained [regexp -all -line {^  \S} [read [open $report_dir/check_setup.rpt]]]
puts "place: $unconstrained unconstrained endpoints"

# Report timing at the slow corner
report_checks -path_delay max -group_path_count 40 -format end > $report_dir/setup_end.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 > $report_dir/hold.rpt
report_tns > $report_dir/tns.rpt
report_design_area > $report_dir/area.rpt
report_worst_slack -max > $report_dir/setup_wns.rpt
report_worst_slack -min > $report_dir/hold_wns.rpt
puts "place: func setup [exec cat $report_dir/setup_wns.rpt], hold [exec cat $report_dir/hold_wns.rpt]"

# Report the SRAM port paths
set macros [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
report_checks -path_delay max -to $macro_inputs -group_path_count 20 -format end > $report_dir/sram_inputs.rpt
report_checks -path_delay max -through $macro_outputs -group_path_count 20 -format end > $report_dir/sram_outputs.rpt
report_checks -path_delay max -to $macro_inputs > $report_dir/sram_input_path.rpt
report_checks -path_delay max -through $macro_outputs > $report_dir/sram_output_path.rpt

# Write the placed design
write_db $::env(PLACE_DB)
write_def [file rootname $::env(PLACE_DB)].def
write_verilog [file rootname $::env(PLACE_DB)].v

# Stop on unconstrained endpoints
if {$unconstrained > 0} {
  error "place: $unconstrained unconstrained endpoints, listed in $report_dir/check_setup.rpt"
}
