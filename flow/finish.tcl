# Azurite-AME final views

set_thread_count $::env(NUM_CORES)
set report_dir $::env(FINAL_DIR)

# Read the patched design in every mode at the slow and fast corners
source flow/scenes.tcl
read_db $::env(ECO_DB)
set ::clock_tree_built 1
read_modes
propagate_clocks
source $::env(PLATFORM_DIR)/setRC.tcl

# Fill what repairs left open
# The rows were filled before detailed routing, so this adds nothing unless a later edit opened a gap. Only
# plain fillers go in here, since decap cells can break spacing to wires.
filler_placement $::env(FINAL_FILL_CELLS)
global_connect
check_placement -verbose

# Check that the cells cover every row
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
set fillers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {[string match FILLER_* [$inst getName]]} {
    incr fillers
  }
}
set gap [expr {($row_area - $cell_area) / $dbu / $dbu}]
puts [format "final: %d fillers, rows %.1f um2, cells %.1f um2, %.3f um2 left open" \
  $fillers [expr {$row_area / $dbu / $dbu}] [expr {$cell_area / $dbu / $dbu}] $gap]
if {abs($gap) > 0.01} {
  error "final: the rows are not filled, $gap um2 left open"
}

# Write the final database, DEF, netlist and constraints
# Both the database and the DEF are written before extraction, which drops the router's patches.
write_db $::env(FINAL_DB)
write_def $::env(FINAL_DEF)
write_verilog -remove_cells $::env(FILL_CELLS) $::env(FINAL_NETLIST)
write_sdc [file rootname $::env(FINAL_DB)].sdc

# Time the final design on extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [file rootname $::env(FINAL_DB)].spef
read_spef [file rootname $::env(FINAL_DB)].spef
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
report_design_area > $report_dir/area.rpt
report_stage final
