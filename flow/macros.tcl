# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Find a store's macros in name order
proc store_macros {store master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "*${store}*" [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Place one macro by its lower left corner
# MY turns the M4 pins from the west edge to the east edge, so each pair's pins face its shared channel.
proc put_macro {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  puts [format "macro: %-60s %8.3f %8.3f %s" $name $x $y $orientation]
}

set reference [store_macros u_reference_store fakeram_256x128]
set original [store_macros u_original_store fakeram_256x64]
set prediction [store_macros u_prediction_store fakeram_256x64]
if {[llength $reference] != 8 || [llength $original] != 8 || [llength $prediction] != 4} {
  error "macros: expected 8, 8 and 4 macros, found [llength $reference], [llength $original] and [llength $prediction]"
}

# Set macro sizes and spacings
# A channel is measured between the facing macro edges and holds both halos.
set width 16.72
set tall 84.0
set short 42.0
set channel 14.0
set back_gap 3.0
# The stack gap is 3 um rounded up to the 48 nm M4 track pitch, because the lower macros' pins
# must stay on the routing tracks.
set stack_gap 3.024
set pair_width [expr {2 * $width + $channel}]

# Place the prediction stacks in the north-east corner
set east_x [expr {$core_right - $width}]
set west_x [expr {$east_x - $channel - $width}]
set upper_y [expr {$core_top - $short}]
set lower_y [expr {$upper_y - $stack_gap - $short}]
put_macro [lindex $prediction 0] $west_x $upper_y MY
put_macro [lindex $prediction 1] $west_x $lower_y MY
put_macro [lindex $prediction 2] $east_x $upper_y R0
put_macro [lindex $prediction 3] $east_x $lower_y R0

# Place the reference pairs west of them along the north edge
# Bank A macro i faces bank B macro i, pair 0 furthest west.
set pair_x [expr {$west_x - $back_gap - 4 * $pair_width - 3 * $back_gap}]
set north_row_start $pair_x
for {set i 0} {$i < 4} {incr i} {
  put_macro [lindex $reference $i] $pair_x [expr {$core_top - $tall}] MY
  put_macro [lindex $reference [expr {$i + 4}]] [expr {$pair_x + $width + $channel}] [expr {$core_top - $tall}] R0
  set pair_x [expr {$pair_x + $pair_width + $back_gap}]
}
if {$north_row_start < $core_left + 20.0} {
  error "macros: the north row needs [expr {$core_right - $north_row_start}] um and leaves no west strip"
}

# Place the original pairs along the south edge below the reference pairs
set pair_x $north_row_start
for {set i 0} {$i < 4} {incr i} {
  put_macro [lindex $original $i] $pair_x $core_bottom MY
  put_macro [lindex $original [expr {$i + 4}]] [expr {$pair_x + $width + $channel}] $core_bottom R0
  set pair_x [expr {$pair_x + $pair_width + $back_gap}]
}
puts [format "floorplan: west strip %.2f um, north row %.2f um" \
  [expr {$north_row_start - $core_left}] [expr {$core_right - $north_row_start}]]
