# Azurite-AME floorplan

set_thread_count $::env(NUM_CORES)

# Read the design
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
source flow/libraries.tcl
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc constraints/func.sdc

# Sum the synthesized cell and macro areas
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Record the synthesized cell area
set report [open $::env(FLOORPLAN_DIR)/cell_area.rpt w]
puts $report [format "cells %d area_um2 %.1f macros %.1f" [llength [$block getInsts]] $cell_area $macro_area]
close $report

# Take the outline frozen with the RTL, or size the core from the utilization and the aspect ratio
# Height snaps to 2.16 um, a multiple of the row, the M4 track and the site grids, and width to 0.432 um.
if {[info exists ::env(DIE_AREA)] && [info exists ::env(CORE_AREA)]} {
  set die_area $::env(DIE_AREA)
  set core_area $::env(CORE_AREA)
  set core_width [expr {[lindex $core_area 2] - [lindex $core_area 0]}]
  set core_height [expr {[lindex $core_area 3] - [lindex $core_area 1]}]
} else {
  set core_target [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
  set core_width [expr {sqrt($core_target / $::env(CORE_ASPECT_RATIO))}]
  set core_height [expr {round($core_width * $::env(CORE_ASPECT_RATIO) / 2.16) * 2.16}]
  set core_width [expr {round($core_target / $core_height / 0.432) * 0.432}]
  set margin 2.16
  set die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
  set core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
}
initialize_floorplan -site $::env(PLACE_SITE) -die_area $die_area -core_area $core_area
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Place macros, pins, taps and the grid
source $::env(MACRO_PLACEMENT_TCL)
source $::env(IO_CONSTRAINTS)
source $::env(TAPCELL_TCL)
source $::env(PDN_TCL)

# Swap in scan flops
source $::env(POST_FLOORPLAN_TCL)

# Write the floorplan
write_db $::env(FLOORPLAN_DB)
write_def [file rootname $::env(FLOORPLAN_DB)].def
