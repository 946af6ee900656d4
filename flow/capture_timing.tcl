# Azurite-AME scan capture timing

set_thread_count $::env(NUM_CORES)
set report_dir $::env(CAPTURE_DIR)

# Read the final design at the slow and fast corners
define_corners slow fast
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(CAPTURE_DB)

# Read the capture constraints on the built tree
set ::clock_tree_built 1
read_sdc constraints/capture.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(CAPTURE_SPEF)

# Report setup at the slow corner and hold at the fast one
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $report_dir/capture_setup_end.rpt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap input_pins} > $report_dir/capture_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 40 -format end > $report_dir/capture_hold_end.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap input_pins} > $report_dir/capture_hold.rpt
report_checks -path_delay min -corner slow -group_path_count 20 -format end > $report_dir/capture_hold_slow_end.rpt

# Find the worst slack of a set of paths, or none
# The paths come group by group, so the first path is the worst of its group alone.
proc worst_slack {paths} {
  if {![llength $paths]} {
    return none
  }
  set slacks [lmap path $paths {sta::time_sta_ui [$path slack]}]
  return [format %.1f [tcl::mathfunc::min {*}$slacks]]
}

# Report the crossings and the reset bypass on their own
foreach {name from to} {
  clk_to_ring clk ring_clk
  ring_to_clk ring_clk clk
} {
  report_checks -path_delay min -corner fast -from [get_clocks $from] -to [get_clocks $to] -group_path_count 5 \
    -format end > $report_dir/capture_hold_$name.rpt
  set hold [worst_slack [find_timing_paths -path_delay min -corner fast -from [get_clocks $from] -to [get_clocks $to]]]
  set setup [worst_slack [find_timing_paths -path_delay max -corner slow -from [get_clocks $from] -to [get_clocks $to]]]
  puts "capture: $name setup slow $setup ps, hold fast $hold ps"
}
foreach port {rst_n ring_rst_n} {
  report_checks -path_delay min -corner fast -from [get_ports $port] -group_path_count 5 -format end \
    > $report_dir/capture_hold_$port.rpt
  set hold [worst_slack [find_timing_paths -path_delay min -corner fast -from [get_ports $port]]]
  set setup [worst_slack [find_timing_paths -path_delay max -corner slow -from [get_ports $port]]]
  puts "capture: $port setup slow $setup ps, hold fast $hold ps"
}

# Count the hold violations
set violators [find_timing_paths -path_delay min -corner fast -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
set hold_slow [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]]
puts [format "capture: setup slow WNS %.1f ps, hold fast WNS %.1f ps, hold slow WNS %.1f ps, %d hold endpoints below 0 at fast" \
  $setup $hold $hold_slow [llength $violators]]
