# SRAM clock report

set_thread_count $::env(NUM_CORES)

# Read the final design in every mode at the slow and fast corners
source flow/scenes.tcl
read_db $::env(SRAM_CLOCK_DB)
set ::clock_tree_built 1
read_modes
propagate_clocks
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(SRAM_CLOCK_SPEF)

# Find the worst slack of the paths to or through some pins in one scene
proc worst {delay scene kind pins} {
  set paths [find_timing_paths -path_delay $delay -scenes $scene -$kind $pins -group_path_count 1]
  if {![llength $paths]} {
    error "sram_clock: no $delay path in $scene $kind [llength $pins] pins"
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

# Report each macro's clock and the worst slack of its ports
set report [open $::env(SRAM_CLOCK_REPORT) w]
puts $report [format "%-64s %8s %8s %8s %8s %8s %8s" macro clock_ff in_hold_ff out_hold_ss out_hold_ff in_setup_ss \
  out_setup_ss]
set core_fast [mean_clock_arrival clk fast]
set core_slow [mean_clock_arrival clk slow]
set totals {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  set name [get_full_name $cell]
  set clock [get_pins $name/clk]
  set inputs [get_pins $name/* -filter "direction == input && lib_pin_name != clk"]
  set outputs [get_pins $name/* -filter "direction == output"]
  set fast [get_property $clock arrival_min]
  set row [list [worst min fast to $inputs] [worst min slow through $outputs] [worst min fast through $outputs] \
    [worst max slow to $inputs] [worst max slow through $outputs]]
  puts $report [format "%-64s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $name $fast {*}$row]
  lappend totals $row
}
close $report
foreach index {0 1 2 3 4} label {in_hold_ff out_hold_ss out_hold_ff in_setup_ss out_setup_ss} {
  set values [lmap row $totals {lindex $row $index}]
  puts [format "sram_clock: worst %s %.1f ps over %d macros" $label [tcl::mathfunc::min {*}$values] [llength $totals]]
}
puts [format "sram_clock: registers' mean clock arrival %.1f ps at FF and %.1f ps at SS, report %s" $core_fast $core_slow \
  $::env(SRAM_CLOCK_REPORT)]
