# Plain constraints check

set mode $::env(CHECK_SDC_MODE)
set corner $::env(CHECK_SDC_CORNER)
set sdc_file $::env(CHECK_SDC_FILE)
set tolerance $::env(CHECK_SDC_TOLERANCE)
set faults 0
puts "check_sdc: $mode mode at $corner, $sdc_file"

# Scan the file for anything beyond plain constraint commands
# Names stay literal inside braces, and synthesis puts dollar signs into register names, so braced text is left out
# of the scan.
set plain_commands {
  current_design create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_propagated_clock
  set_clock_groups set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
  set_load set_driving_cell set_input_transition set_case_analysis set_timing_derate set_units set_max_transition
  set_max_capacitance set_max_fanout set_disable_timing
}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins list all_inputs all_outputs all_clocks}
if {[catch {open $sdc_file} handle]} {
  puts "check_sdc: FAIL, $sdc_file can't be opened"
  exit 1
}
set lines [split [read $handle] \n]
close $handle

# Join continued lines into commands
set statements {}
set command ""
set number 0
foreach line $lines {
  incr number
  if {$command eq ""} {
    set first $number
  }
  append command " " [string trim $line]
  if {[string index $command end] eq "\\"} {
    set command [string range $command 0 end-1]
    continue
  }
  lappend statements $first [string trim $command]
  set command ""
}

# Check each command and its nested queries
set scanned 0
foreach {number line} $statements {
  if {$line eq "" || [string match #* $line]} continue
  incr scanned
  regsub -all {\{[^\{\}]*\}} $line {{}} bare
  set word [lindex [split $bare] 0]
  set found {}
  if {$word ni $plain_commands} {
    lappend found "command $word"
  }
  if {[string first "\$" $bare] >= 0} {
    lappend found "variable"
  }
  foreach {match query} [regexp -all -inline {\[\s*([^\s\]]+)} $bare] {
    if {$query ni $queries} {
      lappend found "nested command $query"
    }
  }
  if {[llength $found]} {
    incr faults
    if {$faults <= 10} {
      puts "check_sdc: FAIL, line $number has [join $found {, }]: [string range $line 0 99]"
    }
  }
}
puts "check_sdc: $scanned commands scanned, $faults not plain"

# Read the netlist and one corner's libraries alone
# Each corner gets a session of its own, as in sign-off, so that the driving cell is taken from that corner's library.
foreach lib $::env(CHECK_SDC_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_SDC_NETLIST)
link_design $::env(DESIGN_NAME)

# Read the constraints in this fresh session
# Every warning while reading, such as a name that matches nothing, counts as a fault.
sta::redirect_string_begin
set failed [catch {read_sdc $sdc_file} message]
set warnings [sta::redirect_string_end]
foreach line [split [string trim $warnings] \n] {
  if {$line ne ""} {
    puts "check_sdc: FAIL, $line"
    incr faults
  }
}
if {$failed} {
  puts "check_sdc: FAIL, $sdc_file can't be read: [lindex [split $message \n] 0]"
  exit 1
}
if {[llength [all_clocks]] == 0} {
  puts "check_sdc: FAIL, $sdc_file creates no clock"
  exit 1
}
set_propagated_clock [all_clocks]

# Read the parasitics
# They are read after the constraints, so the output loads are in place when the nets are first timed.
read_spef $::env(CHECK_SDC_SPEF)

# Read sign-off's figures for the mode
set report_file $::env(CHECK_SDC_REPORT)
if {[catch {open $report_file} handle]} {
  puts "check_sdc: FAIL, sign-off's report $report_file can't be opened"
  exit 1
}
set report [read $handle]
close $handle

# Compare the worst slacks
# Sign-off times the clock gates without the conditions on their clock arcs. In shift, with scan_en holding the
# gates' test enable high, the kit's conditional arcs put hold at SS 3.4 ps above sign-off's, within the tolerance.
set label [dict get {slow SS fast FF} $corner]
puts "check_sdc: mode   corner check  plain SDC  sign-off  difference (ps)"
foreach {check side} {setup max hold min} {
  set key ${check}_slack_${mode}_${label}_ns
  if {![regexp "\"$key\": (\[-0-9.eE+\]+)" $report -> figure]} {
    puts "check_sdc: FAIL, sign-off's report has no $key"
    incr faults
    continue
  }
  set signoff [expr {$figure * 1000.0}]
  set plain [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set difference [expr {$plain - $signoff}]
  set verdict ""
  if {abs($difference) > $tolerance} {
    set verdict "  FAIL, more than $tolerance ps apart"
    incr faults
  }
  puts [format "check_sdc: %-6s %-6s %-6s %9.1f %9.1f %9.1f%s" $mode $label $check $plain $signoff $difference $verdict]
}

if {$faults} {
  puts "check_sdc: FAIL, $mode mode at $corner, $faults faults"
  exit 1
}
puts "check_sdc: $mode mode at $corner passed"
