# Azurite-AME exception coverage

set_thread_count $::env(NUM_CORES)
set report_file $::env(EXCEPTION_REPORT)
set report [open $report_file w]

# Name the kind of an endpoint pin
# An asynchronous reset or set pin is a recovery check, the rest are data or clock-gate enables.
proc endpoint_kind {pin} {
  set name [get_full_name $pin]
  set port [lindex [split $name /] end]
  if {$port in {RESETN SETN RN SN}} {
    return reset
  }
  return data
}

# Count the endpoints of the paths that one exception covers
# Each endpoint is counted once, by its worst path at the corner.
proc count_endpoints {mode label corner args} {
  global report
  set paths [find_timing_paths -path_delay max -corner $corner -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint {*}$args]
  set ends [dict create]
  set worst ""
  foreach path $paths {
    set pin [$path pin]
    dict set ends [get_full_name $pin] [endpoint_kind $pin]
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set kinds [dict create data 0 reset 0]
  dict for {name kind} $ends {
    dict incr kinds $kind
  }
  set count [dict size $ends]
  set text [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
  set line [format "exceptions: %s %s %d endpoints (%d data, %d reset), worst setup %s ps at %s" $mode $label $count \
    [dict get $kinds data] [dict get $kinds reset] $text $corner]
  puts $line
  puts $report $line
  foreach name [lsort [dict keys $ends]] {
    puts $report "  $name [dict get $ends $name]"
  }
  return $count
}

# Read the final design at the slow corner
# Each mode is read in a session of its own, because a second read_sdc would keep the first one's exceptions.
define_corners slow
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
}
read_db $::env(EXCEPTION_DB)
read_spef $::env(EXCEPTION_SPEF)

# Count the mode's exceptions on the built tree
set mode $::env(EXCEPTION_MODE)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
set total 0
if {$mode ne "shift"} {
  incr total [count_endpoints $mode clk_to_ring_clk slow -from [get_clocks clk] -to [get_clocks ring_clk]]
  incr total [count_endpoints $mode ring_clk_to_clk slow -from [get_clocks ring_clk] -to [get_clocks clk]]
}
incr total [count_endpoints $mode rst_n slow -from [get_ports rst_n]]
incr total [count_endpoints $mode ring_rst_n slow -from [get_ports ring_rst_n]]
set line "exceptions: $mode $total endpoints under a bound in all"
puts $line
puts $report $line
close $report
