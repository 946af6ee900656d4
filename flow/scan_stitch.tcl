# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count [llength [get_ports scan_in*]]
set ring_clock_net [[$block findBTerm ring_clk] getNet]

# Remove a driver cell whose output no longer has loads, and the cells behind it
proc remove_dead_driver {net} {
  if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} return
  set inst [[lindex [$net getITerms] 0] getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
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

# Connect a port's own net, making one if the port is unused
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Collect scan flops by domain
# Synchronizer stages keep their order side by side, so each synchronizer is placed in the chain as one group.
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set group $name
  # The database keeps the netlist's escaped brackets in instance names.
  if {[regexp {^(.*)[./]stage\\?\[[0-9]+\\?\]} $name -> prefix]} {
    set group $prefix
  }
  set location [$inst getLocation]
  set entry [list $group [lindex $location 0] [lindex $location 1] $name]
  if {[[$inst findITerm CLK] getNet] eq $ring_clock_net} {
    lappend ring_flops $entry
  } else {
    lappend core_flops $entry
  }
}

# Order groups by their first flop
proc order_groups {entries} {
  set first [dict create]
  set members [dict create]
  foreach entry [lsort -dictionary -index 3 $entries] {
    lassign $entry group x y name
    if {![dict exists $first $group]} {
      dict set first $group [list $x $y]
    }
    dict lappend members $group $name
  }
  return [list $first $members]
}

# Split the core flops into bands from south to north
# The ring domain leads the chain of the band nearest its flops, so that band takes fewer core flops.
lassign [order_groups $core_flops] core_first core_members
lassign [order_groups $ring_flops] ring_first ring_members
set by_height [lsort -integer -index 1 [lmap {group place} $core_first {list $group [lindex $place 1] [lindex $place 0]}]]
set ring_chain 0
if {[dict size $ring_first] > 0} {
  set ring_y [::tcl::mathop::+ {*}[lmap {group place} $ring_first {lindex $place 1}]]
  set ring_y [expr {$ring_y / [dict size $ring_first]}]
  set below [llength [lmap entry $by_height {if {[lindex $entry 1] < $ring_y} {set entry} else continue}]]
  set ring_chain [expr {min($chain_count - 1, $below * $chain_count / max(1, [llength $by_height]))}]
}
set share [expr {double([llength $core_flops] + [llength $ring_flops]) / $chain_count}]
set chains [lrepeat $chain_count {}]
set chain 0
set placed [expr {$ring_chain == 0 ? [llength $ring_flops] : 0}]
foreach entry $by_height {
  if {$placed >= round(($chain + 1) * $share) && $chain < $chain_count - 1} {
    incr chain
    if {$chain == $ring_chain} {
      incr placed [llength $ring_flops]
    }
  }
  lset chains $chain [concat [lindex $chains $chain] [list $entry]]
  incr placed [llength [dict get $core_members [lindex $entry 0]]]
}

# Stitch each chain from west to east
set lengths {}
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [port_net "scan_in\[$chain\]"]
  set length 0
  set order {}
  if {$chain == $ring_chain} {
    foreach entry [lsort -real -index 1 [lmap {group place} $ring_first {list $group [lindex $place 0]}]] {
      lappend order ring [lindex $entry 0]
    }
  }
  foreach entry [lsort -integer -index 2 [lindex $chains $chain]] {
    lappend order core [lindex $entry 0]
  }
  set domain ""
  foreach {kind group} $order {
    set members [dict get [expr {$kind eq "ring" ? $ring_members : $core_members}] $group]
    if {$domain eq "ring" && $kind eq "core"} {
      # Hold the ring data through the high phase
      set lockup [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] "scan_lockup_$chain"]
      # The latch and its output net need different names, or a netlist reader sees one name twice.
      set lockup_net [odb::dbNet_create $block "scan_lockup_q_$chain"]
      [$lockup findITerm D] connect $previous
      [$lockup findITerm CLK] connect $ring_clock_net
      [$lockup findITerm Q] connect $lockup_net
      set first [$block findInst [lindex $members 0]]
      $lockup setLocation {*}[$first getLocation]
      $lockup setPlacementStatus PLACED
      set previous $lockup_net
      incr lockups
    }
    set domain $kind
    foreach name $members {
      set flop [$block findInst $name]
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "${name}_scan"]
        [$flop findITerm QN] connect $previous
      }
      incr length
    }
  }
  set out [$block findBTerm "scan_out\[$chain\]"]
  set old [$out getNet]
  $out disconnect
  if {$old ne "NULL"} {
    remove_dead_driver $old
  }
  set out_net [odb::dbNet_create $block "scan_out_chain_$chain"]
  $out connect $out_net
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  set last [$block findInst [lindex $members end]]
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
  lappend lengths $length
}
puts "place: scan chains [join $lengths { }] flops, $lockups lockup latches, ring domain in chain $ring_chain"
