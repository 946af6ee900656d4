# Azurite-AME clock tree and timing repair

set_thread_count $::env(NUM_CORES)
set report_dir $::env(CTS_DIR)

# Read the placed design in every mode at the slow and fast corners
source flow/scenes.tcl
read_db $::env(PLACE_DB)
read_modes
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# Price clock wires as M5
# The platform's clock estimate is 51 ohm/um, where the trunks run on M5 at 19.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the registers' clock pins on a net
proc register_clock_pins {net} {
  set found 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" && ![[[$iterm getInst] getMaster] isBlock]} {
      incr found
    }
  }
  return $found
}

# Collect the ungated leaf nets of a clock tree
# The walk follows buffers and inverters from the root net and stops at clock gates and registers.
proc leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[register_clock_pins $net] > 0} {
      lappend leaves $net
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} continue
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $leaves
}

# Find the driver of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Buffer the ports
# Sign-off wants a buffer between each switching port and the logic, and the placement repairs left none.
buffer_ports
detailed_placement

# Take the SRAM clock pins off the clock
# The tree builder would put the macros on a tree of their own, clocked far earlier than their registers.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  lappend sram_clocks [list $inst [$net getName]]
  $iterm disconnect
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off their clock"

# Build the trees
clock_tree_synthesis -max_skew $::env(CTS_MAX_SKEW) -apply_ndr none
report_cts > $report_dir/cts.rpt

# Buffer clocks that got no tree
foreach clock {clk ring_clk} {
  set net [[$block findBTerm $clock] getNet]
  if {[register_clock_pins $net] > 0} {
    insert_buffer -net [$net getName] -buffer_cell $::env(CTS_ROOT_BUFFER) -buffer_name ${clock}_root
    puts "cts: $clock got no tree, buffered at its port"
  }
}

# Hang each SRAM on its own copy of an early leaf buffer near it
# The copy shares the leaf's input net, so the macro sits on the leaf level of the register tree. Of the leaves
# near the macro, the one fed earliest is taken, because the macro's inputs need 50 ps of hold.
estimate_parasitics -placement
set radius [expr {$::env(CTS_SRAM_LEAF_RADIUS) * $dbu}]
set added 0
foreach entry $sram_clocks {
  lassign $entry inst net_name
  set root [$block findNet $net_name]
  set pin [[$inst findITerm clk] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  set best_distance 1e18
  set best_arrival 1e18
  foreach leaf [leaf_nets $root] {
    set driver [net_driver $leaf]
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] found x y
    if {!$found} continue
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set arrival 1e18
    if {$distance <= $radius} {
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} {
          set arrival [get_property [get_pins [[$driver getInst] getName]/[[$iterm getMTerm] getName]] arrival_max]
        }
      }
    }
    if {$arrival < $best_arrival || ($arrival == $best_arrival && $distance < $best_distance)} {
      set best_arrival $arrival
      set best_distance $distance
      set best $driver
    }
  }
  if {$best eq ""} {
    error "cts: no leaf net found for [$inst getName]"
  }
  set leaf_inst [$best getInst]
  set input_net ""
  foreach iterm [$leaf_inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input_net [[$iterm getNet] getName]
    }
  }
  set master [[$leaf_inst getMaster] getName]
  if {[string match BUF* $master]} {
    set master $::env(CTS_SRAM_BUFFER)
  }
  set buffer_inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] sram_clock_buffer_$added]
  set buffer_net [odb::dbNet_create $block sram_clock_net_$added]
  $buffer_net setSigType CLOCK
  foreach iterm [$buffer_inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect [$block findNet $input_net]
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $buffer_net
    }
  }
  [$inst findITerm clk] connect $buffer_net
  set box [$inst getBBox]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - 2 * $dbu}]
  } else {
    set x [expr {[$box xMax] + $dbu}]
  }
  $buffer_inst setLocation $x $pin_y
  $buffer_inst setPlacementStatus PLACED
  puts [format "cts: %s on %s beside leaf %s (%s), %.1f um away" [$inst getName] $master [$leaf_inst getName] \
    [[$leaf_inst getMaster] getName] [expr {$best_distance / double($dbu)}]]
  incr added
}
detailed_placement
estimate_parasitics -placement

# Delay the ring tree to the core tree's latency
# Shift mode times the ring crossing as synchronous, so a shorter ring tree would cost hold buffers on every
# crossing path. Buffers at the ring clock's port bring its mean arrival within a few ps of the core clock's.
set ::clock_tree_built 1
set core_mean [mean_clock_arrival clk slow]
set ring_net [[$block findBTerm ring_clk] getNet]
for {set count 0} {$count < $::env(CTS_RING_MAX_BUFFERS)} {incr count} {
  set ring_mean [mean_clock_arrival ring_clk slow]
  if {$ring_mean > $core_mean - $::env(CTS_RING_LAG)} break
  insert_buffer -net [$ring_net getName] -buffer_cell $::env(CTS_RING_BUFFER) -buffer_name ring_clock_delay
  estimate_parasitics -placement
}
puts [format "cts: ring clock delayed by %d buffers, mean arrival %.1f ps against %.1f ps (slow), %.1f ps against %.1f ps (fast)" \
  $count [mean_clock_arrival ring_clk slow] $core_mean [mean_clock_arrival ring_clk fast] [mean_clock_arrival clk fast]]
detailed_placement
estimate_parasitics -placement

# Read the constraints again behind the tree
# Port budgets then count from the registers' mean clock arrival.
read_modes
propagate_clocks
estimate_parasitics -placement
report_clock_latency -clock clk > $report_dir/latency.rpt
report_stage cts_built

# Repair setup and hold in every mode at both corners
repair_timing -setup_margin $::env(CTS_SETUP_MARGIN) -hold_margin $::env(CTS_HOLD_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage cts_repaired

# Report the SRAM port paths
set macros [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
report_checks -path_delay min -scenes fast -to $macro_inputs -group_path_count 20 -format end > $report_dir/sram_inputs_hold.rpt
report_checks -path_delay max -scenes slow -to $macro_inputs -group_path_count 20 -format end > $report_dir/sram_inputs_setup.rpt
report_checks -path_delay max -scenes slow -through [get_pins -of_objects $macros -filter "direction == output"] \
  -group_path_count 20 -format end > $report_dir/sram_outputs_setup.rpt

# Write the clocked design
write_db $::env(CTS_DB)
write_sdc [file rootname $::env(CTS_DB)].sdc
