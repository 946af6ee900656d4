# Scan shift mode

# Set mode values
# The tester drives both clocks with one waveform, so the ring crossing is timed as synchronous here.
set core_period 10000
set ring_period 10000
set test_mode_value 1
set scan_en_value 1
set bist_select_value ""
set west_budget [expr {0.3 * $core_period}]
set east_budget [expr {0.3 * $core_period}]
set ring_budget [expr {0.3 * $ring_period}]
set scan_budget [expr {0.3 * $core_period}]

source [file join [file dirname [info script]] common.tcl]
