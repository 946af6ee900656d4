# Azurite-AME functional ECO

set_thread_count $::env(NUM_CORES)
set report_dir $::env(FUNCTIONAL_ECO_LAYOUT_DIR)

# Read the final design of release 1.0 in every mode at the slow and fast corners
source flow/scenes.tcl
read_db $::env(FUNCTIONAL_ECO_START_DB)
set ::clock_tree_built 1
read_modes
propagate_clocks
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FUNCTIONAL_ECO_CONES)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(FUNCTIONAL_ECO_PREFIX)

# The database keeps the netlist's escaped brackets in instance names.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Turn a netlist name into a plain label for a new net or cell
proc label {name} {
  return [string map [list "\[" _ "\]" _ . _ "\$" _] $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "functional_eco: no instance $name in the start database"
  }
  return $inst
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Note every start cell's master, place and status
array set start_master {}
array set start_place {}
array set start_status {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set start_master($name) [[$inst getMaster] getName]
  set start_place($name) [concat [$inst getLocation] [$inst getOrient]]
  set start_status($name) [$inst getPlacementStatus]
}
set start_cells [array size start_master]

# Open the global routes for edits
global_route -start_incremental

# Map the cone inputs onto the start's nets
# A register or an instantiated cell gives its own pin's net. An input port gives the output of its port buffer,
# so that the port keeps one load.
set boundary_nets [dict create]
foreach entry $eco_boundary {
  lassign $entry net kind source pin
  switch $kind {
    register {
      set term [[find_inst $source] findITerm $pin]
      set target [$term getNet]
      if {$target eq "NULL"} {
        set target [odb::dbNet_create $block "${prefix}[label $source]_$pin"]
        $term connect $target
      }
    }
    port {
      set target [[$block findBTerm $source] getNet]
      set loads [lmap term [$target getITerms] {if {[$term isInputSignal]} {set term} else continue}]
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set buffer [[lindex $loads 0] getInst]
        foreach term [$buffer getITerms] {
          if {[$term isOutputSignal]} {
            set target [$term getNet]
          }
        }
      }
    }
    new {
      continue
    }
    default {
      error "functional_eco: boundary net $net of unknown kind $kind"
    }
  }
  dict set boundary_nets $net $target
}

# Make a net for every cone output and new register output
set new_nets [dict create]
proc eco_net {name} {
  global new_nets boundary_nets prefix block
  if {[dict exists $boundary_nets $name]} {
    return [dict get $boundary_nets $name]
  }
  if {![dict exists $new_nets $name]} {
    set net [odb::dbNet_create $block "${prefix}[label $name]"]
    if {$net eq "NULL"} {
      error "functional_eco: net ${prefix}$name can't be made"
    }
    dict set new_nets $name $net
  }
  return [dict get $new_nets $name]
}

# Add the cone cells
set added {}
foreach entry $eco_cells {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] "${prefix}[label $name]"]
  if {$inst eq "NULL"} {
    error "functional_eco: cell $name ($master) can't be made"
  }
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [eco_net $net]
  }
  lappend added $inst
}

# Add the new registers as scan flops
# SDFH has the same QN output as DFFHQN, as in the scan swap of the floorplan.
set new_flops {}
foreach entry $eco_registers {
  lassign $entry name master clock_kind clock_source pins
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
    error "functional_eco: register $name is a $master, which has no scan twin here"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] [db_name $name]]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [eco_net $net]
  }
  lappend added $inst
  lappend new_flops [list $inst $clock_kind $clock_source]
}

# Check that every cone input is driven
foreach name [dict keys $new_nets] {
  set net [dict get $new_nets $name]
  set drivers [lmap term [$net getITerms] {if {[$term isOutputSignal]} {set term} else continue}]
  if {[llength $drivers] != 1} {
    error "functional_eco: new net $name has [llength $drivers] drivers"
  }
}

# Remove a driver cell whose output no longer has loads, and the cells behind it
set removed {}
proc remove_dead_driver {net} {
  global removed
  if {[llength [$net getBTerms]] != 0} return
  set loads [lmap term [$net getITerms] {if {[$term isInputSignal]} {set term} else continue}]
  if {[llength $loads] != 0} return
  set drivers [$net getITerms]
  if {[llength $drivers] != 1} return
  set inst [[lindex $drivers 0] getInst]
  if {[llength [lmap term [$inst getITerms] {if {[$term isOutputSignal]} {set term} else continue}]] != 1} return
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $master] || [$inst isBlock]} return
  set inputs {}
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      lappend inputs [$term getNet]
    }
  }
  lappend removed [list [$inst getName] $master]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    if {[llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} {
      odb::dbNet_destroy $input
    } else {
      remove_dead_driver $input
    }
  }
}

# Connect the changed registers to their new logic and sweep the old
set touched [dict create]
foreach entry $eco_changed {
  lassign $entry name pins
  set inst [find_inst $name]
  foreach {pin net} $pins {
    set term [$inst findITerm $pin]
    set old [$term getNet]
    $term disconnect
    $term connect [eco_net $net]
    puts "functional_eco: $name/$pin moves from [$old getName] to [[$term getNet] getName]"
    remove_dead_driver $old
  }
}
foreach entry $removed {
  puts "functional_eco: removed [lindex $entry 0] ([lindex $entry 1])"
}

# Place each new cell at the mean of the pins that it joins
# Pins of start cells stay put, so a few rounds carry the places along chains of new cells.
array set place {}
foreach inst $added {
  set place([$inst getName]) {}
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[$net getSigType] eq "CLOCK"} continue
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} continue
        set peer_name [$peer getName]
        if {[info exists place($peer_name)]} {
          if {$place($peer_name) eq ""} continue
          lassign $place($peer_name) x y
        } else {
          lassign [center $peer] x y
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 0} {
      set place([$inst getName]) [list [expr {round([::tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                                        [expr {round([::tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}
foreach inst $added {
  if {$place([$inst getName]) eq ""} {
    error "functional_eco: [$inst getName] joins no placed cell"
  }
  lassign $place([$inst getName]) x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Join each new register to the nearest clock leaf of its own branch
# A leaf's branch is the port or clock gate output that its buffers lead back to. The gated branches are off in
# the cycle that starts a CU, so a register that the new netlist clocks from the port must stay off them.
proc clock_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return [list none ""]
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [list gate [$driver getName]]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return [list other [$driver getName]]
    }
    set input ""
    foreach term [$driver getITerms] {
      if {[$term isInputSignal]} {
        set input [$term getNet]
      }
    }
    if {$input eq "" || $input eq "NULL"} {
      return [list none ""]
    }
    set net $input
  }
  return [list none ""]
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
  set flops 0
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getName] eq "CLK" && [string match SDF* [[[$term getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops == 0} continue
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver eq ""} continue
  lappend leaves [list $net $driver [clock_root $net]]
}
foreach entry $new_flops {
  lassign $entry inst kind source
  set source [db_name $source]
  lassign [center $inst] x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net driver root
    if {[lindex $root 0] ne $kind || [lindex $root 1] ne $source} continue
    lassign [center $driver] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "functional_eco: no clock leaf of $kind $source for [$inst getName]"
  }
  [$inst findITerm CLK] connect $best
  dict set touched [$best getName] $best
  puts [format "functional_eco: %s clocked from leaf %s of %s %s, %.1f um away" [$inst getName] [$best getName] \
    $kind $source [expr {double($best_distance) / $dbu}]]
}

# Put each new register into the scan chain of the nearest flop
# The new flop goes ahead of that flop, which then shifts from the new one. Ring flops, synchronizer stages and
# flops behind a lockup latch are passed over, so that no chain changes domain or ends on a synchronizer.
set ring_root [list port ring_clk]
foreach entry $new_flops {
  set inst [lindex $entry 0]
  lassign [center $inst] x y
  set best ""
  set best_distance 0
  foreach other [$block getInsts] {
    if {$other eq $inst} continue
    if {![string match SDF* [[$other getMaster] getName]]} continue
    set name [$other getName]
    if {![info exists start_master($name)]} continue
    if {[regexp {stage\\?\[[0-9]+\\?\]} $name]} continue
    set si [[$other findITerm SI] getNet]
    if {$si eq "NULL"} continue
    if {[string match scan_lockup_* [$si getName]]} continue
    if {[clock_root [[$other findITerm CLK] getNet]] eq $ring_root} continue
    lassign [center $other] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "functional_eco: no scan flop near [$inst getName]"
  }
  set shift_in [[$best findITerm SI] getNet]
  [$best findITerm SI] disconnect
  [$inst findITerm SI] connect $shift_in
  [$best findITerm SI] connect [[$inst findITerm QN] getNet]
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  foreach net [list $shift_in [[$inst findITerm SE] getNet]] {
    dict set touched [$net getName] $net
  }
  puts [format "functional_eco: %s shifts ahead of %s, %.1f um away" [$inst getName] [$best getName] \
    [expr {double($best_distance) / $dbu}]]
}

# Make room in the rows
# Fill and decap cells are taken out and every start cell is locked, so that repairs and legalization move only
# new cells. Each fill cell that no new cell covers goes back later under its own name and place, so that only
# the covered ones are removed.
set fill_cells {}
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    lappend fill_cells [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  }
}
foreach inst [$block getInsts] {
  if {[info exists start_master([$inst getName])]} {
    $inst setPlacementStatus LOCKED
  }
}

# Time the new paths on sign-off's parasitics of release 1.0
# Nets that those parasitics lack, the new ones and those whose pins changed, are estimated from placement.
estimate_parasitics -placement
read_spef -corner slow $::env(FUNCTIONAL_ECO_SPEF_SLOW)
read_spef -corner fast $::env(FUNCTIONAL_ECO_SPEF_FAST)
proc new_pins {} {
  global added
  return [get_pins -of_objects [get_cells [lmap inst $added {$inst getName}]]]
}
report_checks -path_delay max -scenes slow -through [new_pins] -group_path_count 10 -fields {slew cap fanout} > $report_dir/new_setup.rpt
report_checks -path_delay min -scenes fast -through [new_pins] -group_path_count 10 -fields {slew cap fanout} > $report_dir/new_hold.rpt

# Put a delay buffer ahead of each endpoint of a new path within the hold margin
# The margin is the one that release 1.0 repaired to, so the new paths keep the same room for sign-off's
# extraction and the integrator's flat timing.
set margin $::env(ECO_HOLD_MARGIN)
for {set round 1} {$round <= 3} {incr round} {
  set endpoints [dict create]
  foreach path [find_timing_paths -path_delay min -through [new_pins] -slack_max $margin -group_path_count 100 -endpoint_path_count 1] {
    dict set endpoints [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  if {[dict size $endpoints] == 0} {
    break
  }
  foreach name [dict keys $endpoints] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "functional_eco: hold endpoint $name within $margin ps is a port, which takes no buffer"
    }
    insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins $pin -buffer_name ${prefix}hold -net_name ${prefix}hold
    puts [format "functional_eco: round %d, %s at %.1f ps took a delay buffer" $round $name [dict get $endpoints $name]]
  }
  foreach inst [$block getInsts] {
    if {[string match ${prefix}hold* [$inst getName]] && [lsearch -exact $added $inst] < 0} {
      lappend added $inst
    }
  }
}
report_checks -path_delay min -scenes fast -through [new_pins] -group_path_count 10 -fields {slew cap fanout} > $report_dir/new_hold_repaired.rpt

# Repair slew, capacitance and fanout around the new cells
# Every start cell is marked do-not-touch, so that the repair sizes and buffers only the new logic.
proc electrical_violations {report} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
  set channel [open $report]
  set count [llength [regexp -all -inline {\(VIOLATED\)} [read $channel]]]
  close $channel
  return $count
}
set electrical [electrical_violations $report_dir/new_electrical.rpt]
puts "functional_eco: $electrical slew, capacitance and fanout violations before repair"
if {$electrical > 0} {
  foreach inst [$block getInsts] {
    if {[info exists start_master([$inst getName])]} {
      $inst setDoNotTouch 1
    }
  }
  repair_design
  foreach inst [$block getInsts] {
    if {[info exists start_master([$inst getName])]} {
      $inst setDoNotTouch 0
    } elseif {[lsearch -exact $added $inst] < 0} {
      lappend added $inst
      puts "functional_eco: repair added [$inst getName] ([[$inst getMaster] getName])"
    }
  }
  set electrical [electrical_violations $report_dir/new_electrical_repaired.rpt]
  puts "functional_eco: $electrical slew, capacitance and fanout violations after repair"
  if {$electrical > 0} {
    error "functional_eco: the new nets still break a slew, capacitance or fanout limit"
  }
}
report_checks -path_delay min_max -scenes {shift_slow shift_fast mbist_slow mbist_fast} -through [new_pins] -group_path_count 5 \
  -format end > $report_dir/new_test_modes.rpt
report_stage functional_eco_placed

# Legalize the new cells between the locked start cells
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists start_status($name)]} {
    $inst setPlacementStatus $start_status($name)
  }
}

# Put back the fill cells that no new cell covers
set boxes [lmap inst $added {$inst getBBox}]
set restored 0
foreach entry $fill_cells {
  lassign $entry name master location orient status
  set cell [$db findMaster $master]
  lassign $location x0 y0
  set x1 [expr {$x0 + [$cell getWidth]}]
  set y1 [expr {$y0 + [$cell getHeight]}]
  set covered 0
  foreach box $boxes {
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      set covered 1
      break
    }
  }
  if {$covered} {
    lappend removed [list $name $master]
    continue
  }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setOrient $orient
  $inst setLocation $x0 $y0
  $inst setPlacementStatus $status
  $inst setSourceType DIST
  incr restored
}
global_connect

# Check that no start cell moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists start_place($name)] && $start_place($name) ne [concat [$inst getLocation] [$inst getOrient]]} {
    incr moved
    puts "functional_eco: start cell $name moved"
  }
}
if {$moved > 0} {
  error "functional_eco: $moved start cells moved"
}
puts "functional_eco: [llength $added] cells added, [llength $removed] removed ($restored fill cells put back), $moved moved"

# Write the lists that the sign-off configuration names
set channel [open $report_dir/removed.txt w]
foreach entry [lsort -index 0 $removed] {
  puts $channel [join $entry " "]
}
close $channel
set channel [open $report_dir/added.txt w]
foreach inst $added {
  puts $channel "[$inst getName] [[$inst getMaster] getName]"
}
close $channel

# Take the wires off every touched net and route them again
foreach inst $added {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt
puts "functional_eco: [dict size $touched] nets routed again"
set channel [open $report_dir/rerouted.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $channel $name
}
close $channel
detailed_route -output_drc $report_dir/drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $report_dir/antennas.rpt]
puts "functional_eco: $violations router violations, $antennas antenna violations"
if {$violations > 0 || $antennas > 0} {
  error "functional_eco: the patched routes are not clean"
}

# Write the patched design
write_db $::env(FUNCTIONAL_ECO_DB)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [file rootname $::env(FUNCTIONAL_ECO_DB)].spef
read_spef [file rootname $::env(FUNCTIONAL_ECO_DB)].spef
report_stage functional_eco
