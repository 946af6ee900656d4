# Azurite-AME hand-off views

set_thread_count $::env(VIEWS_THREADS)
set step $::env(VIEWS_STEP)
set out_dir $::env(VIEWS_DIR)

# Write the abstract
# Every layer that the block uses is closed over the whole die, so the integrator routes nothing across it below
# M9 and reaches the signal pins only at the edges.
if {$step eq "abstract"} {
  read_db $::env(FINAL_DB)
  write_abstract_lef -bloat_occupied_layers $out_dir/$::env(DESIGN_NAME).lef
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  puts [format "views: abstract %.3f x %.3f um, %d pins" \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] [llength [$block getBTerms]]]

  # Count the pins by edge and layer
  set counts [dict create]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box xMin] == [$die xMin]} {
          set edge west
        } elseif {[$box xMax] == [$die xMax]} {
          set edge east
        } elseif {[$box yMin] == [$die yMin]} {
          set edge south
        } elseif {[$box yMax] == [$die yMax]} {
          set edge north
        } else {
          set edge inside
        }
        dict incr counts "[$bterm getSigType] $edge [[$box getTechLayer] getName]"
      }
    }
  }
  foreach key [lsort [dict keys $counts]] {
    puts "views: pin shapes $key [dict get $counts $key]"
  }
  exit
}

# Read one corner alone
# With both corners in one session the fast view takes the slow corner's minimum period, and can take its
# clock-to-output too, which would hide hold misses at the top.
set corner $::env(VIEWS_CORNER)
set model_args {}
if {$corner eq "slow"} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
} elseif {$corner eq "fast"} {
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty $lib
  }
} else {
  # Load both corners and write the fast view, as the bad input of the view check
  define_corners slow fast
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
  set model_args {-corner fast}
}
read_db $::env(FINAL_DB)

# Read the functional constraints on the built tree
# The copy of the constraints has no set_driving_cell, because the model would count the slow input driver into
# every arc, the clock port's too.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(VIEWS_SPEF)

# Write the timing model
set name $::env(DESIGN_NAME)_$corner
write_timing_model {*}$model_args -library_name $name -cell_name $::env(DESIGN_NAME) $out_dir/$name.lib

# Report the corner's port timing
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set output_path [lindex [find_timing_paths -from [get_clocks clk] -to [get_ports {result_data*}] -path_delay max] 0]
set output_arrival [sta::time_sta_ui [$output_path arrival]]
puts [format "views: %s corner, setup WNS %.1f ps, hold WNS %.1f ps, latest result_data arrival %.1f ps" \
  $corner $setup $hold $output_arrival]
