# Azurite-AME synthesis

set top $env(DESIGN_TOP)
set out_dir $env(SYNTH_DIR)
file mkdir $out_dir

# Read the slow corner, base threshold first and macros last
foreach lib $env(LIB_FILES) {
  read_liberty $lib
}
set_dont_use $env(DONT_USE_CELLS)
set_thread_count $env(SYNTH_THREADS)

# Read the RTL
read_rtl -top $top {*}$env(DESIGN_FILES)

# Keep registers as written
# The sign-off RTL comparison pairs registers by name, so constant and equal registers must not be joined.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the units apart for the unit report
# The netlist for layout stays flat, because eqcheck proves the flat netlist against the RTL far faster.
if {$env(SYNTH_HIERARCHY)} {
  set_keep_hierarchy -all -across
}

# Read constraints
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Keep the instantiated clock gates, the BIST select buffer and the reset bypass gates
set_dont_touch [get_cells -hierarchical *u_select_buffer]
set_dont_touch [get_cells -hierarchical *u_bypass_gate]
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*" *]

# Synthesize
synthesize -stages $out_dir/stages
write_netlist $out_dir/$top.v

# Report
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
report_results > $out_dir/results.rpt
