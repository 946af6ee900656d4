# SRAM port slack

set_thread_count $::env(SRAM_THREADS)
set limit $::env(SRAM_SLACK_LIMIT)
set report_dir $::env(SRAM_REPORT_DIR)
file mkdir $report_dir

# Read the layout at the slow corner in mode func
source flow/libraries.tcl
read_db $::env(SRAM_DB)
read_sdc constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SRAM_SPEF)] && $::env(SRAM_SPEF) ne ""} {
  read_spef $::env(SRAM_SPEF)
  set parasitics "extracted parasitics from $::env(SRAM_SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate of the wires"
}
# Propagate the clocks once a tree is built
set clocks ideal
if {[info exists ::env(SRAM_CLOCKS)] && $::env(SRAM_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
  set clocks propagated
}
puts "sram_port_slack: $::env(SRAM_DB), mode func, slow corner, $parasitics, $clocks clocks"

# Collect the macros' data and control pins
set macros [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set inputs {}
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] ne "clk"} {
    lappend inputs $pin
  }
}
set outputs [get_pins -of_objects $macros -filter "direction == output"]
puts "sram_port_slack: [llength $macros] macros, [llength $inputs] input pins, [llength $outputs] output pins"

# Rank every pin by its worst setup slack
# An input pin's slack is that of the paths ending on it, an output pin's that of the paths through it to the capture registers.
set rows {}
set untimed {}
foreach {kind pins} [list input $inputs output $outputs] {
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      lappend untimed [get_full_name $pin]
    } else {
      lappend rows [list $slack $kind $pin]
    }
  }
}
set rows [lsort -real -index 0 $rows]

# Write every pin's slack
set report [open $report_dir/sram_port_slack.rpt w]
puts $report "slack_ps direction pin"
foreach row $rows {
  lassign $row slack kind pin
  puts $report [format "%9.1f %-6s %s" $slack $kind [get_full_name $pin]]
}
foreach name $untimed {
  puts $report "  untimed input  $name"
}
close $report

# Show the ten worst paths
puts "sram_port_slack: worst ten paths, an estimate on the abstract fakeram models"
foreach row [lrange $rows 0 9] {
  lassign $row slack kind pin
  if {$kind eq "input"} {
    set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
  } else {
    set path [lindex [find_timing_paths -through $pin -path_delay max] 0]
  }
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  puts [format "sram_port_slack: %8.1f ps  %s -> %s" $slack $from $to]
}

# Judge the worst pin
set failures 0
if {[llength $macros] != 20} {
  puts "sram_port_slack: FAIL, [llength $macros] macros found, expected 20"
  incr failures
}
if {[llength $untimed] > 0} {
  puts "sram_port_slack: FAIL, [llength $untimed] macro pins have no timed path, first [lindex $untimed 0]"
  incr failures
}
if {[llength $rows] == 0} {
  puts "sram_port_slack: FAIL, no timed macro pin"
  exit 1
}
set worst [lindex $rows 0 0]
set input_worst [lindex [lsearch -inline -index 1 $rows input] 0]
set output_worst [lindex [lsearch -inline -index 1 $rows output] 0]
puts [format "sram_port_slack: worst %.1f ps (into the macros %.1f ps, out of them %.1f ps), limit %s ps, estimate" \
  $worst $input_worst $output_worst $limit]
if {$worst < $limit} {
  puts "sram_port_slack: FAIL, [llength [lmap row $rows {if {[lindex $row 0] < $limit} {set row} else continue}]] pins below $limit ps"
  incr failures
}
if {$failures > 0} {
  exit 1
}
puts "sram_port_slack: PASS, [llength $rows] macro pins at or above $limit ps"
