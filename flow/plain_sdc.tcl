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

# Find the register clock pins that a clock port reaches through buffers and inverters alone
# The tree builder may drive a branch with an inverter pair. A register behind an odd count is skipped where
# its arrival is read, since it takes no rising edge.
proc ungated_clock_pins {port} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $port] getNet]]
  set pins {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins "[string map {\\ {}} [$inst getName]]/CLK"
      }
    }
  }
  return $pins
}

# Read a pin's clock and its rising arrival at each corner, the midpoint of early and late
proc clock_arrivals {pin} {
  set arrivals {}
  foreach corner {slow fast} {
    with_output_to_variable report {report_arrival -scene $corner -digits 3 [get_pins $pin]}
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $report -> clock early late]} {
      return {}
    }
    lappend arrivals [expr {($early + $late) / 2}]
  }
  return [list $clock {*}$arrivals]
}

# Move port delays off a register behind a clock gate
# In shift the gates' test enable is held at 1, and OpenSTA then passes no clock edge through a gate, so a port
# delay against a gated register is dropped there and the port goes untimed. The delay is moved to the ungated
# register whose arrival at both corners is nearest, which leaves every port delay within a picosecond or so.
set text [join $lines \n]
foreach pin [lsort -unique [regexp -all -inline -- {reference_pin \[get_pins \{[^\}]*\}\]} $text]] {
  regexp {\{([^\}]*)\}} $pin -> pin
  set target [clock_arrivals $pin]
  if {![llength $target]} {
    error "plain_sdc: no rising clock arrival at $pin"
  }
  set port [lindex $target 0]
  set ungated [ungated_clock_pins $port]
  if {$pin in $ungated} continue
  if {![llength $ungated]} {
    error "plain_sdc: $pin is behind a clock gate and no ungated register of $port can take its port delays"
  }
  set best ""
  set best_gap ""
  set step [expr {max(1, [llength $ungated] / 400)}]
  for {set index 0} {$index < [llength $ungated]} {incr index $step} {
    set candidate [lindex $ungated $index]
    set arrivals [clock_arrivals $candidate]
    if {[lindex $arrivals 0] ne $port} continue
    set gap [expr {max(abs([lindex $arrivals 1] - [lindex $target 1]), abs([lindex $arrivals 2] - [lindex $target 2]))}]
    if {$best eq "" || $gap < $best_gap} {
      set best $candidate
      set best_gap $gap
    }
  }
  puts [format "plain_sdc: %s reference %s is behind a clock gate, port delays moved to %s (%d ungated registers of %s, arrivals %.1f ps apart)" \
    $mode $pin $best [llength $ungated] $port $best_gap]
  set lines [lmap line $lines {string map [list "\{$pin\}" "\{$best\}"] $line}]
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
