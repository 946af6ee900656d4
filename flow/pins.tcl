# Pin placement

# Expand port patterns to names
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# Keep west ports on the west edge
set_io_pin_constraint -region left:* -pin_names [port_names {desc_* ref_* orig_* ring_in_* scan_in* scan_en test_mode clk rst_n ring_clk ring_rst_n}]

# Keep east ports on the east edge below the prediction stack
set die [[ord::get_db_block] getDieArea]
set east_top [expr {double([$die yMax]) / [[ord::get_db_block] getDbUnitsPerMicron] - 92.0}]
set_io_pin_constraint -region right:0-$east_top -pin_names [port_names {result_* pred_* ring_out_* scan_out*}]

place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -corner_avoidance 3
