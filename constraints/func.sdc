# CLOCKS
create_clock -name clk -period 13.333 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

# MODE
# Functional mode holds the scan enable and the test mode low.
set_case_analysis 0 [get_ports scan_en]
# Test mode low keeps the reset synchronizers in the reset path.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] mce.sdc]
