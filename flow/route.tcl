# Azurite-AME routing

set_thread_count $::env(NUM_CORES)
set report_dir $::env(ROUTE_DIR)

# Read the clocked design in every mode at the slow and fast corners
source flow/scenes.tcl
read_db $::env(CTS_DB)
set ::clock_tree_built 1
read_modes
propagate_clocks
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

# Keep signals on M2 to M7
# M8 and M9 carry only the supply straps.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_LAYER_ADJUSTMENT)

# Count the gcell edges over their adjusted capacity in a congestion report
proc congested_edges {file} {
  if {![file exists $file]} {
    return 0
  }
  set count 0
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[string match "violation type*" $line]} {
      incr count
    }
  }
  close $channel
  return $count
}

# Route globally, or stop where the routes overflow
# The router accepts edges over the adjusted capacity that still have free tracks, and fails on real overflow.
proc route_globally {args} {
  if {[catch {global_route {*}$args} message]} {
    write_db $::env(GLOBAL_ROUTE_DB)
    error "route: global routing overflows ($message), see $::report_dir/congestion.rpt"
  }
}

route_globally -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route
puts "route: [congested_edges $report_dir/congestion.rpt] gcell edges over their adjusted capacity"

# Repair timing on the global routes
# Cells that the repairs add or move are legalized and their nets routed again.
global_route -start_incremental
repair_design
repair_timing -setup_margin $::env(ROUTE_SETUP_MARGIN) -hold_margin $::env(ROUTE_HOLD_MARGIN)
detailed_placement
route_globally -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt
estimate_parasitics -global_routing
set setup [report_stage global_route_repaired]
puts "route: [congested_edges $report_dir/congestion_repaired.rpt] gcell edges over their adjusted capacity after repair"
write_db $::env(GLOBAL_ROUTE_DB)

# Stop on a clear timing miss
if {$setup < $::env(ROUTE_LEAST_SLACK)} {
  error "route: setup misses by [expr {-$setup}] ps after global routing, more than detailed routing can recover"
}

# Fill the rows before detailed routing
# The router then sees the decap cells' metal, which fill placed after it could crowd.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Repair antennas on the global routes
set antennas [check_antennas -report_file $report_dir/antennas_global.rpt]
puts "route: $antennas antenna violations on the global routes"
if {$antennas > 0} {
  repair_antennas -jumper_only
}

# Route in detail
detailed_route -output_drc $report_dir/drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $report_dir/antennas.rpt]
puts "route: $violations router violations, $antennas antenna violations"

# Write the routed design
write_db $::env(ROUTE_DB)

# Time the routed design on extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $report_dir/$::env(DESIGN_NAME).spef
read_spef $report_dir/$::env(DESIGN_NAME).spef
report_stage detailed_route
