# Scan capture mode

# Set mode values
# The tester drives both clocks with one 10 ns waveform, so the ring crossing is timed as synchronous, and the
# reset pins reach the logic through the bypass gates. This mode is timed by the flow, not by sign-off.
set core_period 10000
set ring_period 10000
set test_mode_value 1
set scan_en_value 0
set bist_select_value ""
set west_budget [expr {0.3 * $core_period}]
set east_budget [expr {0.3 * $core_period}]
set ring_budget [expr {0.3 * $ring_period}]
set scan_budget [expr {0.3 * $core_period}]

source [file join [file dirname [info script]] common.tcl]
