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

# Find the input net of a buffer
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Read the fast corner's clock arrival at a cell's input or output
proc fast_arrival {inst {direction input}} {
  foreach iterm [$inst getITerms] {
    if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
      return [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_min]
    }
  }
}

# Connect a new cell's input and output
proc connect_buffer {inst input output} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
}

# Clock an SRAM from an earlier level of its leaf's tree
# A buffer beside the macro is fed by a copy of an ancestor of the leaf, placed on that ancestor so that the tree's
# net gains one short stub and no long wire. The copy climbs a level at a time until the macro's clock leads the
# leaf's output by the offset at FF, or the tree's root buffer is reached.
proc hang_macro_early {macro leaf index pin_x pin_y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::env(CTS_SRAM_BUFFER)]
  set offset $::env(CTS_SRAM_CLOCK_OFFSET)
  set reference [fast_arrival $leaf output]

  # Place the macro's own buffer beside its clock pin
  set near [odb::dbInst_create $block $master sram_clock_buffer_$index]
  set near_net [odb::dbNet_create $block sram_clock_net_$index]
  $near_net setSigType CLOCK
  set trunk_net [odb::dbNet_create $block sram_clock_trunk_$index]
  $trunk_net setSigType CLOCK
  connect_buffer $near $trunk_net $near_net
  [$macro findITerm clk] connect $near_net
  set box [$macro getBBox]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - 2 * $dbu}]
  } else {
    set x [expr {[$box xMax] + $dbu}]
  }
  $near setLocation $x $pin_y
  $near setPlacementStatus PLACED

  # Climb to the first ancestor early enough for the branch's own two buffers, then on until the offset is met
  set far [odb::dbInst_create $block $master sram_clock_source_$index]
  $far setPlacementStatus PLACED
  set ancestor $leaf
  set source ""
  set level 0
  set lead 0
  while 1 {
    set parent [net_driver [input_net $ancestor]]
    if {$parent eq "" || ![regexp {^BUF} [[[$parent getInst] getMaster] getName]]} {
      break
    }
    set ancestor [$parent getInst]
    incr level
    if {[fast_arrival $ancestor] > $reference - $offset - $::env(CTS_SRAM_BRANCH_DELAY)} {
      continue
    }
    foreach iterm [$far getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
    }
    connect_buffer $far [input_net $ancestor] $trunk_net
    lassign [$ancestor getLocation] x y
    $far setLocation $x $y
    set source $ancestor
    estimate_parasitics -placement
    set lead [expr {$reference - [get_property [get_pins [$macro getName]/clk] arrival_min]}]
    if {$lead >= $offset} {
      break
    }
  }
  if {$source eq ""} {
    error "cts: no ancestor of [$leaf getName] is early enough to clock [$macro getName]"
  }
  puts [format "cts: %s clocked from %s, %d levels above leaf %s, %.1f ps ahead of the leaf at FF" [$macro getName] \
    [$source getName] $level [$leaf getName] $lead]
}

# Find the scan load of a net, behind any buffers and inverters
# Placement's repairs can move a scan input behind an inverter or a buffer of the flop's own output.
proc scan_load {net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {([string match SDFH* $master] && $pin eq "SI") || ([string match scan_lockup_* [$inst getName]] && $pin eq "D") \
          || [string match scan_out_buffer_* [$inst getName]]} {
        return $iterm
      }
      if {[regexp {^(BUF|HB|INV)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return ""
}

# Remove a buffer or inverter left without loads, and those behind it
proc remove_dead_buffer {net} {
  if {[llength [$net getBTerms]] > 0} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set driver [net_driver $net]
  if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} return
  set inst [$driver getInst]
  set input [input_net $inst]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  if {$input ne "" && $input ne "NULL"} {
    remove_dead_buffer $input
  }
}

# Trace a chain from its scan input port to its output buffer
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set elements {}
  while 1 {
    set load [scan_load $net]
    if {$load eq ""} {
      error "cts: chain $chain breaks after [llength $elements] elements"
    }
    set inst [$load getInst]
    if {[string match scan_out_buffer_* [$inst getName]]} {
      return [list $elements $load]
    }
    lappend elements [list $inst $load]
    set out [[$inst findITerm [expr {[string match scan_lockup_* [$inst getName]] ? "Q" : "QN"}]] getNet]
    set net $out
  }
}

# Restitch the core part of every chain with the flops of each leaf side by side
proc order_chains_by_leaf {} {
  set block [ord::get_db_block]
  set chain_count [llength [get_ports scan_in*]]
  set before 0
  set after 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [trace_chain $chain] elements out_load

    # Keep the ring segment and its lockup latch at the head
    set start 0
    for {set index 0} {$index < [llength $elements]} {incr index} {
      if {[string match scan_lockup_* [[lindex $elements $index 0] getName]]} {
        set start [expr {$index + 1}]
      }
    }
    set head [expr {$start == 0 ? [[lindex $elements 0 1] getNet] : [[[lindex $elements [expr {$start - 1}] 0] findITerm Q] getNet]}]

    # Group synchronizer stages into units and note each unit's leaf and place
    set units {}
    set previous_group ""
    foreach entry [lrange $elements $start end] {
      set inst [lindex $entry 0]
      set group [$inst getName]
      regexp {^(.*)[./]stage\\?\[[0-9]+\\?\]} [$inst getName] -> group
      if {$group eq $previous_group} {
        lset units end 0 [concat [lindex $units end 0] [list $inst]]
        continue
      }
      set driver [net_driver [[$inst findITerm CLK] getNet]]
      set leaf [expr {$driver eq "" ? "port" : [[$driver getInst] getName]}]
      lappend units [list [list $inst] $leaf [lindex [$inst getLocation] 0]]
      set previous_group $group
    }

    # Count the hops that change leaf, then order leaf groups by their mean place from west to east
    set last ""
    foreach unit $units {
      if {$last ne "" && [lindex $unit 1] ne $last} {
        incr before
      }
      set last [lindex $unit 1]
    }
    set groups [dict create]
    foreach unit $units {
      dict lappend groups [lindex $unit 1] $unit
    }
    set keyed {}
    dict for {leaf members} $groups {
      set sum 0.0
      foreach unit $members {
        set sum [expr {$sum + [lindex $unit 2]}]
      }
      lappend keyed [list $leaf [expr {$sum / [llength $members]}]]
    }
    set order {}
    foreach entry [lsort -real -index 1 [lsort -index 0 $keyed]] {
      foreach unit [lsort -integer -index 2 [dict get $groups [lindex $entry 0]]] {
        lappend order {*}[lindex $unit 0]
      }
    }
    incr after [expr {[dict size $groups] - 1}]

    # Connect each flop's scan input to the flop before it
    set previous $head
    set dropped {}
    foreach inst $order {
      set si [$inst findITerm SI]
      set old [$si getNet]
      if {$old ne $previous} {
        $si disconnect
        $si connect $previous
        lappend dropped [$old getName]
      }
      set previous [[$inst findITerm QN] getNet]
    }
    set old [$out_load getNet]
    if {$old ne $previous} {
      $out_load disconnect
      $out_load connect $previous
      lappend dropped [$old getName]
    }
    foreach name $dropped {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        remove_dead_buffer $net
      }
    }
  }
  puts "cts: scan hops between leaves $before before and $after after ordering by leaf"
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

  if {$::env(CTS_SRAM_CLOCK_OFFSET) > 0} {
    hang_macro_early $inst $leaf_inst $added $pin_x $pin_y
    incr added
    continue
  }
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

# Order each chain's core flops leaf by leaf
# A hop between two leaves of the tree pays the 5% derate on both unshared branches, which costs 5 to 10 ps of hold
# at FF, so a hop at the ECO margin takes a delay cell. The chains keep their flops, the ring segment and lockup
# latch, and each synchronizer's stages in their order; only the core flops are reordered, leaf group by leaf group
# from west to east.
if {$::env(CTS_SCAN_ORDER) eq "leaf"} {
  order_chains_by_leaf
}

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
