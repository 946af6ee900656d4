# Plain constraints of one mode

set_thread_count $::env(VIEWS_THREADS)
set mode $::env(PLAIN_SDC_MODE)
set out_file $::env(PLAIN_SDC)

# Read the final layout at both corners
# The port delays count from one register's clock pin, which is chosen nearest the mean clock arrival at the slow
# and the fast corner together, so one file serves both.
define_corners slow fast
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(FINAL_DB)
read_spef $::env(VIEWS_SPEF)

# Read the mode's constraints on the built tree
# The parasitics are read first, because the port delays are placed by the clock arrivals at the registers.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Write what the timer holds
set written_file $out_file.written
write_sdc -digits 4 $written_file
set handle [open $written_file]
set written [split [read $handle] \n]
close $handle
file delete $written_file

# Drop the writer's header, the library name from each driving cell and every repeated derate
# The header names the tool and its libraries. The writer names the slow library in set_driving_cell, and writes
# each derate once for each corner.
set lines {}
set seen [dict create]
set header 1
foreach line $written {
  if {$header && [regexp {^\s*(#.*)?$} $line]} continue
  set header 0
  regsub {^set_driving_cell -library \S+ } $line {set_driving_cell } line
  if {[string match set_timing_derate* $line]} {
    if {[dict exists $seen $line]} continue
    dict set seen $line 1
  }
  lappend lines $line
}

# Add a title and the units
set handle [open $out_file w]
puts $handle "# Azurite-AME $mode mode, plain constraints"
puts $handle "# Written from the final layout and parasitics, with the port delays resolved on the built clock tree."
puts $handle "set_units -time ps -capacitance fF"
puts $handle [join $lines \n]
close $handle

# Report each clock's mean arrival and the arrival at its reference pin
# The arrival of a pin at a corner is the midpoint of its early and late arrival, as the mean is.
set text [join $lines \n]
set references [dict create]
foreach {match pin} [regexp -all -inline {reference_pin \[get_pins \{([^\}]*)\}\]} $text] {
  dict incr references $pin
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts [format "plain_sdc: %s clock %s, period %.1f ps, mean arrival %.1f ps slow, %.1f ps fast" $mode $name \
    [get_property $clock period] [mean_clock_arrival $name slow] [mean_clock_arrival $name fast]]
}
dict for {pin count} $references {
  set arrivals {}
  foreach corner {slow fast} {
    with_output_to_variable report {report_arrival -scene $corner -digits 3 [get_pins $pin]}
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $report -> clock early late]} {
      error "plain_sdc: no rising clock arrival at $pin"
    }
    lappend arrivals [expr {($early + $late) / 2}]
  }
  puts [format "plain_sdc: %s %d port delays against %s (%s), arrival %.1f ps slow, %.1f ps fast" \
    $mode $count $pin $clock {*}$arrivals]
}
puts [format "plain_sdc: %s written to %s, %d lines" $mode $out_file [expr {[llength $lines] + 3}]]
