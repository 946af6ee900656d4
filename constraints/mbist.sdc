# Memory BIST mode

# Set mode values
set core_period 1004.7
set ring_period 4000
set test_mode_value 0
set scan_en_value 0
set bist_select_value 1
set west_budget 400
set east_budget 450
set ring_budget 2000
set scan_budget [expr {0.3 * $core_period}]

source [file join [file dirname [info script]] common.tcl]

# Bound the ring crossings
# clk and ring_clk are asynchronous. Every crossing between them is a toggle pair with held data, so its paths are bounded to 1 ns and given no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
