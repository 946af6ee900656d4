# Azurite-AME hold ECO

set_thread_count $::env(NUM_CORES)
set report_dir $::env(ECO_DIR)

# Read the routed design in every mode at the slow and fast corners
source flow/scenes.tcl
read_db $::env(ROUTE_DB)
set ::clock_tree_built 1
read_modes
propagate_clocks
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

# Time the routed wires
read_spef $::env(ROUTE_SPEF)
report_stage eco_start

# Note every cell's place
set block [ord::get_db_block]
array set placed {}
foreach inst [$block getInsts] {
  set placed([$inst getName]) [$inst getLocation]
}

# Find the hold endpoints within a margin in every scene
proc hold_endpoints {margin} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    dict set pins [get_full_name $pin] [get_property $path slack]
  }
  return $pins
}

# Open the rows and the global routes for edits
remove_fillers
global_route -start_incremental

# Read a test input's value in a mode's constraints
proc mode_value {mode name} {
  set channel [open constraints/$mode.sdc]
  set text [read $channel]
  close $channel
  if {![regexp "set ${name}_value (\[01\])" $text -> value]} {
    error "eco: constraints/$mode.sdc sets no ${name}_value"
  }
  return $value
}

# Repair slew on the nets that every mode holds constant
# Case analysis fixes test_mode and scan_en in each mode, so the repairs skip their nets, while sign-off still
# judges their slew. Run 9's test_mode net left its port buffer with 0.337 ns at SS, against 0.32. The repair
# runs with both inputs free, and each mode's values are set again after it.
set held {test_mode scan_en}
foreach mode [concat func [test_modes]] {
  set_mode $mode
  unset_case_analysis [get_ports $held]
}
set_mode func
repair_design
foreach mode [concat func [test_modes]] {
  set_mode $mode
  foreach name $held {
    set_case_analysis [mode_value $mode $name] [get_ports $name]
  }
}
set_mode func

# Put a delay buffer ahead of each endpoint within the ECO margin
# Sign-off's extraction read the last input-port hold paths up to 4 ps worse at FF than the router's, and 1 ps
# worse again at TT, which the flow does not load. The repair command took over 1,300 buffers for six such
# endpoints, most of them on scan paths that met the margin, so each endpoint gets its own buffer instead.
set margin $::env(ECO_HOLD_MARGIN)
for {set round 1} {$round <= 3} {incr round} {
  set endpoints [hold_endpoints $margin]
  if {[dict size $endpoints] == 0} {
    break
  }
  foreach name [dict keys $endpoints] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "eco: hold endpoint $name within $margin ps is a port, which takes no buffer"
    }
    insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins $pin -buffer_name eco_hold -net_name eco_hold
    puts [format "eco: round %d, %s at %.1f ps took a delay buffer" $round $name [dict get $endpoints $name]]
  }
}
set left [hold_endpoints $margin]
if {[dict size $left] > 0} {
  error "eco: [dict size $left] hold endpoints stay within $margin ps after three rounds"
}
detailed_placement

# Take the wires off every net whose cells were added or moved
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists placed($name)] && $placed($name) == [$inst getLocation]} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    dict set touched [$net getName] $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt
puts "eco: [llength [$block getInsts]] instances, [dict size $touched] nets routed again"

# Fill the rows again and route in detail
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
detailed_route -output_drc $report_dir/drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $report_dir/antennas.rpt]
puts "eco: $violations router violations, $antennas antenna violations"
if {$violations > 0 || $antennas > 0} {
  error "eco: the patched routes are not clean"
}

# Write the patched design
write_db $::env(ECO_DB)

# Time the patched design on extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [file rootname $::env(ECO_DB)].spef
read_spef [file rootname $::env(ECO_DB)].spef
report_stage eco
