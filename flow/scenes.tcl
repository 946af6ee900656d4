# Modes and corners of the later stages

# Read the libraries at the slow and fast corners
define_corners slow fast
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

# List the test modes that the repairs see
# Scan capture is not a sign-off mode. A variant adds it, so that its hold misses are repaired where they arise.
proc test_modes {} {
  set modes {mbist shift}
  if {[info exists ::env(HOLD_REPAIR_CAPTURE)] && $::env(HOLD_REPAIR_CAPTURE)} {
    lappend modes capture
  }
  return $modes
}

# Read the constraints of every mode
# The functional mode keeps the slow and fast scenes. Memory test and scan shift get scenes of their own, so that
# repairs also see the reset bypass and the ring crossing, which shift mode times as synchronous.
proc read_modes {} {
  set_mode func
  read_sdc constraints/func.sdc
  foreach mode [test_modes] {
    set_mode $mode
    read_sdc constraints/$mode.sdc
    if {[lsearch [lmap scene [sta::scenes] {$scene name}] ${mode}_slow] < 0} {
      define_scene ${mode}_slow -mode $mode -liberty $::env(LIB_FILES)
      define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
    }
  }
  set_mode func
}

# Propagate the clocks of every mode
proc propagate_clocks {} {
  foreach mode [concat [test_modes] func] {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}

# Report a stage's timing and area
# The figures are those of the functional mode, and the worst slacks of the other scenes follow on one line.
proc report_stage {stage} {
  set dir $::report_dir
  report_checks -path_delay max -scenes slow -group_path_count 40 -format end > $dir/${stage}_setup_end.rpt
  report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap input_pins fanout} > $dir/${stage}_setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 40 -format end > $dir/${stage}_hold_end.rpt
  report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap input_pins fanout} > $dir/${stage}_hold.rpt
  set test_scenes [concat {*}[lmap mode [test_modes] {list ${mode}_slow ${mode}_fast}]]
  report_checks -path_delay min_max -scenes $test_scenes -group_path_count 5 -format end > $dir/${stage}_test_modes.rpt
  report_clock_skew > $dir/${stage}_skew.rpt
  report_cell_usage > $dir/${stage}_cells.rpt
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
  set hold_slow [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]
  set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene fast] min]]
  set cells [llength [[ord::get_db_block] getInsts]]
  with_output_to_variable text {report_design_area}
  set area [lindex $text 2]
  puts [format "%s: setup slow WNS %.1f ps TNS %.1f ps, hold fast WNS %.1f ps TNS %.1f ps, hold slow WNS %.1f ps, %d instances, area %s um2" \
    $stage $setup $tns $hold $hold_tns $hold_slow $cells $area]
  set others {}
  foreach scene $test_scenes {
    set found [sta::find_scene $scene]
    lappend others [format "%s setup %.1f hold %.1f" $scene \
      [sta::time_sta_ui [sta::worst_slack_scene $found max]] [sta::time_sta_ui [sta::worst_slack_scene $found min]]]
  }
  puts "$stage: [join $others {, }] ps"
  return $setup
}
