# Well taps

# Insert taps and end caps
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Index the taps by row
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set taps_at [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    set box [$inst getBBox]
    dict lappend taps_at [$box yMin] [$box xMin]
  }
}

# Add taps to rows that got none
# The insertion passes over row pieces in the narrow channels beside macros, so each gets a tap every 25 um here.
set step [expr {25 * [$block getDbUnitsPerMicron]}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set tap_width [$tap_master getWidth]
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $taps_at [$box yMin]]} {
    foreach x [dict get $taps_at [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {$found} continue
  for {set x [$box xMin]} {$x + $tap_width <= [$box xMax]} {incr x $step} {
    set tap [odb::dbInst_create $block $tap_master "TAP_CHANNEL_$added"]
    $tap setOrient [$row getOrient]
    $tap setLocation $x [$box yMin]
    $tap setPlacementStatus LOCKED
    incr added
  }
}
puts "floorplan: $added taps added in channel rows"
