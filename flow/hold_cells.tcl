# Azurite-AME hold cells by class

set_thread_count $::env(NUM_CORES)
set cell_pattern {^(hold[0-9]+|eco_hold[0-9]*)$}

# List the hold cells of a stage database
# A stage database needs no timing, so this session writes the names and ends.
if {[info exists ::env(HOLD_STAGE_DB)]} {
  read_db $::env(HOLD_STAGE_DB)
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $cell_pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  set channel [open $::env(HOLD_STAGE_LIST) w]
  foreach name [lsort -dictionary $names] {
    puts $channel $name
  }
  puts $channel "end [llength $names]"
  close $channel
  puts "hold_cells: [llength $names] hold cells in $::env(HOLD_STAGE_DB)"
  exit
}

# Read the final design in every mode at the slow and fast corners
source flow/scenes.tcl
read_db $::env(HOLD_CELLS_DB)
set ::clock_tree_built 1
read_modes

# Add scan capture
# The hold repairs of releases 1.0 to 2.0 do not see capture, so its scenes are added here unless the flow's modes
# already hold them.
if {[lsearch [lmap scene [sta::scenes] {$scene name}] capture_slow] < 0} {
  set_mode capture
  read_sdc constraints/capture.sdc
  define_scene capture_slow -mode capture -liberty $::env(LIB_FILES)
  define_scene capture_fast -mode capture -liberty $::env(FAST_LIB_FILES)
  set_propagated_clock [all_clocks]
  set_mode func
}
propagate_clocks
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
read_spef $::env(HOLD_CELLS_SPEF)
set scenes {slow fast mbist_slow mbist_fast shift_slow shift_fast capture_slow capture_fast}

# Collect the hold cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells {}
foreach inst [$block getInsts] {
  if {[regexp $cell_pattern [$inst getName]]} {
    lappend cells $inst
  }
}
puts "hold_cells: [llength $cells] hold cells in $::env(HOLD_CELLS_DB)"

# Count the macro inputs
set macro_inputs 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      incr macro_inputs
    }
  }
}

# Find the input pins and ports that a cell reaches through buffers and inverters
proc reached_loads {inst} {
  set found {}
  set seen [dict create $inst 1]
  set queue [list $inst]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach out [$current getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
      set net [$out getNet]
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          dict set found port:[$bterm getName] [list port [$bterm getName]]
        }
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set next [$load getInst]
        if {[regexp {^(BUF|INV|HB|CKINV)} [[$next getMaster] getName]]} {
          if {![dict exists $seen $next]} {
            dict set seen $next 1
            lappend queue $next
          }
        } else {
          dict set found pin:[$load getName] [list pin $load]
        }
      }
    }
  }
  return [dict values $found]
}

# Describe a reached load as an endpoint kind
# A load on a logic gate is not an endpoint, so it stands for the endpoint of its worst hold path.
proc endpoint_kind {master} {
  if {[$master isBlock]} {
    return macro
  }
  set name [$master getName]
  if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $name]} {
    return register
  }
  if {[regexp {^ICG} $name]} {
    return clock_gate
  }
  return logic
}

set endpoints [dict create]
set through [dict create]
set cell_loads [dict create]
foreach inst $cells {
  set keys {}
  foreach load [reached_loads $inst] {
    lassign $load type object
    if {$type eq "port"} {
      set port [get_ports $object]
      set key [get_full_name $port]
      dict set endpoints $key [list port $key - - $port]
      lappend keys $key
      continue
    }
    set master [[$object getInst] getMaster]
    set pin [sta::db_to_sta_pin $object]
    set key [get_full_name $pin]
    set kind [endpoint_kind $master]
    if {$kind eq "logic"} {
      dict set through $key $pin
      lappend keys through:$key
      continue
    }
    dict set endpoints $key [list $kind [[$object getInst] getName] [[$object getMTerm] getName] [$master getName] $pin]
    lappend keys $key
  }
  dict set cell_loads [$inst getName] $keys
}
puts "hold_cells: [dict size $endpoints] endpoints reached directly, [dict size $through] logic inputs"

# Take the path of least slack
proc least_slack {paths} {
  set least ""
  foreach path $paths {
    if {$least eq "" || [get_property $path slack] < [get_property $least slack]} {
      set least $path
    }
  }
  return $least
}

# Follow each logic input to the endpoint of its worst hold path
set via [dict create]
foreach key [dict keys $through] {
  set path [least_slack [find_timing_paths -path_delay min -through [dict get $through $key] -endpoint_path_count 1]]
  if {$path eq ""} {
    dict set via $key none
    continue
  }
  set pin [get_property $path endpoint]
  set end [get_full_name $pin]
  dict set via $key $end
  if {[dict exists $endpoints $end]} continue
  set term [sta::sta_to_db_pin $pin]
  if {$term eq "NULL" || $term eq ""} {
    dict set endpoints $end [list port $end - - $pin]
  } else {
    set master [[$term getInst] getMaster]
    dict set endpoints $end [list [endpoint_kind $master] [[$term getInst] getName] [[$term getMTerm] getName] \
      [$master getName] $pin]
  }
}
puts "hold_cells: [dict size $endpoints] endpoints after following the logic inputs"

# Find each endpoint's least hold slack in every scene
# The least of them gives the scene that binds the endpoint on the final layout, which need not be one that the
# repair saw.
set pins [lmap record [dict values $endpoints] {lindex $record 4}]
set slacks [dict create]
set starts [dict create]
foreach scene $scenes {
  set paths [find_timing_paths -path_delay min -to $pins -scenes $scene -group_path_count [llength $pins] \
    -endpoint_path_count 1]
  foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {[dict exists $slacks $end $scene] && $slack >= [dict get $slacks $end $scene]} continue
    dict set slacks $end $scene $slack
    if {![dict exists $starts $end] || $slack < [lindex [dict get $starts $end] 0]} {
      dict set starts $end [list $slack [get_full_name [get_property $path startpoint]]]
    }
  }
  puts "hold_cells: $scene times [llength $paths] hold paths to the endpoints"
}

# Walk back from a scan input through buffers and hold cells to the pin that launches its hop
proc launch_of {term} {
  set cells 0
  while {1} {
    set net [$term getNet]
    if {$net eq "NULL"} {
      return [list none - $cells]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      set ports [lmap bterm [$net getBTerms] {$bterm getName}]
      return [list port [lindex [concat $ports none] 0] $cells]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      return [list $inst [[$driver getMTerm] getName] $cells]
    }
    if {[regexp $::cell_pattern [$inst getName]]} {
      incr cells
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set term $input
      }
    }
  }
}

# Find an instance's clock pin
proc clock_term {inst} {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] eq "CLOCK" && [$term getNet] ne "NULL"} {
      return $term
    }
  }
  return NULL
}

# Name the driver of an instance's clock net, which is its leaf
proc clock_leaf {inst} {
  set term [clock_term $inst]
  if {$term eq "NULL"} {
    return none
  }
  foreach other [[$term getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [[$other getInst] getName]
    }
  }
  return none
}

# Find the center of an instance
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Describe every scan hop
set hops [dict create]
set hop_clocks [dict create]
set scan_pins {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set term [$inst findITerm SI]
  if {$term eq "NULL"} continue
  set pin [sta::db_to_sta_pin $term]
  lappend scan_pins $pin
  lassign [launch_of $term] launch launch_pin chain
  if {$launch in {none port}} {
    set launch_name $launch_pin
    set launch_pin $launch
    set launch_leaf none
    set length none
  } else {
    set launch_name [$launch getName]
    set launch_leaf [clock_leaf $launch]
    lassign [center $launch] x0 y0
    lassign [center $inst] x1 y1
    set length [format %.3f [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]]
    if {[clock_term $launch] ne "NULL" && [clock_term $inst] ne "NULL"} {
      dict set hop_clocks [get_full_name $pin] [list [sta::db_to_sta_pin [clock_term $launch]] \
        [sta::db_to_sta_pin [clock_term $inst]]]
    }
  }
  dict set hops [get_full_name $pin] [list [$inst getName] $launch_name $launch_pin [clock_leaf $inst] $launch_leaf \
    $length $chain]
}
puts "hold_cells: [dict size $hops] scan hops"

# Time every scan hop in the functional mode at the fast corner
# The launch arrival is the early one at the launch clock pin and the capture arrival the late one, as the hold check
# takes them. The common path credit is written apart, so that the skew that the check sees can be derived. The
# path's points start at the launch flop's output, so its clock pin is read with the fast scene as the command scene.
sta::set_cmd_scene [sta::find_scene fast]
set clock_times [dict create]
set paths [find_timing_paths -path_delay min -to $scan_pins -scenes fast -group_path_count [llength $scan_pins] \
  -endpoint_path_count 1]
foreach path $paths {
  set end [get_full_name [get_property $path endpoint]]
  set start_pin [get_property $path startpoint]
  set launch_arrival none
  set start [get_full_name $start_pin]
  if {![sta::Pin_is_top_level_port $start_pin]} {
    set instance [sta::Pin_instance $start_pin]
    set start [get_full_name $instance]
    foreach pin [get_pins -of_objects $instance] {
      if {[get_property $pin is_register_clock]} {
        set launch_arrival [format %.2f [get_property $pin arrival_min_rise]]
      }
    }
  }
  dict set clock_times $end [list $launch_arrival [format %.2f [sta::time_sta_ui [$path target_clk_delay]]] \
    [format %.2f [sta::time_sta_ui [$path check_crpr]]] [format %.2f [get_property $path slack]] $start]
}
puts "hold_cells: fast times [dict size $clock_times] of [dict size $hops] scan hops"

# Time the clock pins again without the early and late derates
# This nominal skew is how far the two leaves differ, apart from the variation that the derates add. A pin's early
# arrival is the least over every scene, so the derates go off in every mode. This comes last, because they stay off
# for the rest of the session.
foreach mode [lsort -unique [concat [test_modes] func capture]] {
  set_mode $mode
  set_timing_derate -early 1.0 -cell_delay
  set_timing_derate -late 1.0 -cell_delay
  set_timing_derate -early 1.0 -net_delay
  set_timing_derate -late 1.0 -net_delay
}
set_mode func
sta::set_cmd_scene [sta::find_scene fast]
set nominal [dict create]
dict for {key clocks} $hop_clocks {
  lassign $clocks launch_clock capture_clock
  dict set nominal $key [list [format %.2f [get_property $launch_clock arrival_min_rise]] \
    [format %.2f [get_property $capture_clock arrival_min_rise]]]
}
puts "hold_cells: [dict size $nominal] scan hops timed without derates"

# Write the endpoints and the cells
set channel [open $::env(HOLD_CELLS_LIST) w]
puts $channel "design\t[$block getName]"
puts $channel "macro_inputs\t$macro_inputs"
puts $channel "scenes\t[join $scenes \t]"
dict for {end record} $endpoints {
  lassign $record kind instance pin master
  set start none
  if {[dict exists $starts $end]} {
    set start [lindex [dict get $starts $end] 1]
  }
  set line [list endpoint $end $kind $instance $pin $master $start]
  foreach scene $scenes {
    if {[dict exists $slacks $end $scene]} {
      lappend line [format %.2f [dict get $slacks $end $scene]]
    } else {
      lappend line none
    }
  }
  puts $channel [join $line \t]
}
dict for {key end} $via {
  puts $channel "through\t$key\t$end"
}
dict for {key hop} $hops {
  set times {none none none none none}
  if {[dict exists $clock_times $key]} {
    set times [dict get $clock_times $key]
  }
  if {[dict exists $nominal $key]} {
    lappend times {*}[dict get $nominal $key]
  } else {
    lappend times none none
  }
  puts $channel [join [concat hop $key $hop $times] \t]
}
foreach inst $cells {
  lassign [$inst getLocation] x y
  set line [list cell [$inst getName] [[$inst getMaster] getName] [format %.3f [expr {double($x) / $dbu}]] \
    [format %.3f [expr {double($y) / $dbu}]]]
  puts $channel [join [concat $line [dict get $cell_loads [$inst getName]]] \t]
}
puts $channel "end\t[llength $cells]\t[dict size $endpoints]\t[dict size $hops]"
close $channel
puts "hold_cells: wrote $::env(HOLD_CELLS_LIST), [llength $cells] cells, [dict size $endpoints] endpoints, [dict size $starts] timed"
