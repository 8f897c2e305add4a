# CLOCKS
# The tester shifts both chains at 25 MHz, each clock from its own pin.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# MODE
# Shift mode holds the scan enable high, so every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode high bypasses the reset synchronizers and holds the SRAM chip selects inactive.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] mce.sdc]
