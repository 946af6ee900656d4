# Cells and area per unit

# Read the hierarchical netlist
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
source flow/libraries.tcl
read_verilog $::env(UNIT_NETLIST)
link_design $::env(DESIGN_NAME)

# Sum cells and area under each top-level instance
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set units [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set unit [lindex [split [$inst getName] /] 0]
  if {$unit eq [$inst getName]} {
    set unit "(top)"
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr units "$unit cells"
  if {![dict exists $units "$unit area"]} {
    dict set units "$unit area" 0.0
  }
  dict set units "$unit area" [expr {[dict get $units "$unit area"] + $area}]
}

# Write the report
set report [open $::env(UNIT_REPORT) w]
puts $report [format "%-28s %8s %12s" unit cells area_um2]
set total_cells 0
set total_area 0.0
foreach key [lsort [dict keys $units "* cells"]] {
  set unit [lindex $key 0]
  puts $report [format "%-28s %8d %12.1f" $unit [dict get $units "$unit cells"] [dict get $units "$unit area"]]
  incr total_cells [dict get $units "$unit cells"]
  set total_area [expr {$total_area + [dict get $units "$unit area"]}]
}
puts $report [format "%-28s %8d %12.1f" total $total_cells $total_area]
close $report
